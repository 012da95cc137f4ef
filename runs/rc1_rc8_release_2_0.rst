RC1 to RC8: release 2.0 in the rectangle
========================================

Release 2.0 is release 1.4's RTL synthesized afresh and laid out in the
rectangular slot, 246.24 x 123.12 um, with the spare clusters of release
1.3.1 (*DOWNY-VQM design plan*, section "Release 2.0: rectangular
derivative"). Every stage is the release's own script with
``VQM_LAYOUT=rect`` in ``build/rect`` on the settings' 6 threads. The
first synthesis gave 56,453 cells (release 1.4's ECO netlist has 56,826
and 836 spares). The trials below were judged at global placement and
global route, with the congestion map and the worst paths, and taken to
detailed routing only from RC4 on. The layout of RC8 is that of commit
ef5dd22, and its sign-offs are runs RS1 and RS2 of this record's last
section.

.. image:: rect_layout.png
   :width: 480
   :alt: routed layout of release 2.0 in the rectangle, cells coloured by unit, macros in grey, the 38 spare clusters as white marks

Placement trials
----------------

RC1 sized every region at one density over the die, 39.7% of the free core
by the floorplan's count, with a hub column of 78.9 um. The profile copies
became two strips 5.6 um high across the middle, and the global router's
overflow after placement was 128 tracks, on the horizontal layers only
(M2 43, M4 31, M6 54), in the profile strips and at the status merge's west
side (tightest gcell at 202.9, 73.0 um, 106%).

The middle carries the wiring from the hub to every bank and from every
bank to the status merge, on top of the profile copies' own. RC2 gave the
east side's regions weights on one density (banks 1.2, profile copies 0.7,
status merge 0.9), and found the hub's width for the same density by
bisection: banks at 52 to 54%, profile copies at 30%, status merge 39% and
the hub 43%, as in the L, where the profile copies were at 19 and 43%. The
overflow fell to 110 tracks.

RC3 added a placement density of 0.50 and routability-driven placement to
RC2. The overflow went back to 128 and M6 alone to 66, because the placer
inflated cells and spread them into the middle, so both were dropped.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow after placement
     - worst slack at global route (flow, ideal clocks)
   * - RC1
     - one density, 39.7%
     - 128
     - +37.1 ps
   * - RC2
     - weights on the east side
     - 110
     - +29.7 ps
   * - RC3
     - RC2 with density 0.50, routability-driven
     - 128
     - +31.8 ps
   * - RC7
     - RC2 with the floorplan of RC4 to RC7 below
     - 141
     - not kept
   * - RC8
     - RC7 with the profile and status cells padded by one site
     - 81
     - +8.3 ps

Routed trials
-------------

RC4 ran the whole flow on RC2's placement. The clock tree stage stopped:

::

   cts: g_bank\[0\].u_bank.g_macro\[0\].u_sram.u_macro core_clk on sram_clock_buffer_0 from clknet_leaf_114_core_clk (29.3 um), 355.3 ps at SS against 331.3
   Error: cts.tcl, 169 cts: g_bank\[0\].u_bank.g_macro\[0\].u_sram.u_macro arrives 24.0 ps off the registers' mean at SS

The macro's clock buffer is hung on the ungated tree net, of the nearest 16,
that brings it closest to the registers' mean. Bank 0's west macro stands at
the hub's edge, and none of its 16 nearest nets was early enough. The search
takes the nearest 48 nets in the rectangle, and every macro then lay within
4.3 ps of the mean. Detailed routing left 665 faults, all on M4 but four,
647 of them along the pin columns of banks 3's and 7's east macros
(x 236.7 um), where the router reported "pins or wires hemmed in by
obstructions or supply wires". The ECO stage's extraction then refused the
layout (155 shorts).

