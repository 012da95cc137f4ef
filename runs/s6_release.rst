S5 and S6: release 1.0 from a clean checkout
============================================

Both runs cloned the commit into an empty folder beside the project's, where
the locked limits are found, and ran
``make signoff THREADS=10 BACKEND_THREADS=6 TOOL_THREADS=8 SIGNOFF_FLAGS=--record``
(S5 with ``BACKEND_THREADS=8``): synthesis, every layout stage to GDS and the
hand-off views, the whole sign-off, then the project's own checks and their
bad cases.

S5 (commit 2276b44, 8 back-end threads) passed sign-off, 28 checks, with the
lock compared, but its DFM check found one clock trunk patch below M6:

.. code-block:: text

   off-layer trunk route near clknet_4_0__f_core_clk: rect M5 at (81.600 79.391)
   FAIL  core_clk: clock-layer violations: 5 shapes (0.1 um of wire) at 1 places on 1 nets
   tests: 10 passed, 1 failed

The net was read here as one that feeds the profiles' clock gates, which
trial E1 later showed to be wrong: it is a distribution net that passes a
supply via stack (*E1 to E3: the ECO stage on three layouts*). Commit
ffd3276 keeps double
spacing on the trunk's distribution nets only (*T1 to T13: double spacing on
the clock trunks*). S6 ran it with 6 back-end threads, as trial T13 had,
and its route ended as T13's did (17 tracks of overflow in 16 gcells, setup
slack of +114.5 ps in the flow's extraction).

Between 4 and 6 back-end threads the layout did not change. R1 rebuilt
release 1.0 at 4 and gave every figure of S6 (*R1: release 1.0 rebuilt at
the default thread counts*). S5 ran 8 threads with the earlier trunk rule
and routed otherwise, but the rule changed too, so S5 does not separate the
two. The stages before the clock tree take ``threads`` of the layout
settings (6) in all three runs, whatever ``BACKEND_THREADS`` says. The flow
now takes its thread count for every stage from that one setting.

S6 (commit ffd3276) took 28 minutes and ended with make's exit 0:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS downy_vqm: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record
   route: global route ends 17 tracks over the derated capacity in 16 gcells
   route: 0 router violations left
   ok    M6: reserved-track violations by supply shapes: 0 shapes of 0 nets (of 20646 supply shapes on M6)
   ok    M7: reserved-track violations by supply shapes: 0 shapes of 0 nets (of 13764 supply shapes on M7)
   check_dfm: PASS (0 failures)
   check_abstract: PASS (0 failures)
   scan_en ss setup worst slack 4218.6 ps to g_bank[0].u_bank.u_r_gate.u_icg/SE
   scan_en ff hold worst slack 20.3 ps to u_request.g_bank[0].slot_select_q[6]$_DFFE_PP_/SE
   SCAN SUMMARY 16 chains, 0 failed, 1514 shifts
   proof-fab-flush: proved
   tests: 11 passed, 0 failed

Sign-off's drop lines are quoted here from R1, whose drop equals S6's
(0.87% and 0.68%):

.. code-block:: text

   drop/VDD 0.86786 % ... at g_bank[0].u_bank.g_macro[0].u_sram.u_macro
   drop/VSS 0.68114 %

``runs/signoff.csv`` is recorded from S6.

.. list-table::
   :header-rows: 1

   * - figure
     - S4
     - S6
   * - setup, every mode and corner
     - +123.7 ps
     - +127.5 ps
   * - hold, every mode and corner
     - +8.9 ps
     - +8.9 ps
   * - worst slew at SS
     - 0.288 ns
     - 0.293 ns
   * - ``core_clk`` skew at SS / FF
     - 27.5 / 13.2 ps
     - 31.7 / 17.8 ps
   * - port registers from their mean
     - 10.7 ps
     - 14.5 ps
   * - static drop VDD / VSS
     - 1.23% / 0.77%
     - 0.87% / 0.68%
   * - power on the workload (TT)
     - 139.4 mW
     - 139.0 mW
   * - cells after synthesis / cell area
     - 56,295 / 10,852 um2
     - 56,653 / 10,898 um2
   * - SLVT share, hold buffers
     - 3.76%, 1.41%
     - 4.80%, 1.52%
   * - supply shapes on reserved tracks (M6, M7)
     - 7,275, 3,070
     - 0, 0
   * - nets across the hub to group L cut
     - 883
     - 573
   * - global-route overflow after repair
     - 144 tracks
     - 17 tracks
   * - mutants caught, all / control logic
     - 29 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - trunk coupling, double-spaced / other nets
     - no double spacing
     - 11.2% / 18.8%

S4's SLVT and hold-buffer shares are the own check's figures of S4, and the
S6 mutant figures are sign-off's (control logic 95%, so one of 20 control
mutants survives: mutant 97, which the committed proof covers).

Unchecked
---------

- The overflow of 17 tracks lies in the banks' own regions and stays listed
  in ``signoff/pending``; the route stage stops above 40.
- DRC ran on 87 of the die's 435 windows; the macros have no layout.
- Equivalence covers functional mode only, and 529 of 48,492 compare points
  rest on random cycles.
- Crosstalk on the 336 trunk nets with the default rule is not judged.
- The views were written from this layout, and the abstract check passed on
  them; no top-level routing trial over the abstract was made.
