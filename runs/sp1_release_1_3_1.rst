SP1: release 1.3.1 with spare cells
===================================

Release 1.3.1 is release 1.3's netlist laid out anew with 38 clusters of
spare cells (*DOWNY-VQM design plan*, section "Release 1.3.1: spare
cells"). Every stage is the release's own script with ``VQM_LAYOUT=spares``
in ``build/spares``, on the settings' 6 threads, with release 1.3's
netlist (``build/lp/synth``), outline, reserved tracks, grid, padding and
placement settings, and release 1.0.1's pins. The layout is that of commit
465edc5.

.. image:: sp1_layout.png
   :width: 480
   :alt: routed layout of release 1.3.1, cells coloured by unit, macros in grey, the 38 spare clusters as white marks

The layout
----------

The scan stage placed 38 clusters of 22 cells each at their grid points,
836 cells of which 76 are flops, after its first placement. The stitch then
put the spare flops into the 15 core chains, which hold 1,006 or 1,007
flops each (1,001 or 1,002 in release 1.3). The repairs of placement
reported the 76 tie outputs as held by ``dont_touch`` and left them, and no
spare was resized or removed: the spare check reads every spare's master in
the final DEF. Every cluster landed within 0.27 um of its grid point.

An earlier run with the same scripts (SP1a) had two inverters a cluster
(760 cells). It routed with 62 tracks of overflow and passed the spare
check against its own plan. The clusters were then given four inverters
after the design review's case 24k, and SP1 is the layout with them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (L2, S11)
     - release 1.3.1 (SP1)
   * - setup / hold, every mode and corner (sign-off)
     - +142.9 / +7.8 ps
     - +83.3 / +9.4 ps
   * - power on the workload (TT, sign-off)
     - 70.99 mW
     - 70.54 mW
   * - static drop, VDD / VSS (sign-off)
     - 0.43% / 0.29%
     - 0.43% / 0.29%
   * - cell area (sign-off)
     - 10,930 um2
     - 10,980 um2
   * - cells after synthesis
     - 56,826
     - 56,826, and 836 spares
   * - SLVT share / hold buffers' share of the area (own check)
     - 5.34% / 1.60%
     - 4.71% / 1.55%
   * - core_clk skew at SS, macro pins counted (own check)
     - 21.1 ps
     - 24.6 ps
   * - global route overflow (route stage)
     - 35 tracks in 34 gcells
     - 73 tracks in 65 gcells
   * - router violations after detailed routing and the ECO stage
     - 0
     - 0
   * - farthest register from a complete cluster (spare check)
     -
     - 34.91 um, against 40 um

The worst setup path at SS runs from ``d_balance_delta[0]`` to ``c_word[39]``
in bank 2, the forwarding loop in C, as on release 1.3. Placement gave
+105.0 ps at SS with ideal clocks.

Overflow
--------

The global route ends 73 tracks over the derated capacity, against 35 on
release 1.3 and the release's 17. It is listed in ``signoff/pending``
(``spares_route_overflow``). The extra tracks sit in the banks' own regions:

.. list-table::
   :header-rows: 1

   * - area
     - L2 (tracks)
     - SP1 (tracks)
   * - upper banks, bands and merge strips
     - 18
     - 36
   * - lower banks' bands
     - 9
     - 22
   * - lower banks' channels
     - 1
     - 7
   * - lower profile copy and status merge
     - 7
     - 8

57 of the 73 tracks lie more than 10 um from every cluster, so they come
from the placement that formed around the fixed clusters rather than from
the tie wiring. 16 lie within 10 um of cluster 33, in bank 5's band. No
trial was made to lower the count: the placement settings are release
1.3's by design, and release 1.3's eight placement trials moved it between
35 and 120 tracks. Detailed routing ends with 0 violations.

Sign-off
--------

``signoff run signoff/downy_vqm_lp-spares.toml -j 6`` took 30 min 45 s and
passed every check but the record, which has no row for the new
configuration and needs its first ``--record``, made in the release's
clean-clone run:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  power        4 of 4 items passed, 901 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1838 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for downy_vqm_lp-spares: run once with --record, and commit it
   SIGNOFF FAIL downy_vqm_lp-spares (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The structure check listed none of the spares' constant or unloaded
outputs. Equivalence with the synthesized netlist proved 15,428 registers'
next states, the spare flops among them, with ``scan_en`` at 0. Mutants were
drawn from release 1.3's RTL, 30 of 30 caught and 19 of 20 in control
logic, with the release's survivor 97. Early sign-off on the placed DEF
(``make spares-early``, 2 min 25 s) passed its five checks.

Own checks
----------

``make spares-own-tests`` ran the 18 targets of ``SPARES_OWN_CHECKS`` in
4 min 58 s, and all passed: DFM, skew and port registers, SLVT and
hold-buffer shares, outline, scan shift through every chain (spare flops
included, 1,519 shifts), the four-state reset, the abstract, trunk coupling,
pins and pin order against release 1.0.1, the timing models against release
1.3's, the spare check, equivalence of the routed netlist, the macro clock
pulses over the workload and in scan shift, and every bad case of these.
The spare check's selftest refused the copy without cluster 12 ("clusters
complete: 37 of 38; cluster 12 misses 22 of 22 cells") and the copy with
``spare_5_nand2_1`` input A floating ("no spare input floating (1 found:
spare_5_nand2_1 A)").

The timing models differ from release 1.3's as a new layout's do. At SS the
largest changes are 131 ps of clock to output at ``stat_data[36]`` and 82 ps
of setup at ``enq_voq[9]``, both at the tables' outer index points, and
22.9 ps on the clock tree path.

Release 1.3's place stage and release 1.0.1's, rerun with the new scripts
and settings (``make lp-place``, ``make place``), wrote floorplan, scan and
place DEFs byte-identical to those of the copied build.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - floorplan, power grid, scan with the spares
     - 1, 1 and 3 s
   * - placement
     - 30 s
   * - clock tree and repair
     - 82 s
   * - global route, detailed route
     - 18 and 19 s
   * - ECO stage
     - 53 s
   * - finish, GDS
     - 11 s, about 20 s
   * - ``make spares-finish`` from the floorplan
     - 3 min 54 s
   * - views (constraints, models, abstract)
     - 18 s

Not checked
-----------

- The record check, until the clean-clone run with ``--record``.
- Release 1.3's collision tests and the equivalence selftest on the macro
  gates were not repeated on this netlist. The four-state reset check runs
  on release 1.3's RTL, which the spares leave unchanged, so it says nothing
  of the spare flops, whose D is tied low and which start unknown until the
  first clock edge.
- Only the stages up to placement of releases 1.0.1 and 1.3 were rerun
  with the new scripts. The later stages' scripts are unchanged, release
  1.1's ECO and release 1.2's grade were not rerun, and release 1.2's
  layout is not in this build.
- Nothing here maps a change onto the spares. How close the clusters lie to
  the registers of the request pause is measured in the plan, not routed.