Those two macros' pin columns lay 6 nm off an M5 track, as did bank 0's and
4's, which routed clean, so the track offset alone did not explain them.
RC5 moved every macro so that its pin column lay right on an M5 track. Every
east macro then failed, 2,701 faults: the router took every pin of the
column from that one M5 track, and neighbouring pins' stubs broke the
end-of-line rules (``Lef58EolKeepOut`` on M5, ``_015849_`` against
``_015850_`` at 108.864, 93.035 um, and on down the column). RC6 moved the
east macros so that their pin columns lie 18 nm off the nearest M5 track,
as three of the L's eight east macros do. Ten faults were left, at the
corners of banks 1's and 2's west macros, whose pin columns lay 2 and 4 nm
off. RC7 applies the same rule to the west macros. It routed with no fault.

The DFM check, run while the own checks were written on a build of RC4's
floorplan, found 77 supply shapes on M6 beside reserved tracks, and RC6's
DEF holds the same 77 via stacks:

::

   M6: reserved-track violations by supply shapes: 77 shapes of 2 nets

Group U's macros then stood 1.5 um below the core's top edge, and the last
M8 strap at y = 120.4 um lay in their halo. The grid filled the gap above
them with narrow straps of its own (``via7_8_32_144``, 0.144 um wide, at
y = 121.236 and 121.476 um), whose M6 pads were off the stack tracks. RC7
lowers group U by one macro grid step, 4.2 um below the core's top edge,
and starts the M8 straps at an offset of 5.0 um, so that straps of both nets
lie at 118.864 and 121.424 um, above the halo. No narrow strap is left, and
on RC8 the DFM check finds no shape on a reserved track.

RC7's route stage ended with 93 tracks of overflow, and at placement its
middle was 2.16 um lower than RC2's (141 tracks). The map showed the profile
copies and the status merge packed at the placer's density of 0.58 in part
of their boxes, with the west end of the middle empty. RC8 pads their cells
by one site on each side. The overflow after placement fell to 81, and the
route stage's to 54.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router faults
     - overflow (route stage)
     - setup / hold (flow, routed, SS)
   * - RC4
     - 48 candidate nets for the macro clock
     - 665
     - 60
     - not reached (extraction refused)
   * - RC5
     - pin columns on an M5 track
     - 2,701
     - not kept
     - not reached
   * - RC6
     - east macros' pin columns 18 nm off
     - 10
     - 77
     - +97.7 / +8.9 ps
   * - RC7
     - west macros too, group U 4.2 um down, M8 offset 5.0 um
     - 0
     - 93
     - +27.9 / +9.4 ps
   * - RC8
     - profile and status cells padded
     - 0
     - 54
     - +109.1 / +8.4 ps

RC8's 54 tracks lie in 49 gcells. That is over release 1.0.1's 17 and
release 1.3's 35, and under release 1.3.1's 73. Three different changes of
the placement (RC2, RC3, RC8) were tried on it, so it stays in
``signoff/pending`` as ``rect_route_overflow`` with its place and cause.

Own checks on RC8
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - DFM (``make rect-own-checks``)
     - padding, clock layers and reserved tracks clean: 0 of 20,451 M6 and
       0 of 13,634 M7 supply shapes on a reserved track
   * - implementation
     - SLVT 4.73% of cells, hold buffers 1.71% of cell area, utilization
       52.9% of the rectangle's core
   * - skew with the macro pins
     - core_clk 29.4 ps at SS and 22.2 ps at FF, fab_clk 3.7 ps, port
       registers within 12.1 ps of the mean
   * - spares (``make rect-spares-check``)
     - 38 complete clusters of 836 cells and 82.0 um2, every one within
       2.57 um of its grid point, every register within 40 um of a cluster,
       the farthest 32.37 um (``u_status.stat_data[22]``)

Worst paths by budget group at SS on the final layout, from the flow's
extraction (``make rect-budget-paths``):

