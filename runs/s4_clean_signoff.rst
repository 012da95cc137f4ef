S4: signed off from a clean checkout
====================================

Commit a43c0dc, cloned into an empty folder and built with
``make signoff THREADS=10 BACKEND_THREADS=8 SIGNOFF_FLAGS=--record``: synthesis,
every layout stage to GDS and the views, the whole sign-off, then the
project's own checks. The RTL is the frozen one of 30d1a90 and the bench is
that of dafe500. The run took 25 minutes and ended with make's exit 0.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS downy_vqm: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record
   check_dfm: PASS (0 failures)
   SCAN SUMMARY 16 chains, 0 failed, 1514 shifts
   tests: 3 passed, 0 failed

The clone had no lock folder beside it, so its lock check was not
applicable. The lock was compared in the project's own folder at the same
commit (``--only lock``), and passed.

Scan-enable slew
----------------

S3 left 13 clock-gate test enables on one ``scan_en`` branch in bank 6 of
the request manager at 0.328 ns against 0.32 ns at SS. The functional
constraints hold ``scan_en`` at 0 by case analysis, so the flow's timing
propagated no transition on its tree and repair never saw the slew. A first
try gave the route stage's design repair 10% slew and load margins; sign-off
still read 0.321 ns on the same pins, which confirmed the cause. The route
stage now lifts the case analysis around its design repair. Sign-off's
worst slew is now 0.288 ns, at a hold buffer.

Clock trunk below M6
--------------------

S3's DFM check found 6.1 um of ``core_clk`` trunk on M2 to M5 at 20 places,
short dips where a trunk wire changed M6 track among the profiles' clock
gates. Four tries, each routed from the same clock tree and judged by the
DFM check on the routed DEF, and a fifth that was stopped:

.. list-table::
   :header-rows: 1

   * - try
     - trunk below M6, away from pins
   * - trunk nets routed first (router option), double spacing kept
     - 17 places, 11 nets
   * - the nets that missed destroyed and routed again alone
     - 19 places, 10 nets
   * - no double spacing on clock-gate outputs only
     - 1 place, 1 net
   * - no double spacing on any trunk net
     - none
   * - the nets that missed routed again with M6 as the lowest layer
     - stopped after 20 minutes, thousands of other nets rerouted

The double-spacing rule was the cause, so trunk nets now keep the default
rule. Without it ``core_clk`` skew at SS went from 31.0 to 27.5 ps and setup
slack from +51.6 to +123.7 ps. The signal routes have more room on M6 and M7
now, which likely explains the gain; it was not analysed further.

Global-route overflow
---------------------

The global router still ends at 144 tracks over its derated capacity (0.0%
of the die above 100%), all in gcells with free tracks, and detailed routing
then closes with no violation in under a minute. The overflow lies at the
cut between the hub and bank group L, at x 140 to 150 um and y 25 to 72 um,
where bank 4's west macro leaves only M6 for horizontal wires. Global
routes from S3's clock tree, and from the floorplan where the try changes
it, did not clear it:

.. list-table::
   :header-rows: 1

   * - try
     - overflow (tracks)
     - where it went
   * - as S3 (M6 adjusted by 20%)
     - 145
     - the cut, beside bank 4's west macro
   * - M6 adjusted by 10%
     - 23
     - the same cut
   * - M6 by 10%, M4 by 15%, M2 by 25%
     - 21
     - the same cut
   * - no adjustment on M6 over the macros (region adjustment)
     - 1,393
     - everywhere; the command takes capacity away
   * - macro straps at twice the pitch (4.32 um)
     - 163
     - the same cut
   * - group L's macros 4.32 um below the notch edge
     - 47
     - scattered, most in group L's south rows
   * - the same, 6.48 um below
     - 35
     - group L's south rows (x 155 to 200 um, y 5 to 20 um)
   * - the same, 8.64 um below
     - not routed
     - the status region overfills at placement
   * - 6.48 um below, group L's bank logic also above the macros
     - 139
     - back at the cut
   * - 4.32 um below, group L's bank logic also above the macros
     - 208
     - back at the cut
   * - 6.48 um below, group L's bank logic only beside the macros
     - 94
     - group L's south rows
   * - 4.32 um below, group L's bank logic only beside the macros
     - 66
     - group L's south rows
   * - 6.48 um below, placement density 0.56 instead of 0.62
     - 41
     - group L's south rows
   * - placement density 0.56 alone
     - 124
     - the cut

A lower adjustment only moves the overflow to other gcells at the same cut.
Rows left empty above group L's macros give the crossing wires a lane on
every layer, which takes most of the overflow away, but the logic that the
lane displaces then crowds group L's south rows. The crossing volume (914
nets where the plan counted about 377) is the cause, and it is not broken
down further. No try reached zero, so the flow keeps S3's floorplan and
adjustments, and the rule that detailed routing starts only without
overflow is not met.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - S3
     - S4
   * - setup slack, worst mode and corner
     - +51.6 ps
     - +123.7 ps
   * - hold slack, worst mode and corner
     - +8.4 ps
     - +8.9 ps
   * - slew at SS, worst pin
     - 0.328 ns (13 pins over)
     - 0.288 ns
   * - ``core_clk`` skew at SS
     - 31.0 ps
     - 27.5 ps
   * - port registers from their mean, worst
     - 12.2 ps
     - 10.7 ps
   * - SLVT share of cells
     - 2.9%
     - 3.76%
   * - hold buffers, share of cell area
     - 1.45%
     - 1.41%
   * - cell area
     - 10,854 um2
     - 10,852 um2
   * - power on the workload (TT)
     - 139.3 mW
     - 139.4 mW
   * - static drop, VDD
     - 1.23%
     - 1.23%
   * - trunk below M6
     - 6.1 um at 20 places
     - none
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

Not checked or not met
----------------------

- DRC ran on 87 of the die's 435 windows, as sign-off draws them. Four more
  draws on the same GDS (``--only drc --seed`` 2 to 5, 87 windows each)
  passed too; the draws may overlap, and their union was not counted. The
  macros are black boxes taken as their LEF pins.
- Equivalence covers functional mode only (``scan_en`` at 0), and 528 of
  48,492 compare points of the RTL check rest on random cycles.
- Two mutants survive. Survivor 97 (``~fab_flush`` stuck at 1 on
  ``req_valid``) changes no output: whenever the term matters, the request
  FIFO's write side is in reset. A one-step induction on the reset and
  request units showed this in a scratch run, which is not part of the
  project. Survivor 13 (the clock of one eligibility clock gate inverted)
  only moves three VOQs' requests one place earlier, and the specification
  leaves request order free.
- The global-route overflow above.
