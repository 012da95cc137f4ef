E1 to E3: the ECO stage on three layouts
========================================

Release 1.0 had no ECO stage, and its trunk rule was tried on one placement
(T13). A trunk shape below M6 was found only by the DFM check at the end of
the whole sign-off (S5). The ECO stage (``make eco``, ``flow/eco.tcl``) now
runs on the routed database before finish. It lists every trunk shape below
M6 away from its pins with the DFM check's own code
(``check_dfm.py --trunk-places``), routes those nets again, and then
repairs timing on extracted parasitics at SS and FF. Each trial below is a
clone with one scratch change, built with the pinned 6 threads from
synthesis to GDS: E1 and E2 of the ECO commit ebe138b, E3 of fe2f0d6 with
the stage's fix of 60a9e39 (see below).

.. list-table::
   :header-rows: 1

   * - trial
     - scratch change
     - what it tests
   * - E1
     - double spacing on every trunk net above the clock gates, the rule of S5
     - S5's off-layer place
   * - E2
     - double spacing on every trunk net, the rule of T1 and T3
     - many places among the profiles' clock gates
   * - E3
     - ECO hold margin 15 ps instead of 0
     - the timing repair, which no other layout needs

Why the router left M6 and M7
-----------------------------

E1 reproduced S5's place to the nanometre, at 6 threads where S5 ran 8:

.. code-block:: text

   trunk shapes below M6 away from pins: 5 on 1 nets
     clknet_4_0__f_core_clk: wire M5 at (81.612 79.248)
     clknet_4_0__f_core_clk: via VIA56 at (81.612 79.376)

The net is a distribution net of the trunk: it drives six buffers
(``clkbuf_leaf_16`` to ``_20`` and ``clkbuf_5_5__f``) and no clock gate, so
it keeps double spacing under the release rule as well. It runs north on
M7 at x = 81.680 um. The supply via stack at x = 81.744 um, y = 79.44 um
(an M5 strap crossing an M8 strap) has an M7 pad 0.288 um tall on the next
track, 0.032 um from the trunk wire, where double spacing asks 0.064 um.
The router stepped around the pad through M6 and an M5 jog from
y = 79.248 to 79.376 um, under the reserved M7 track at x = 81.616 um. The
trunk nets' layer range binds the global route, and the detailed router
only warns when it leaves it. Routed again with its guides below M6 cut to
its pins, the net made the same detour with the jog at x = 81.948 um.
Without the double spacing (round 2) it passed the pad on M7.

So the S5 and S6 records were wrong to call this a net into the clock
gates, and the release rule (ffd3276) did not remove its cause: S6's route
of the same net simply missed the pad. Every supply stack on M7 blocks the
tracks beside it for a double-spaced trunk. The route rule that removes
the cause is the default spacing on M7 for every distribution net, which
gives up the guard on all their M7 wire. We keep the
rule, and the ECO stage's round 2 takes the spacing off only the net that
needs it.

E2's 18 places on 10 nets were of another kind. Nine nets run out of the
profiles' clock gates among their packed registers (x = 67 to 95 um,
y = 76 to 80 um), where the double-spaced nets changed M6 track over M4 and
M5, as in T1 and T3. One place (``_016773_`` at 176.652, 9.804 um) was a via
stack from M6 to a leaf buffer's pin that lands 0.02 um outside the DFM
check's pin reach.

T7's place (5 shapes, 0.3 um, on a net read then as one into the clock
gates, as S5's was) cannot be read again: its placement rule was a
scratch change, and its layout was not kept.

E2's places come from double spacing on nets into and out of the clock
gates, which the release rule takes off (T13, S6). E1's come from double
spacing beside the supply stacks, which the release rule keeps on the
distribution nets. The stage covers both: round 1 routes each net again
with its guides below M6 cut to its pins, round 2 also takes its double
spacing off, and round 3 blocks M2 to M5 around each place for that route
only.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - E1
     - E2
     - E3
   * - overflow after global route (tracks)
     - 32
     - 44
     - 17
   * - trunk places below M6 before the ECO
     - 1 place (5 shapes) on 1 net
     - 18 places (161 shapes, 4.8 um) on 10 nets
     - none
   * - rounds, nets routed again
     - 2 rounds, 1 net
     - 3 rounds, 13 nets
     - none
   * - nets whose wiring the router changed
     - 64
     - 405
     - 2,653
   * - cells added
     - 0
     - 0
     - 2,638 hold buffers
   * - flow setup at SS, before and after
     - +65.3, +65.3 ps
     - +89.8, +89.7 ps
     - +114.5, +114.5 ps
   * - flow hold at FF, before and after
     - +9.4, +9.4 ps
     - +9.3, +9.3 ps
     - +9.1, +16.1 ps
   * - router violations after the ECO
     - 0
     - 0
     - 0
   * - DFM check on the final DEF
     - PASS
     - PASS
     - not run
   * - sign-off timing and routing
     - 9 passed: setup +84.1 ps, hold +8.7 ps
     - 9 passed: setup +98.4 ps, hold +9.1 ps
     - 11 passed (with placement and equivalence): setup +127.5 ps, hold +15.3 ps
   * - ECO stage time
     - 78 s
     - 199 s
     - 56 s

E2's report, in part:

.. code-block:: text

   trunk shapes below M6 away from pins: 161 on 10 nets
   round 1: trunk shapes below M6 away from pins: 10 nets
   round 2: trunk shapes below M6 away from pins: 1 nets
   round 3: 8 blockages on M2 to M5 around the places left
   round 3: trunk shapes below M6 away from pins: 0 nets
   after the trunk rounds: setup 89.7 ps at SS, hold 9.3 ps at SS and FF, 0 slew and 0 capacitance violations
   router violations after the ECO: 0
   changed: 13 trunk nets routed again, 0 cells added or changed, wiring of 405 nets changed by the router

On the release layout the stage took 18 s and changed nothing:

.. code-block:: text

   routed database: setup 114.5 ps at SS, hold 9.1 ps at SS and FF, 0 slew and 0 capacitance violations
   trunk shapes below M6 away from pins: 0 on 0 nets
   no trunk shape below M6 and no timing miss: the routed database is kept unchanged

E3 first showed that freeing every locked cell after the repair also freed
the taps, edge cells and macros, since the database keeps DEF's FIXED as
LOCKED (4,210 status changes). The stage now frees only the cells that it
locked (60a9e39), and the figures above are from the run after that fix.

Not checked
-----------

- The trials ran sign-off's timing and routing groups only (E3 also
  placement and equivalence), not the whole sign-off.
- Round 2 takes the double spacing off a distribution net if the first
  route leaves M6, which leaves that net's coupling unguarded. None of the
  release's distribution nets needed it, but any placement can bring a
  distribution net beside a supply stack, as in S5 and E1.
- The stage never rearranges pins or moves cells for the trunk, so a place
  that three rounds leave would stop the flow with the places listed.
