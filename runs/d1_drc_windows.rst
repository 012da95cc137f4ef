D1: DRC over more of the die
============================

Sign-off's DRC cuts the die into 435 windows (29 columns by 15 rows of the
bounding box, 9.76 by 9.43 um each) and runs the kit's deck on 87 of them, a
draw that favours the windows with more wires. Each ``--seed`` draws
another 87. On the release layout (run R1's, which S7 and S8 repeat) we ran
``signoff run signoff/downy_vqm.toml --only drc --seed N -j 3``, each seed
with its own ``--out``, two or three at a time beside the other work, about
21 minutes a seed.

``scripts/drc_windows.py`` reads each run's window cuts and markers. A cut
holds every shape near its window whole, so the window is placed by the
layer with the smallest extent in the cut, whose centre falls in it.

Result
------

37 seeds ran (seeds 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 41, 61, 62, 63, 64, 65, 81, 82, 83, 84, 85), each on 87 windows, and every one
passed: no judged marker in any window. Together they drew 275 of the 435
windows, 275 of the 337 that touch the L (82%).

.. code-block:: text

   .#..##.###..##...............
   .##.###.##.###...............
   .##.######.###...............
   ###############..............
   ###############..............
   ###############..............
   .##..######.#.#..............
   ######.##.######..###.#######
   ####.#.##.#.#####..##..##.##.
   ##################.##.###.##.
   ############.#.###.##.###.##.
   ########.################.###
   ###.#########################
   #...###..####################
   ..#..###.####.#.#######.#####

Each ``#`` is a window drawn at least once, with row 15 (the north edge) at
the top and column 1 (the west edge) at the left.

The 98 windows wholly inside the notch hold no shape of the block, and
the draw never picks them. Of the 62 windows in the L that were not
drawn, 26 lie at least half under the SRAM macros, which are black
boxes with few wires of the block over them, 8 lie 10% to 50% under
them, and 28 lie under less than 10% (the map shows where). The draw favours windows with more
wires, so further seeds add fewer and fewer new windows (226 after 7
seeds, 271 after 29, 275 after 37). We stopped there, at about
21 minutes a seed, to land the release within the session.

Markers
-------

Sign-off judged no marker in any run (``drc_violations`` 0 in every
``report.json``), so nothing was left to fix.

The files hold 2,373,719 markers, 223,781 of them different, all in the
rules that stock blocks break too, which sign-off counts as
``drc_stock_markers`` and does not judge:

.. list-table::
   :header-rows: 1

   * - rule
     - different markers
   * - ``GATE.ACTIVE.S.4``
     - 1
   * - ``LIG.LISD.S.7``
     - 4,020
   * - ``LIG.S.4-5``
     - 15,270
   * - ``M1.S.2``
     - 15,527
   * - ``M4.S.3``
     - 161
   * - ``M4.S.4``
     - 79
   * - ``M4.S.5``
     - 4,096
   * - ``M5.S.5``
     - 822
   * - ``M8.S.8``
     - 5
   * - ``V0.S.1``
     - 1,532
   * - ``V2.M3.AUX.2``
     - 32,777
   * - ``V4.M5.AUX.2``
     - 99,462
   * - ``V5.M6.AUX.2``
     - 26,433
   * - ``V7.M8.AUX.2``
     - 23,596

Not checked
-----------

- 62 windows that touch the L were never drawn, 26 of them mostly
  under the macros.
- A window is placed by the layer of least extent in its cut. In 70
  of the 3,219 cuts that layer was wider than a window, and the
  centre can then put the window one column off.
- The SRAMs are black boxes, taken as their LEF pins, in every window.
- The seeds ran on the GDS of release 1.0's layout, written by the
  build of commit 4abdfc2. The final DEF of S7 equals that build's line
  for line, and S8 ran the same flow on the same inputs, but the GDS files
  were not compared shape by shape.
