G1 to G5: the 1,100 MHz grade
=============================

Release 1.2 is a new layout of release 1.1's RTL with the core clock at
909 ps, in release 1.0.1's outline and with its pins (*DOWNY-VQM design
plan*, section "The 1,100 MHz grade"). Every layout stage is the release's
own script, run with ``VQM_GRADE=1100`` in ``build/g1100``, at the same 6
threads. The runs below each changed one thing, judged at placement and at
the route stage's global route, and G5 is the layout that was signed off.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS
     - overflow
     - setup after the global-route repair
     - routed
   * - G1 (bdf987f)
     - the release's settings, synthesis at 909 ps
     - +7.8 ps
     - 99
     - +16.4 ps
     - +21.6 / +9.0 ps (sign-off +36.3 / +8.7 ps)
   * - G2
     - release 1.0.1's pins copied into the floorplan
     - -144.7 ps
     - not run
     - not run
     - not run
   * - G3 (0e796fc)
     - no full or half adders in synthesis
     - +34.6 ps
     - 64
     - +16.5 ps
     - +21.9 / +8.6 ps
   * - G4a
     - placement density 0.58
     - -59.9 ps
     - 57
     - +11.4 ps
     - not run
   * - G4b
     - density 0.58 and routability-driven placement
     - +26.7 ps
     - 46
     - +15.1 ps
     - not run
   * - G5 (6c42ca1)
     - G4b and a status region 90 um wide
     - -14.4 ps
     - 31
     - +28.4 ps
     - +34.5 / +6.5 ps
   * - G5b
     - G5 and bank bands 19 um deep
     - +26.6 ps
     - 65
     - +17.8 ps
     - not run
   * - G6a
     - G5 with a status region 100 um wide
     - +37.7 ps
     - 58
     - +29.9 ps
     - not run
   * - G6b
     - G5 with density 0.55
     - +22.4 ps
     - 53
     - +16.3 ps
     - not run

Placed WNS is the place stage's, at SS with ideal clocks, scan flops, clock
gates, 5% derates and the 27.3 ps uncertainty, so every run but G2 is within
5% of the period before the tree. Overflow is the route stage's count of
tracks over the derated capacity after its repair, and routed is the ECO
stage's setup and hold on the routed database, both from the flow's own
extraction.

G1: the release's settings
--------------------------

Synthesis at 909 ps met the period by its estimate with 14 ps to spare and
gave 57,029 cells. Placement repair took 985 endpoints from failing to
+7.8 ps, mostly by moving cells on the bank paths to SLVT (31,877 of the
51,857 cells it changed were Vt swaps), and the routed layout passed
sign-off's timing checks (``--only``, setup +36.3 ps, hold +8.7 ps). But the
grade's own pin comparison failed: the pin placer had placed 264 of the 281
pins again for the grade's netlist. G1 is therefore not a hand-off, and
its overflow of 99 tracks also stood well above the release's 17.

G2 and G3: release 1.0.1's pins, and the adders
-----------------------------------------------

The floorplan now copies the pin shapes from release 1.0.1's floorplan DEF
(``FLOW_PIN_REFERENCE``), and the grade's PINS section equals the
release's. Placed with them, the grade missed by 144.7 ps on a ripple of
six full-adder carries into ``c_word`` in bank 2:

.. code-block:: text

   g_bank[2].u_bank.d_balance_delta[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    77.8
   _068519_/CON (FAx1_ASAP7_75t_L)                                       210.7
   _068545_/CON (FAx1_ASAP7_75t_L)                                       423.2
   _078159_/CON (FAx1_ASAP7_75t_SL)                                      483.5
   ...
   _078163_/SN (FAx1_ASAP7_75t_SL)                                       893.9
   g_bank[2].u_bank.c_word[37]$_DFF_P_/D                                 997.7
                                                      slack (VIOLATED) -144.7

FAx1 comes in one size and its carry output takes 80 to 130 ps at SS, so
neither sizing nor Vt can take 145 ps out of the chain. G1 had met the same
paths only because its placement happened to suit them. G3 bars FAx1 and
HAxp5 in synthesis, which builds the adders from plain gates: 59,431 cells
(+4.2%), area 13,461 um2 (+1.4%), and placement then met with +34.6 ps.

G4 and G5: overflow
-------------------

G3's global route ended 64 tracks over, in two places: the bands below the
upper banks' macros, and the corner where the lower profile copy meets the
status merge (x 160 to 200 um, y 0 to 40 um). The nets there are bank reply
and profile nets with the repairs' fanout buffers. A lower density alone
spread the hub but left both places (G4a), and routability-driven placement,
which inflates cells in crowded bins, took the bands down (G4b). Widening
the status region from 80 to 90 um gave the status merge room and took the
corner down too (G5, 31 tracks). Deeper bank bands (G5b), a still wider
status region (G6a) and a lower density (G6b) each gave 53 to 65, so the
count moves by 20 tracks or more from one placement to the next and G5 was
kept. Detailed routing ends with 0 violations.

The grade's overflow stays above the release's 17 tracks and is listed in
``signoff/pending`` (``grade_route_overflow``).

G5's sign-off
-------------

The whole sign-off of ``signoff/downy_vqm_1100.toml`` on G5 (in the
working tree) passed every check but the record, which fails
until the configuration's first run with ``--record``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for downy_vqm_1100
   figures: ... setup_slack_ns=0.042901 hold_slack_ns=0.007036 ...
   SIGNOFF FAIL downy_vqm_1100 (not signed off): 28 passed; failed: record

The bench ran all twelve runs at 0.909 ns with one enqueue, one dequeue and
one grant per cycle and a status latency of 9 core cycles. Every own check
of the grade passed (``GRADE_OWN_CHECKS``: DFM, skew and port registers,
SLVT 8.55%, hold buffers 1.72%, scan shift through all 16 chains, the
abstract, the trunk coupling report, the pin comparison with release
1.0.1 and the timing models against release 1.1, with their bad cases).
The clean-clone run that records the grade is S10.

Unchecked
---------

- G4 to G6 were judged at global route only. The trials before G2 (density,
  routability and status width on G1's netlist, 41 to 54 tracks) were made
  with the wrong pins and decided nothing.
- The overflow's spread between placements was seen on these runs, not
  measured by repeating one setting with other seeds.
