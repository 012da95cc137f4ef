T1, T10, T11: a power grid that leaves the reserved tracks free
================================================================

One track in four on M6 and M7 belongs to the chip. In S4 the block routed
no signal there, but the power grid's M5-to-M8 via stacks did put shapes on
it: every M5/M8 crossing left an M6 pad as tall as the M8 strap (0.576 um)
and an M7 pad as wide as the M5 strap, so two or three reserved M6 tracks
and often an M7 track were blocked every few microns. The DFM check counted
those shapes but did not judge them. It now judges every shape against the
kit's spacing to a minimum-width wire on the track (0.032 um, or 0.072 um to
a shape wider than 0.033 um). On the S4 layout it reads:

.. code-block:: text

   FAIL  M6: reserved-track violations by supply shapes: 7275 shapes of 2 nets (of 7275 supply shapes on M6)
   FAIL  M7: reserved-track violations by supply shapes: 3070 shapes of 2 nets (of 4850 supply shapes on M7)

Cause and fix
-------------

Between two reserved tracks there are three free ones, and only the middle
one is far enough from both for a pad wider than the minimum. The stacks now
have one cut on V5 and V6, with pads kept to the minimum width and placed on
the routing tracks, and every M5 and M8 strap is centred on that middle
track (x or y = 0.080 um + k x 0.256 um). Both strap pitches are multiples of
two reserved periods, so VDD and VSS line up too. Each macro gets a grid of
its own, because its straps (every 0.256 um, VDD and VSS in turn) are placed
from its own origin. Narrower M8 straps (0.288 um) keep each crossing to one
middle track; at 0.576 um the router's stacks went to a neighbouring track
where an M5 strap ended inside the M8 strap (37 to 66 stacks in the
estimates below).

The grid was chosen with an own static-drop estimate, the S4 layout with the
grid replaced, strap sources, the cells' default activity and 3 mW in each
macro. It is only a comparison between grids:

.. list-table::
   :header-rows: 1

   * - grid
     - M5 core (um)
     - M8 (um)
     - macro M5 (um)
     - VDD drop
     - VSS drop
     - blocking shapes
   * - S4
     - 0.12 every 5.4
     - 0.576 every 5.184
     - 0.504 every 2.16
     - 0.98%
     - 1.65%
     - 10,345
   * - F
     - 0.12 every 5.12
     - 0.576 every 5.12
     - 0.12 every 0.512
     - 1.39%
     - 1.35%
     - 37
   * - I
     - 0.12 every 2.56
     - 0.288 every 2.56
     - 0.12 every 0.512
     - 0.65%
     - 0.61%
     - 0
   * - J
     - 0.12 every 2.56
     - 0.288 every 5.12
     - 0.12 every 1.024
     - 1.10%
     - 0.73%
     - 0
   * - L, taken
     - 0.12 every 2.56
     - 0.288 every 5.12
     - 0.12 every 0.512
     - 0.88%
     - 0.73%
     - 0

Grid L stacks once every 1.28 x 2.56 um, against I's 1.28 x 1.28 um, and
each stack blocks the three free M6 tracks around it locally, so L keeps
more of M6 for the crossing over the macros.

Trial T1 carried grid L through detailed routing (with double spacing on
every trunk net, *T5*): 0 router violations, and the DFM check found 0 blocking shapes of
20,646 on M6 and of 13,764 on M7.

Run T10 and the M9 straps
-------------------------

T10 is the whole sign-off of the project's folder at commit b42e354, with
the cut fix of *T2* and the trunk rule of *T5*. It failed only the static
drop and the record of figures, which moved with the grid and the modes:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.4097 % (at most 2), 16.9 mV at g_bank[3].u_bank.g_macro[1].u_sram.u_macro (136.21, 122.784)

The own estimate had read 0.98% on this layout, so it misses what sign-off
sees at the macros. The M9 straps, which hold the supply pins and feed the
grid, stood every 10.8 um for each net. The VDD strap at x = 139.3 um ends at
the lower leg, because the upper leg's core stops at 140.4 um, so the last VDD
strap over the upper leg lay at 129.3 um, and bank 3's east macro (x = 132.0
to 140.4 um) drew its 3 mW across the narrower M8 straps. M9 carries no
signals, so its straps now stand every 5.4 um, VDD and VSS in turn, 1.1 um
apart (the kit asks 1.0 um of wide M9 shapes). Run T11 replaced the grid on
T10's layout and ran sign-off's drop check alone (``--only ir``):

.. list-table::
   :header-rows: 1

   * - run
     - M9 straps
     - VDD drop
     - VSS drop
   * - S4 (old grid)
     - 1.6 um every 10.8 um
     - 1.23%
     - 0.77%
   * - T10
     - 1.6 um every 10.8 um
     - 2.41%
     - 0.85%
   * - T11
     - 1.6 um every 5.4 um
     - 0.87%
     - 0.68%

Unchecked
---------

- The macros draw an assumed 3 mW each, so the drop at the macros is an
  estimate.
- The macro grids leave 88 M4-to-M5 vias out where a strap overlaps the
  last 34 nm of a macro's supply bars, and the grid stage warns of them.
  Those straps still reach M8 through their stacks.
- Current density is not judged.
