Integration notes
=================

DOWNY-VQM is delivered as one hard block, flat inside, with 16 SRAM macros
and every port registered at its pin. The chip places one instance in each of
the four ingress pipelines. This note gives what the top level needs to
place, connect, route over and time it. The behaviour at the ports is
specified in *DOWNY-VQM interface* and the structure in *DOWNY-VQM design
plan*.

None of the hand-off views exists yet. They come with the first routed
database, and the figures below are the targets that the block is built to.

Footprint
---------

The block is an L, a 266 x 133 um rectangle with its northeast quarter
(133 x 66.5 um) removed. With the origin at the southwest corner its
vertices are (0, 0), (266, 0), (266, 66.5), (133, 66.5), (133, 133) and
(0, 133). The notch is left free for the ingress header buffer. The block
puts no rows, cells, wires, power grid or pins in it, and the abstract gives
the L as the footprint (an ``OVERLAP`` obstruction) with nothing in the
notch. The outline is fixed at RTL freeze from the first synthesis.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west, full height
     - ``enq_``, ``scan_``, ``core_clk``, ``core_rst_n``
   * - south, west half
     - ``deq_``, ``grant_``, ``req_``, ``fab_clk``, ``fab_rst_n``
   * - east, lower leg
     - ``stat_``
   * - north, both notch edges, south east half
     - none

The pin order and pin layers are written by the flow when it places the
pins, and are handed over with the abstract.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``core_clk``
     - 1,111 ps (900 MHz)
   * - ``fab_clk``
     - 1,250 ps (800 MHz), asynchronous to ``core_clk``
   * - ``core_rst_n``, ``fab_rst_n``
     - active low, asynchronous at the pin, held low for at least 20 ns

Both clocks must run while either reset is low. Each reset is synchronized
inside the block in its own domain. After ``core_rst_n`` rises the block
writes its 2,048 words in 128 core cycles, and ``enq_ready``, ``deq_ready``
and then ``grant_ready`` rise only after that. A fabric reset alone keeps
the VOQ words and profiles, and the core ports keep running. The sequences
are given in *DOWNY-VQM interface*, section "Resets".

The fabric scheduler must be reset with the block: it drops every request
that the block has outstanding when either reset is asserted, and it sends at
most one grant for each request. A request kept across a core reset would be
issued again by the block, and two would then be outstanding for one VOQ.

Port timing
-----------

Each budget below is the time taken outside the block, counted from the mean
clock arrival at the block's port registers. Those registers are held within
30 ps of their domain's mean, so the block's insertion delay does not enter
the top-level budget.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``enq_`` inputs, ``stat_ready``
     - core
     - input 400 ps
   * - ``deq_`` inputs
     - core
     - input 500 ps
   * - ``grant_`` inputs, ``req_ready``
     - fabric
     - input 550 ps
   * - ``stat_`` outputs, ``enq_ready``, ``deq_ready``
     - core
     - output 600 ps
   * - ``req_`` outputs, ``grant_ready``
     - fabric
     - output 600 ps

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every
output to drive 10 fF. A port that the top level drives more weakly or loads
more heavily needs its budget checked again.

Power
-----

The supply pins ``VDD`` and ``VSS`` are on M9, on the block's mesh on M8 and
M9. The block keeps its static drop within 2% of each rail, assuming 3 mW in
each macro (an estimate). The top level's drop to the M9 pins adds to this,
so the chip's budget must leave the block its 2%.

Routing over the block
----------------------

The block routes its signals on M1 to M7 and its power on M8 and M9. One
track in four on M6 and M7 is left empty across the whole block for the
chip's own routing. No other signal track over the block is free.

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
every clock gate in the block. The chains are stitched by location, so their
order and length are known only after placement and come with the netlist.

Views
-----

The Makefile hands over these views, built from a clean checkout. None of
them exists yet, and the first set comes with the routed milestone.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block with its macros merged
   * - LEF
     - the abstract with the L footprint, pins and routing obstructions
   * - Liberty
     - one for the slow corner and one for the fast corner
   * - netlist
     - the final Verilog netlist with the scan chains
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - the constraints of the functional and the scan shift mode

The SRAM macro has a typical-only timing model, so the block's internal
timing around the macros is an estimate in every corner. The ports are not
affected, because every port is registered.
