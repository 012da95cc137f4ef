DOWNY-VQM integration notes
===========================

DOWNY-VQM is delivered as one hard block, flat inside, with 16 SRAM macros
and every port registered at its pin. The chip places one instance in each of
the four ingress pipelines. This note gives what the top level needs to
place, connect, route over and time it. The behaviour at the ports is
specified in *DOWNY-VQM interface* and the structure in *DOWNY-VQM design
plan*.

The outline is frozen. Measured figures below name the run that
gave them. The views to integrate are those of release 1.1, written by
``make eco-views`` into ``build/eco/flow/views`` in run S9, or for the
chip's 1,100 MHz bin those of release 1.2 (section "Release 1.2, the
1,100 MHz grade"). Release 1.1 is a
functional ECO on the layout of release 1.0.1 (run S8, commit b7ee51b),
which is that of release 1.0 (runs S6 and R1), so figures of those runs
hold for release 1.1 too, except where the next section says otherwise.

Errata
------

Releases 1.0.1, 1.1, 1.2, 1.3, 1.3.1 and 1.4 keep a fault of the status
merge. A VOQ access's reply (``stat_kind`` 1) can leave ``stat_`` ahead of
a flow change or error record of an earlier op of the same VOQ, or behind a
record of a later op, while other records wait in the merge. Software that
reads a VOQ just after traffic to it can then see ``xoff`` set in the reply
before egress has been told that the VOQ is off, or an access answered
after egress has seen a change that a later op caused. Release 2.0 keeps
every record of a VOQ in op order (*DOWNY-VQM interface*, sections "Status
records" and "Releases").

Release 1.1
-----------

Release 1.1 adds configuration opcode 5, the VOQ read and clear
(*DOWNY-VQM interface*, sections "Configuration" and "Releases"). It was
made on release 1.0.1's routed database by adding 369 cells and routing
615 nets again, with no cell of release 1.0.1 moved, resized or removed
(*ECO1: release 1.1, VOQ read and clear on release 1.0.1's layout*). For
the top:

- Pins, pin order and the abstract are unchanged. ``make
  eco-pins-unchanged`` finds the 283 pin blocks (384 shapes) of the
  abstract and the 281 rows of the pin order equal to release 1.0.1's, and
  sign-off's frozen check finds no change of ports, pins, pin order,
  outline, placement or clock tree.
- The supply pins, the grid and the reserved tracks are release 1.0.1's.
- The timing models have the same pins and arcs. Two inputs change, by two
  hold buffers that the ECO stage's timing repair added at their first
  registers: ``enq_op[2]`` needs 28.6 to 31.1 ps more setup time and 25.6
  to 27.0 ps less hold time at SS (13.8 to 14.2 ps and 12.0 to 12.3 ps at
  FF), and ``scan_in[14]`` 36.4 ps more setup and 36.5 ps less hold at SS.
  ``scan_out[11]`` leaves up to 2.6 ps later at SS. Every other arc
  changes by at most 0.12 ps, the minimum period by 0.78 ps at SS, and the
  pin capacitances not at all. The model's area grows by 39.85 um2.
- The ECO's own sign-off passed with the same limits, port budgets
  included, so the budgets of section "Port timing" hold.

Release 1.2, the 1,100 MHz grade
--------------------------------

Release 1.2 is the block for the chip's faster bin, with the core clock at
1,100 MHz (909 ps) and the fabric clock still at 800 MHz. It has release
1.1's function and its own layout, built from release 1.1's RTL in release
1.0.1's outline and pins (*G1 to G5: the 1,100 MHz grade*). Its views are
written by ``make grade-views`` into ``build/g1100/flow/views`` (run S10,
whose layout is that of G5). Figures below are sign-off's on the grade's
layout (run G5, equal in S10) beside release 1.1's (run S9). What does not change for the top:

- Pins and pin order. ``make grade-pins-unchanged`` finds the abstract's
  pin blocks and the 281 rows of the pin order equal to release 1.0.1's,
  since the grade's floorplan copies release 1.0.1's pin shapes.
- The outline, the abstract's reserved tracks (``make
  grade-check-abstract``), the supply pins on M9 and the grid: the special
  nets of the grade's final DEF equal release 1.0.1's, shape for shape.
- The port budgets in picoseconds (section "Port timing"), which the
  grade's sign-off holds at 909 ps.

What changes:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (S9)
     - release 1.2 (G5)
   * - ``core_clk`` mean arrival at the registers, SS / TT / FF
     - 289.8 / 214.9 / 173.5 ps
     - 303.9 / 226.5 / 182.6 ps
   * - ``fab_clk`` mean arrival, SS / TT / FF
     - 89.5 / 65.8 / 52.9 ps
     - 117.6 / 85.9 / 68.3 ps
   * - skew, worst domain and corner
     - 31.6 ps
     - 22.9 ps
   * - port registers from their domain's mean
     - 17.0 ps
     - 13.7 ps
   * - power on the workload (TT)
     - 139.0 mW
     - 170.9 mW
   * - static drop, worst rail, macros at 3 and 3.7 mW
     - 0.87%
     - 1.06%
   * - cell area
     - 10,937.7 um2
     - 11,075.6 um2
   * - SLVT share of cells (own check)
     - 4.77%
     - 8.55%
   * - hold buffers, share of cell area (own check)
     - 1.52%
     - 1.72%
   * - cell leakage at SS / TT / FF (the flow's timer, ``make leakage``)
     - 0.456 / 0.059 / 0.037 mW
     - 0.693 / 0.097 / 0.061 mW

The macros' leakage (2.06 mW for the 16) comes from their typical-only view
and is the same at every corner.

The timing models keep every pin and arc. At SS, with the fastest input
slew and 10 fF on the outputs (``make grade-view-changes`` gives the
largest changes over every table):

- Core inputs need less setup time: up to 193 ps less on ``enq_voq`` and
  184 ps less on ``deq_voq``, whose paths were rebuilt in faster cells, and
  at most 31 ps more on any ``enq_`` pin. They need up to 66 ps more hold
  time on ``enq_``, 78 ps on ``deq_`` and 91 ps on ``scan_in``, because
  their paths to the first register are faster and the clock reaches it
  later.
- Core outputs leave earlier: ``stat_`` by 18 to 97 ps, ``deq_ready`` by
  about 75 ps and ``enq_ready`` by 10 to 26 ps.
- Fabric outputs leave later, ``req_`` by 36 to 85 ps and ``grant_ready``
  by 28 ps, inside the unchanged fabric budget. Fabric inputs change by
  -31 to +35 ps.
- The clock ports' insertion in the models grows by 22 to 37 ps
  (``core_clk``) and 23 to 30 ps (``fab_clk``).

At FF the same changes are about 40% of these. A top balanced to release
1.1's models must take the grade's models again, above all for hold on the
core inputs.

Release 1.3, gated macro clocks
-------------------------------

Release 1.3 is the low-power block for the 900 MHz bin. It clocks each
macro pin only in cycles where its port's registered enable is high
(*DOWNY-VQM design plan*, section "Release 1.3: gated macro clocks"), with
release 1.1's function and its own layout, built from release 1.1's RTL
with the gating patch in release 1.0.1's outline and pins (*L1 and L2:
release 1.3, gated macro clocks*). Its views are written by ``make
lp-views`` into ``build/lp/flow/views``. Figures below are sign-off's on
release 1.3's layout (run L2, equal in S11) beside release 1.1's (runs S9
and S10). What does not change for the top:

- Pins and pin order. ``make lp-pins-unchanged`` finds the abstract's pin
  blocks and the 281 rows of the pin order equal to release 1.0.1's.
- The outline, the abstract's reserved tracks (``make lp-check-abstract``),
  the supply pins on M9 and the grid, which the release's floorplan and
  power grid stages draw from the same settings as release 1.0.1's.
- The clocks, the port budgets and the function at the ports.

What changes:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (S9)
     - release 1.3 (L2)
   * - power on the workload (TT, 3 mW a macro added)
     - 139.0 mW
     - 71.0 mW
   * - of which the macros (Liberty, then the 48 mW estimate)
     - 79.5 + 48.0 mW
     - 10.9 + 48.0 mW
   * - of which clock tree, registers and logic
     - 5.66 + 4.34 + 1.52 mW
     - 6.18 + 4.35 + 1.57 mW
   * - ``core_clk`` mean arrival at the registers, SS / TT / FF
     - 289.8 / 214.9 / 173.5 ps
     - 263.1 / 197.4 / 160.9 ps
   * - ``fab_clk`` mean arrival, SS / TT / FF
     - 89.5 / 65.8 / 52.9 ps
     - 96.5 / 70.7 / 56.4 ps
   * - macro clock pins' arrival at SS (finish stage)
     - 276.8 to 292.4 ps
     - 251.6 to 271.4 ps, through the gates
   * - skew, worst domain and corner, macro pins counted
     - 31.6 ps
     - 20.7 ps
   * - port registers from their domain's mean
     - 17.0 ps
     - 10.4 ps
   * - static drop, VDD / VSS, macros at 3 mW
     - 0.87% / 0.68%
     - 0.43% / 0.29%
   * - cell area
     - 10,937.7 um2
     - 10,929.7 um2
   * - SLVT share of cells (own check)
     - 4.77%
     - 5.34%
   * - hold buffers, share of cell area (own check)
     - 1.52%
     - 1.60%
   * - cell leakage at SS / TT / FF (the flow's timer, ``make leakage``)
     - 0.456 / 0.059 / 0.037 mW
     - 0.477 / 0.063 / 0.040 mW

The macros' leakage (2.06 mW for the 16) comes from their typical-only view
and is the same at every corner. The drop halves because each macro's own
power falls from 5.0 to 0.7 mW, while sign-off's 3 mW a macro stays.

The timing models keep every pin and arc (``make lp-view-changes``). At SS,
at the first index point of each table, against release 1.1's models:

- Core inputs: setup changes by -56 to +51 ps on ``enq_`` and -21 to +37 ps
  on ``deq_``, hold by -57 to +22 ps and -42 to +15 ps.
- Core outputs: ``stat_`` leaves 73 ps earlier to 36 ps later,
  ``enq_ready`` and ``deq_ready`` 9 to 29 ps earlier.
- Fabric ports: ``req_`` leaves 38 to 69 ps later and ``grant_ready`` 14 ps
  later, inside the unchanged fabric budget. ``grant_`` setup changes by
  -18 to +58 ps and hold by -56 to +17 ps.
- Scan ports change by up to 107 ps, and ``core_rst_n``'s setup grows by
  146 ps, which the reset's own bound of one core period covers.
- The clock ports' insertion in the models falls by 5 to 18 ps
  (``core_clk``) and grows by 2 to 7 ps (``fab_clk``).

A top balanced to release 1.1's models must take release 1.3's models
again, above all for hold on the core and grant inputs.

Power follows the macros' duty. Each macro pin takes 2.69 pJ a cycle in
which its port is enabled, 2.42 mW at full duty. On the workload the ports'
duty gives 8.8 mW for the 32 pins, and sign-off's per-macro figures equal
2.69 pJ times each pin's duty within 0.004 mW (run L2). Its power therefore
follows the traffic, and the chip's
budget needs its peak as well as the workload figure. Run W1 (*W1: power in
three windows of the workload run*) measured both releases' final layouts at
TT with ``make peak-power``, on the bench's workload test simulated on each
final netlist, in three windows:

.. list-table::
   :header-rows: 1

   * - window
     - core cycles
     - time (ns)
     - what runs
   * - whole run
     - 10,556
     - 0 to 11,738.8
     - the workload test from reset to its end, as sign-off measures it
   * - heaviest traffic
     - 389
     - 3,183.9 to 3,616.5
     - a profile sweep while every source is at full rate, so every bank
       reads one macro and writes one in each cycle
   * - initialization
     - 128
     - 42.5 to 184.9
     - the first cycles after the core reset, where every bank writes both
       macros in each cycle and reads none

Power in mW, with 3 mW added for each of the 16 macros as sign-off does:

.. list-table::
   :header-rows: 1

   * - part
     - 1.1, whole run
     - 1.1, heaviest
     - 1.1, initialization
     - 1.3, whole run
     - 1.3, heaviest
     - 1.3, initialization
   * - macros (Liberty)
     - 79.58
     - 79.68
     - 79.54
     - 10.91
     - 40.94
     - 40.77
   * - macro estimate
     - 48.00
     - 48.00
     - 48.00
     - 48.00
     - 48.00
     - 48.00
   * - clock tree
     - 5.73
     - 7.99
     - 5.42
     - 6.25
     - 8.61
     - 6.13
   * - registers
     - 4.34
     - 9.69
     - 3.46
     - 4.36
     - 9.69
     - 3.47
   * - logic
     - 1.57
     - 5.31
     - 0.73
     - 1.62
     - 5.44
     - 0.81
   * - total
     - 139.22
     - 150.68
     - 137.16
     - 71.14
     - 112.68
     - 99.17

The block's peak is 112.7 mW for release 1.3 and 150.7 mW for release 1.1.
In the heaviest window each bank pulses two of its four macro clock pins in
every cycle, which gives 38.8 mW of the macros' internal power in release
1.3 against 77.6 mW in release 1.1, whose pins pulse in every cycle at any
traffic. The clock tree, registers and logic together take 23.7 mW there in
release 1.3, about twice their 12.2 mW over the whole run, and nearly as
much in release 1.1 (23.0 mW against 11.6 mW). The initialization also
pulses two pins a bank, but with little logic moving, so it stays 13.5 mW
under the peak.

W1's whole run of release 1.1 gives 139.22 mW, 0.13% above sign-off's
139.04 mW (run R4). The workload figure of record for each release is
sign-off's.

Release 1.3.1, spare cells
--------------------------

Release 1.3.1 is release 1.3 laid out again with 38 clusters of spare cells
(*DOWNY-VQM design plan*, section "Release 1.3.1: spare cells"), so that a
later change of function needs new masks for the metal layers from M1 to M5
only. Its netlist and function are release 1.3's, cycle for cycle. Its views
are written by ``make spares-views`` into ``build/spares/flow/views``.
Nothing changes at the ports: the pins, the pin order and the abstract equal
release 1.0.1's (``make spares-pins-unchanged``), and the outline, the
reserved tracks, the supply pins and the grid are release 1.3's.

The spares add 836 cells (1.47% of the synthesized cells), each cluster of
22 within 40 um of every register: four inverters, two each of BUFx2,
NAND2xp5, NOR2xp67, AOI21xp5, OAI21xp5, AOI22xp5 and XOR2xp5, two scan flops
and one tie cell of each value, all RVT. Their inputs are tied at the value
at which each leaks least, and they add 783 nW of leakage at SS, 58 nW at TT
and 41 nW at FF (0.16%, 0.09% and 0.10% of the cells' leakage). The 76 spare
flops are leaves of the core clock tree and links of the core scan chains,
which grow from 1,001 or 1,002 flops to 1,006 or 1,007, and their clock
pins are in the workload's power.

The layout is a new one, so its timing models differ from release 1.3's as
a new layout's do. Figures are sign-off's on release 1.3.1 (run SP1) beside
release 1.3's (runs L2 and S11):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.3.1
   * - power on the workload (TT, 3 mW a macro added)
     - 70.99 mW
     - 70.54 mW
   * - setup / hold, every mode and corner
     - +142.9 / +7.8 ps
     - +83.3 / +9.4 ps
   * - static drop, VDD / VSS
     - 0.43% / 0.29%
     - 0.43% / 0.29%
   * - skew at SS, macro pins counted (own check)
     - 21.1 ps
     - 24.6 ps
   * - cell area
     - 10,930 um2
     - 10,980 um2

At SS the models' largest changes against release 1.3's are 131 ps of
clock to output at ``stat_data[36]`` and 82 ps of setup at ``enq_voq[9]``,
both at the tables' outer index points, and 22.9 ps on the clock path. A top
built on release 1.3's models must take release 1.3.1's again.

Release 1.4, the request pause
------------------------------

Release 1.4 adds the request pause to release 1.3.1 as a change of its
wiring on M2 to M5 and the vias V1 to V4 alone (*DOWNY-VQM design plan*,
section "Release 1.4: the request pause"). Its views are written by ``make
pause-views`` into ``build/pause/flow/views``, with release 1.0.1's pins
and abstract.

For the chip's software, configuration opcode 6 writes the request pause
bit from ``enq_data[0]``: 1 pauses and 0 resumes. The beat is answered with
``stat_kind`` 1, the beat's address and data 0. While the bit is set, no VOQ
request enters the request crossing, from the core edge at which the reply
is first presented on ``stat_``; the eight requests that the crossing can
hold and the one on ``req_`` still appear. Every other port works as
before, VOQ state included. A core reset clears the bit, and a fabric reset
keeps it (*DOWNY-VQM interface*, section "Request pause"). Software that
reconfigures the fabric scheduler writes a pause, waits for its reply and
for ``req_valid`` to stay low, reconfigures, and writes a resume. Opcode 7
is still rejected.

Masks. The cells, their places and the fill are release 1.3.1's. Sign-off's
frozen check compares the final layout with release 1.3.1's on V0 and on
every layer from V5 up (M6 and M7 with the clock trunks and the chip's
reserved tracks, M8, M9 and their vias) and finds them unchanged, but it
does not compare M1 to M5 or V1 to V4. ``make pause-mask-layers`` compares
the two final GDS files on every layer, shape for shape and as merged
drawings. On the final layouts of run S12 the drawing changes on these eight
layers only, with the areas where the merged drawings differ:

.. list-table::
   :header-rows: 1

   * - layer
     - shapes added
     - shapes removed
     - area that differs (um\ :sup:`2`)
   * - V1
     - 56
     - 44
     - 0.032
   * - M2
     - 215
     - 182
     - 0.496
   * - V2
     - 81
     - 59
     - 0.045
   * - M3
     - 281
     - 138
     - 0.660
   * - V3
     - 83
     - 15
     - 0.042
   * - M4
     - 387
     - 42
     - 8.617
   * - V4
     - 164
     - 12
     - 0.101
   * - M5
     - 248
     - 18
     - 3.983

M1 keeps its drawing. Each via from M1 to M2 carries a small M1 pad, so the
56 vias added and 44 removed on V1 add and remove as many M1 pads, but every
one of them lies inside M1 that release 1.3.1 already draws, and the merged
M1 drawing equals release 1.3.1's. No wire of the 26 nets that the change
routes again is on M1. A chip that has built release 1.3.1 therefore needs
new masks for V1, M2, V2, M3, V3, M4, V4 and M5, eight in all, and keeps
every other mask, M1 and V0 included. A mask flow that compares the GDS
shape by shape, not as merged drawings, will report those M1 pads as a
change.

The change takes 13 of the 836 spares (12 gates and one scan flop), ten of
them from cluster 11 beside ``vqm_config`` and one each from clusters 1, 5
and 10 (run PM1). 823 stay free for later changes, and 34 of the 38
clusters are still complete. Cluster 11 keeps one inverter, its buffers,
NOR2, AOI22 and XOR2 cells and one flop.

Timing and power, from sign-off (run PM1) beside release 1.3's (runs L2
and S11):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - power on the workload (TT, 3 mW a macro added)
     - 70.99 mW
     - 70.54 mW
   * - setup / hold, every mode and corner
     - +142.9 / +7.8 ps
     - +83.3 / +9.4 ps
   * - worst setup at SS through the change (the bit into the request
       FIFO)
     -
     - +306.7 ps
   * - worst hold at FF through the change (into the bit)
     -
     - +47.4 ps
   * - static drop, VDD / VSS
     - 0.43% / 0.29%
     - 0.43% / 0.29%

The change adds no path to a port and moves no cell, and only the 26 nets
that it routes again gain or lose wire. ``make pause-view-changes`` finds
every pin and arc of release 1.3.1's timing models, with the largest change
3.9 ps of setup at ``deq_voq[7]`` at SS (2.3 ps at TT, 1.6 ps at FF), the
clock tree paths within 0.01 ns and clock to output within 0.03 ns (run
S12). A top that has taken release 1.3.1's models can keep them for
release 1.4 within those margins, or take release 1.4's.

Release 2.0, rectangular derivative
-----------------------------------

Release 2.0 is release 1.4's function in the family's second chip, whose
slot for the block is a rectangle with no notch (*DOWNY-VQM design plan*,
section "Release 2.0: rectangular derivative"). Its RTL is release 1.4's
with a mended status merge, synthesized again, and its layout is a new one
with release 1.3.1's spare cells. The ports, the configuration opcodes (the
read and clear of release 1.1 and the request pause of release 1.4
included), the clocks and the port budgets are release 1.4's. Its function
is release 1.4's but for the order of a configuration reply against the
records of its VOQ, which now follows the ops (section "Errata").
What changes for the chip is that order, the footprint, the pins' places
and the timing models. Its views are written by ``make rect-views`` into
``build/rect/flow/views``: GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, the SDC of both modes and the pin order (``downy_vqm_pins.txt``).

Outline and pins. The abstract's footprint is the rectangle, 246.24 um wide
and 123.12 um high (30,317.1 um\ :sup:`2`), with every layer below M9
blocked over it and the reserved tracks on M6 and M7 open as in the L. The
north edge has no pin and abuts the chip's next block. Along each edge the
pins keep release 1.0.1's order (``make rect-pin-order``), at an even pitch:

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer
     - count
     - span and pitch
   * - west, from south to north
     - ``enq_``, ``scan_``, ``core_clk``, ``core_rst_n``, as on release
       1.0.1's west edge
     - M4
     - 130
     - y 1.08 to 122.04 um, 0.930 um
   * - south, from west to east
     - ``deq_``, ``grant_``, ``req_``, ``fab_clk``, ``fab_rst_n``, as on
       release 1.0.1's south edge
     - M5
     - 71
     - x 1.08 to 73.01 um, 1.013 um
   * - east, from south to north
     - ``stat_``, as on release 1.0.1's east edge
     - M4
     - 80
     - y 36.30 to 83.70 um, 0.592 um
   * - north
     - none
     -
     - 0
     -

Each pin takes the track nearest its place, so the exact places are those
of the pin order file. A top that was built for the L keeps its nets but
must route them to these places.

Timing models. ``make rect-view-changes`` finds every pin and arc of release
1.4's models in release 2.0's, at all three corners (run S14). Every delay
may change, because the netlist and the layout are new. At SS the largest
changes are 167.4 ps of clock to output at ``stat_data[60]``, 134.5 ps of
setup and 128.6 ps of hold at ``scan_in[14]``, and 50.3 ps on the clock
tree path of ``fab_clk``; at FF they are 88.6, 64.8, 63.5 and 28.4 ps. A
top must take release 2.0's models.

Figures, from sign-off of release 2.0 (runs RS3 and S14R) beside release
1.4's (run PM1):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 2.0
   * - power on the workload (TT, 3 mW a macro added)
     - 70.54 mW
     - 70.75 mW
   * - setup / hold, every mode and corner
     - +83.3 / +9.4 ps
     - +62.9 / +8.9 ps
   * - static drop, VDD / VSS
     - 0.43% / 0.29%
     - 0.32% / 0.31%
   * - cell area
     - 10,980 um2
     - 10,936 um2
   * - skew at SS, macro pins counted (own check)
     - 24.6 ps (release 1.3.1)
     - 35.6 ps
   * - footprint
     - L in a 282.96 x 141.48 um box (40,033 um2)
     - 246.24 x 123.12 um (30,317 um2)

Spares. All 836 spare cells of the 38 clusters are free, every register
within 40 um of a complete cluster (31.72 um at most, run RO2). A later
change of release 2.0 can be made on M1 to M5 as release 1.4's was on
release 1.3.1; the clusters' places are in the plan.

Errata. None. Release 2.0's status merge keeps a bank's replies in order
with its records, so it does not carry the fault that releases 1.0.1 to 1.4
keep (section "Errata"). The four-state failure of release 1.1's
``reset_both`` run that run B1 left open came from the macro model, which
made a colliding read's data unknown at the read edge itself, where release
1.1's free macro clocks let an op take it in place of the previous word
(run X1). The real macro drives its output 218 ps after the clock edge, so
no release carries that fault, and the model is mended.

Footprint
---------

This section and the next ones describe the L of releases 1.0.1 to 1.4.
Release 2.0's footprint and pins are in its own section above. In releases
1.0.1 to 1.4 the block is an L, a 282.96 x 141.48 um rectangle with its
northeast quarter
(141.48 x 70.74 um) removed. With the origin at the southwest corner its
vertices are (0, 0), (282.96, 0), (282.96, 70.74), (141.48, 70.74),
(141.48, 141.48) and (0, 141.48).

.. list-table::
   :header-rows: 1

   * - area
     - um\ :sup:`2`
   * - bounding box
     - 40,033.2
   * - L die
     - 30,024.9
   * - L core, 1.08 um inside the die edge
     - 29,112.8

The notch is left free for the ingress header buffer. The block puts no rows,
cells, wires, power grid or pins in it, and the abstract gives the L as the
footprint (an ``OVERLAP`` polygon) with nothing in the notch. The kit's
technology LEF leaves its ``OVERLAP`` layer commented out, so the top must
read the abstract with a technology LEF that defines it. The outline was
fixed at RTL freeze (commit 30d1a90) from the frozen netlist at 50% starting
utilization, and later netlists keep it.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
     - span in the S6 layout
   * - west, full height
     - ``enq_``, ``scan_``, ``core_clk``, ``core_rst_n``
     - 130
     - M4
     - y 0.78 to 140.65 um
   * - south, west half
     - ``deq_``, ``grant_``, ``req_``, ``fab_clk``, ``fab_rst_n``
     - 71
     - M5
     - x 66.83 to 109.26 um
   * - east, lower leg
     - ``stat_``
     - 80
     - M4
     - y 61.55 to 69.71 um
   * - north, both notch edges, south east half
     - none
     - 0
     -
     -

The pins are placed by the flow. Their order is handed over in
``downy_vqm_pins.txt``, one line per pin with its edge, name, direction,
layer and the x and y of its centre in um from the die origin. The abstract
carries the same pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``core_clk``
     - 1,111 ps (900 MHz), 10 ns in scan shift
   * - ``fab_clk``
     - 1,250 ps (800 MHz), asynchronous to ``core_clk``, 10 ns in scan
       shift
   * - ``core_rst_n``, ``fab_rst_n``
     - active low, asynchronous at the pin, held low for at least 18 core
       cycles and 16 fabric cycles (20 ns at the rated periods)

Both clocks must run while either reset is low. Outside a reset the fabric
clock may stop. The core ports keep running, and requests wait in the
crossing until it runs again. The function holds at any ratio of the two
clocks, and the throughput figures hold at the rated periods. Each reset
is synchronized inside the block in its own domain, so the top needs no
reset timing beyond the minimum length. After ``core_rst_n`` rises the block writes its 2,048
words in 128 core cycles, and ``enq_ready``, ``deq_ready`` and then
``grant_ready`` rise only after that. A fabric reset alone keeps the VOQ
words and profiles, and the core ports keep running. The sequences are given
in *DOWNY-VQM interface*, section "Resets".

The fabric scheduler must be reset with the block. It must drop every
request that the block has outstanding when either reset is asserted,
including any that it takes while the reset is asserted, and send at most
one grant for each request. A request kept across a core reset
would be issued again by the block, and two would then be outstanding for
one VOQ.

Port timing
-----------

Each budget below is the time taken outside the block, counted from the mean
clock arrival at the block's port registers. Those registers are held within
30 ps of their domain's mean (14.5 ps in run S6), so the block's insertion
delay does not enter the top-level budget.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``enq_`` inputs, ``stat_ready``, ``scan_en``, ``scan_in[14:0]``
     - core
     - input 400 ps
   * - ``deq_`` inputs
     - core
     - input 500 ps
   * - ``grant_`` inputs, ``req_ready``
     - fabric
     - input 550 ps
   * - ``scan_in[15]``
     - fabric
     - input 400 ps
   * - ``stat_`` outputs, ``enq_ready``, ``deq_ready``, ``scan_out[14:0]``
     - core
     - output 600 ps
   * - ``req_`` outputs, ``grant_ready``, ``scan_out[15]``
     - fabric
     - output 600 ps

In scan shift every port, ``scan_en`` included, has a budget of 4,000 ps
of the 10 ns period on its own clock. Every input is assumed to be driven by
a ``BUFx4_ASAP7_75t_R`` and every output to drive 10 fF. A port that the top
level drives more weakly or loads more heavily needs its budget checked
again.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide,
``VDD`` every 5.4 um and ``VSS`` between, 52 and 53 pin shapes in the
S6 layout.

The static drop allowed is 2% of each rail (*DOWNY-VQM design plan*, section
"Physical rules"), and sign-off judges the block against the same limit.
Sign-off measures the block's own drop with ideal supplies at the M9 pins.
It read 0.87% on ``VDD`` and 0.68% on ``VSS`` in runs S6 and R1 (1.23% and
0.77% in run S4, on the earlier grid). That drop is part of the 2%, and the
top level's drop to the M9 pins adds to it. The chip's grid must therefore
keep its own drop to the pins within what the block leaves:

.. list-table::
   :header-rows: 1

   * - rail
     - limit
     - block, runs S6 and R1
     - left for the top to the M9 pins
   * - ``VDD``
     - 2%
     - 0.87%
     - 1.13%
   * - ``VSS``
     - 2%
     - 0.68%
     - 1.32%

The block's figure rests on the macros' power, which sign-off takes as 3 mW
for each macro. That is an estimate, because the macro has a typical-only
model. A macro that draws more raises the block's part and shrinks the top's.
The grid is derived in *DOWNY-VQM design plan*, section "Power grid".

Routing over the block
----------------------

The block routes its signals on M1 to M7 and its power on M1, M2, M5, M8
and M9. The abstract blocks every layer from M1 to M8 over the whole L, in
one piece with no seam where the two legs meet and no band left open inside
the edges. It has two kinds of opening only, the reserved tracks of M6 and
M7 and a cut-out at each signal pin on M4 and M5. M9 holds only the supply
straps, which are the pins, and nothing else of the block.

One track in four on M6 and M7 is reserved for the chip's routing across the
whole block. The reserved tracks lie at 0.208 um + k x 0.256 um from the die
origin on both layers, at y on M6 (horizontal) and at x on M7 (vertical),
in the kit's 0.064 um track grid. The block puts no shape of any net on or
near them, supply included: every M6 and M7 shape keeps the kit's spacing to
a minimum-width wire (0.032 um) on the track, which is 0.032 um, or 0.072 um
to a shape wider than 0.033 um. The power grid's only shapes on M6 and M7
are minimum-width via pads on the middle one of the three free tracks
between two reserved tracks. The DFM check judges every M6 and M7 shape of
the final layout against this rule. No other signal track over the block is
free.

The earlier grid of run S4 put via pads on reserved tracks at every M5 to M8
crossing, and the DFM check of that run judged signal shapes only. The
current grid leaves every reserved track free: in run S6 the DFM check found
no blocking shape among 20,646 supply shapes on M6 and 13,764 on M7. Views
written from S4 show open tracks that its layout blocks, and must not be
integrated.

In the abstract the M6 and M7 obstructions are strips that leave an opening
0.096 um wide centred on every reserved track (a minimum wire with minimum
spacing on each side). The strips are 0.16 um wide, and at that width the
kit's spacing table would ask 0.072 um of each strip and close every
opening, so they carry ``DESIGNRULEWIDTH 0.032``. The top's router must honour
that attribute.

At each signal pin the blockage of the pin's layer is cut back from the
pin's own edge, so that a top-level wire can come in from outside and cover
the whole pin. The blockage is a wide shape, for which the kit's spacing
table asks 0.072 um to a minimum wire on M4 and M5, so the cut-out is the
pin grown by 0.072 um on its three inner sides. For a pin of 0.024 x
0.084 um that makes a cut-out 0.168 um along the edge and 0.156 um deep, and
the cut-outs of pins on neighbouring tracks join into one. Everywhere else
the blockage reaches the die edge.

The views of release 1.0 must not be integrated. Their abstract pulled the
M4 and M5 blockage of each leg 0.1 um in from all four of its sides. That
leaves a strip 0.2 um tall at y = 70.74 um, from x = 0.1 to 141.38 um, open
across the block where the legs meet. The strip holds an M4 wire with its
spacing to the blockage on both sides (0.024 + 2 x 0.072 = 0.168 um), so a
top-level router can lay a wire 141 um long through the block and short it
to the block's own wiring. The same 0.1 um band is open inside the north
edge and both notch edges, which have no pins. The 1.0 abstract also opens
its ``OBS`` with the ``OVERLAP`` footprint, and an OpenROAD session that
reads it after the kit's technology LEF drops every obstruction of the
block, so the top sees no blockage at all.

``make check-abstract`` judges every layer from M1 to M8 with exact
rectangle arithmetic in database units, so no open band is too narrow for
it. Every point of the L must be blocked except the reserved openings and
the pin cut-outs, and each pin's cut-out must join the pin to its own edge
with 0.072 um to the blockage around it. The check also finds every reserved
track open and every other track closed, and no shape outside the L.

.. list-table::
   :header-rows: 1

   * - abstract
     - open on M4 and M5 beyond the openings
     - signal pins reachable
     - reserved tracks open
     - check
   * - release 1.0
     - 28.0 um\ :sup:`2` inside the L on each layer (the strip at
       y = 70.74 um) and bands along every edge
     - 0 of 281
     - 552 on M6, 1,105 on M7
     - fails
   * - release 1.0.1 (run S8)
     - none
     - 281 of 281
     - 552 on M6, 1,105 on M7
     - passes

No pin of the 1.0 abstract is reachable, because its blockage stops
0.016 um past the inner end of each pin. ``make check-abstract-selftest``
shows that the check rejects abstracts with solid strips, strips without
the attribute, a bridged or narrowed opening, a missing strip, a strip
across the notch, the 1.0 inset of each leg, an M4 band 0.2 um deep along
the north edge and the footprint first in the ``OBS``.

Trunk wires beside the reserved tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock trunks of both clocks run on M6 and M7. Two of the three block
tracks between reserved tracks lie next to one, 0.064 um from it, and a
chip wire on that reserved track runs 0.032 um from a trunk wire there,
which is the kit's minimum spacing. The double spacing of the
``clock_trunk`` rule keeps only the block's own wires away, so it does not
help here. In the release 1.0 layout (run R1) most of the trunk lies on such
tracks.

.. list-table:: Trunk wire next to a reserved track, run R1
   :header-rows: 1

   * - clock
     - M6, beside / all
     - M7, beside / all
   * - ``core_clk``
     - 3,846 / 5,192 um
     - 4,588 / 5,713 um
   * - ``fab_clk``
     - 114 / 135 um
     - 24 / 32 um
   * - both
     - 3,960 / 5,327 um (74%)
     - 4,612 / 5,745 um (80%)

The coupling assumed for a minimum-width chip wire is 0.123 fF/um on both
layers. It is taken from the kit's extraction rules for two 0.032 um wires
0.032 um apart, interpolated between the rules' spacings of 0.024 and
0.048 um, and it is the largest over the contexts of each layer. Between
the block's M5 and M7 the same rules give 0.091 fF/um on M6, and 0.105 fF/um
on M7 between M6 and M8, so the figure errs on the high side. With a chip
wire on every reserved track next to trunk wire, the 8,572 um add 1.05 pF
to the trunk's 1.57 pF. The table gives each clock's coupling share, the
block's own and with the chip's wires added, by rule class. The added
coupling counts into the total, and no fringe is taken off for it.

.. list-table:: Trunk coupling with the chip's wires, run R1
   :header-rows: 1

   * - clock
     - rule
     - nets
     - total
     - block's own share
     - added
     - share with chip wires
     - worst net
   * - ``core_clk``
     - ``clock_trunk``
     - 44
     - 287 fF
     - 11.0%
     - 208 fF
     - 48.4%
     - 60.3%
   * - ``core_clk``
     - default
     - 332
     - 1,257 fF
     - 18.8%
     - 829 fF
     - 51.1%
     - 68.0%
   * - ``fab_clk``
     - ``clock_trunk``
     - 4
     - 14 fF
     - 15.0%
     - 12 fF
     - 53.9%
     - 59.2%
   * - ``fab_clk``
     - default
     - 4
     - 7 fF
     - 23.1%
     - 5 fF
     - 54.7%
     - 62.3%

Over all 384 trunk nets the share rises from 17.3% to 50.6%. The worst net
is ``_016770_``, a ``core_clk`` net behind a profile clock gate, with
2.86 fF added to its 4.96 fF and a share of 68.0% (49.6% without the chip's
wires). The most added to one net is 22.8 fF, on the distribution net
``clknet_1_0_0_core_clk`` (23.8 fF, 56.0% with the chip's wires).
``make trunk-coupling`` gives these figures from the final DEF and SPEF.

The router has no rule that keeps only chosen nets off chosen tracks.
Non-default rules set width and spacing, a net's layer range sets only its
layers, and a routing obstruction holds for every net. Trial T15 tried the closest
per-net form, a minimum-width obstruction on every reserved track, which
the double-spaced nets could only respect by leaving the tracks beside it.
The detailed route ended with no violation, and the coupling that the chip's
wires would add to those 48 nets fell only from 219 fF to 188 fF, so the
router does not hold a rule's spacing against an obstruction. The one rule
left is to block the two tracks beside every reserved track for every net,
which leaves one M6 and M7 track in four to the block. A global route from
the release's clock tree database with those tracks blocked (trial T14)
gave:

.. list-table:: Global route with the tracks beside the reserved ones blocked
   :header-rows: 1

   * - figure
     - run R1
     - T14, tracks blocked
   * - M6 and M7 resources (gcell edge tracks)
     - 594,238 and 602,447
     - 198,492 and 193,721
   * - overflow of the derated capacity
     - 17 tracks in 16 gcells
     - 440 tracks in 418 gcells
   * - setup WNS at SS, before repair
     - -117.1 ps (9 endpoints)
     - -617.0 ps (117 endpoints)
   * - setup WNS at SS, after repair
     - 99.1 ps
     - -67.5 ps (2 endpoints)
   * - hold WNS at FF, after repair
     - 9.7 ps
     - 9.2 ps

The overflow is over four times the route stage's limit of 100 tracks, and
setup fails, so the trunks keep their tracks and the top must allow for the
coupling. The abstract shows no block wire, so the top's extraction cannot
see it, and the block's own timing and skew figures leave it out. Chip
wires on the reserved tracks over the block can add up to 1.05 pF of
coupling to the trunk in all and 22.8 fF to one net, and raise a trunk
net's coupling share to 68%.

Macros
------

The 16 macros are ``fakeregfile_128x64`` of the ASAP7 kit, placed inside the
block. The kit has no layout for them, so the block's GDS holds each one as
an empty cell. The top level must bring the macro's LEF and Liberty from the
kit and a layout for the macro, which the kit does not ship. The macro's
Liberty is typical only (0.7 V, 25 C), so every figure that involves a macro
is an estimate: the block's internal timing around the macros at SS and FF
(with a derate of 10% instead of 5% on the macro), and the 3 mW per macro
taken for power and drop. The ports are not affected, because every port is
registered.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_en``
     - shift enable, held at 0 in functional operation
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 15 chains clocked by ``core_clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - one chain clocked by ``fab_clk``

Shift runs at 100 MHz on both clocks with ``scan_en`` high, which also opens
every clock gate but the macros' read and write clock gates (release 1.3
on). The shift constraints leave ``scan_en`` free and time it as a
core-clock input, so its tree to every scan flop and clock gate is timed at
100 MHz. The chains are stitched by location, so their
order and length are known only after placement and come with the netlist.

Views
-----

Every view is written by ``make views`` from the final layout into
``build/flow/views``, and for release 1.1 by ``make eco-views`` from the
ECO's final layout into ``build/eco/flow/views``, with the same scripts.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - make target
     - written by
   * - ``downy_vqm.lef``
     - abstract: L footprint as an ``OVERLAP`` polygon, signal pins on M4 and
       M5, ``VDD`` and ``VSS`` pins on M9, obstructions on M1 to M8 over the
       whole L, open only on the reserved tracks of M6 and M7 and at the
       signal pins
     - ``views``
     - the project's script, from the layout database
   * - ``downy_vqm_pins.txt``
     - pin order: edge, pin, direction, layer, x, y
     - ``views``
     - the project's script, from the layout database
   * - ``downy_vqm_func.sdc``, ``downy_vqm_shift.sdc``
     - constraints of the functional and the scan shift mode, standalone
     - ``views``
     - the router's ``write_sdc``, edited by the project's script
   * - ``downy_vqm_ss.lib``, ``downy_vqm_tt.lib``, ``downy_vqm_ff.lib``
     - timing models of the functional mode at SS, TT and FF
     - ``views``
     - the router's ``write_timing_model``, one session per corner
   * - ``downy_vqm.v``
     - netlist with the scan chains, without filler and tap cells
     - ``views``
     - the router's ``write_verilog``
   * - ``downy_vqm.spef``
     - parasitics of the final layout, one file for every corner
     - ``views``
     - the flow's extraction, copied with a header line
   * - ``downy_vqm.gds``
     - the routed block with the standard cells merged, macros as empty
       cells
     - ``views``
     - the flow's GDS merge, copied

The SDC files are the constraints as sign-off reads them, written out by the
timing engine, so the top needs none of the block's own scripts. The port
budgets in the block's constraints refer to the mean clock arrival through a
helper of sign-off. In the views the helper is replaced by its result, a
fixed reference pin per clock (the clock pin of the register nearest the
mean at SS and FF), so a top-level session at one corner may differ from
the block's own budgets by a few ps. Wildcards are expanded into explicit
lists, ``-library`` is removed from ``set_driving_cell`` so that a session
at any corner finds the cell, and ``set_units`` (ps, fF) is added.

The Liberty models are written without ``set_driving_cell``, because the
model would otherwise count the clock port's driver into every arc, which
makes hold at the top look better than it is. Their header line notes that
the SRAM's typical-only view makes the macro timing an estimate. The timing
engine leaves path exceptions with ``-through`` or ``-to`` out of the model,
so the model may be tighter than the block. The models cover the functional
mode only, in which ``scan_en`` is held at 0, so ``scan_en`` has no arcs in
them. Shift timing at the top needs the netlist, the SPEF and the shift SDC.

The extraction rules have a single RC corner, and sign-off's SS, TT and FF
parasitics are identical, so one SPEF serves every corner. On the S4 layout
the flow's own extraction gives 9.1% more total capacitance than sign-off's
(96.2 pF against 88.2 pF).

The abstract and the pin order each begin with a comment line that names
``make views`` and its script. The footprint is the last layer of the
abstract's ``OBS``. The kit's technology LEF leaves its ``OVERLAP`` layer
out, and an OpenROAD session that reads it and then the abstract warns that
the layer is undefined. It keeps every routing obstruction and
drops only the footprint. Creating the layer between the two reads avoids
the warning and keeps the footprint:

.. code-block:: tcl

   read_lef asap7_tech_1x_201209.lef
   odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP
   read_lef downy_vqm.lef

``make check-abstract`` checks the abstract against the final DEF, the
kit's spacing rules and the reserved-track rule, and
``make check-abstract-selftest`` runs it on broken copies of the abstract,
each of which must fail.

Limits of the sign-off
----------------------

Sign-off passed on run S6 with these limits, which also hold for the views,
and on the ECO of release 1.1 in run S9 with the same limits.

- DRC runs on a sample of windows, 87 of the die's 435 for each draw, and
  65,278 markers in 14 rules that stock ASAP7 blocks also break are not
  judged (run S6).
- The macros have no layout, so DRC and LVS take them as their LEF pins.
  The kit has no LVS deck, so LVS traces the metal and vias to the cells'
  pins and extracts no devices.
- Equivalence covers functional mode only (``scan_en`` at 0), and the 16
  ``scan_out`` ports are not compared. Scan is checked by the project's
  shift simulation through every chain.
- Macro timing and power are estimates from a typical-only view. Power
  activity comes from a simulation without cell delays, so glitch power is
  left out, and the static drop is computed with ideal supplies at the M9
  pins.
- One set of RC rules serves the slow and the fast corner.