.. list-table::
   :header-rows: 1

   * - group
     - slack
     - levels
   * - bank read to C, ``d_far_word`` to ``c_word`` (bank 1)
     - +109.1 ps
     - 29
   * - C word to W (bank 1)
     - +119.2 ps
     - 13
   * - forwarding loop in C (bank 5)
     - +128.5 ps
     - 28
   * - macro read to D (bank 3)
     - +145.1 ps
     - 15
   * - crossbar to banks 3 and 7
     - +279.4 ps
     - 11
   * - banks 0 and 4 to the status merge
     - +257.5 ps
     - 7
   * - profile copies to banks 3 and 7
     - +492.2 ps
     - 5

The bank pipeline limits the slack, as in the L. The paths that the
rectangle stretches, from the hub and the profile copies to the far banks
and from the far banks to the status merge, keep 250 ps or more.

Sign-off: RS1 and RS2
---------------------

RS1 signed off RC7's layout with the macro model of commit 248c624, at 8
threads, beside RC8's layout build. RS2 signed off RC8's layout at 14
threads with the model mended in run X1. Both passed every check but the
record, which needs a first run with ``--record``:

::

   SIGNOFF FAIL downy_vqm_rect (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

While RS2 ran, a check's make rebuilt RC8's layout in the same folder,
because a comment in the layout settings had changed. The rebuild gave the
same figures (setup +109.1 ps and hold +8.4 ps in the flow, 54 tracks of
overflow), but RS2 read files that were being written, so it counts as a
trial of the run time only. Release 2.0's sign-off is that of the
clean-clone run.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - RS1 (RC7)
     - RS2 (RC8)
   * - setup / hold, every mode and corner
     - +35.2 / +9.0 ps
     - +128.7 / +8.3 ps
   * - static drop, VDD / VSS
     - not read
     - 0.32% / 0.31%
   * - power on the workload (TT, 3 mW a macro)
     - 70.70 mW
     - 71.00 mW
   * - cell area / wire length
     - 10,968 um2 / 576,950 um
     - 11,012 um2 / 574,442 um
   * - cells after synthesis / die
     - 56,453 / 30,317 um2
     - 56,453 / 30,317 um2
   * - throughput, status latency (bench)
     - 1, 1, 1 / 9 cycles
     - 1, 1, 1 / 9 cycles
   * - mutants
     - passed, survivor 98 (``~fab_flush``)
     - passed, survivor 98
   * - run time, threads
     - 1,235 s at 8
     - 833 s at 14 (1,139% of a core, 11.4 GB at most in one process,
       27.6 GB on the machine)

RS2's worst paths:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup, SS
     - +128.7 ps
     - ``g_bank[5].u_bank.d_depth_delta[0]`` to ``c_word[13]``, the bank's
       read into C
   * - setup, FF
     - +320.0 ps
     - ``g_bank[3].u_bank.d_far_word[50]`` to ``scan_out[10]``
   * - hold, SS
     - +22.8 ps
     - ``g_bank[0].u_bank.c_word[1]`` to ``d_far_word[7]``
   * - hold, FF
     - +8.3 ps
     - ``u_request.g_bank[5].g_word[0].eligible_word_q[0]`` to
       ``u_request.g_bank[4].ahead_mask_q[4]``, inside the hub

Setup is limited by the bank pipeline, as in every release, and hold at FF
by the request manager's short paths between neighbouring banks' bitmap
registers, which the hold repair leaves at its margin. RS1's worst setup was
bank 4's read word into C at +35.2 ps; RC8's padding gave the placer room
around those banks' bands.

Not checked here
----------------

- RC5's overflow and RC1's to RC3's routed timing were not kept.
- The own checks on RC8 ran before the final run: DFM, implementation,
  skew, spares, scan shift and its bad copies, the four-state reset with
  the pause bit, the macro clock pulses in the workload and in scan, the
  abstract with its eleven bad copies, the pin order on the placed and
  final layouts, and trunk coupling, 20 targets in 156 s, all passing. The
  timing models against release 1.4's are in the integration notes.
