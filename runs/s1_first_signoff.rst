S1 and S2: the first whole sign-offs
====================================

S1 ran the whole sign-off on the first routed layout (flow of commit
d7946e6, RTL of a3f9f27, with the bench of cd62683). S2 ran it again after
the fixes that S1 called for (commit af05daf).

S1 passed 23 checks and failed five:

.. code-block:: text

   FAIL  gatesim      12 of 24   BENCH FAIL: 190.708 ns, core cycle 172:
                                 scan_out is 42d5 in functional operation
   ERROR power, ir               the workload fails on the final netlist (same)
   FAIL  drc          3 of 4     rule/M6.W.2: 161 of 'Max. vertical width of
                                 M6 : 640nm' at (69.08, 80.68) ...
   FAIL  electrical   12 of 13   33 ports meet logic with no buffer or pad

The bench required ``scan_out`` low in functional operation, which holds for
the RTL's tie but not once the chains are stitched; the specification now
leaves ``scan_out`` unread in functional operation. The M6 markers came from
the M5 to M8 via stacks of the grid, which left 1.6 um tall pads on M6 under
the 1.6 um M8 straps; M8 now carries 0.576 um straps at a 7.776 um pitch.
Every port is now buffered at placement.

S2 passed 27 checks and failed one:

.. code-block:: text

   FAIL  ir   drop/VDD: 3.9626 % (at most 2), 27.7 mV at
              g_bank[3].u_bank.g_macro[1].u_sram.u_macro (136.21, 122.784)
              drop/VSS: 3.1134 % (at most 2), 21.8 mV at
              g_bank[7].u_bank.g_macro[1].u_sram.u_macro (277.69, 51.12)

The worst drop sits at macros, which draw 3 mW each through the stacks where
their 0.12 um M5 straps cross M8. The narrower M8 straps of S2 left those
stacks few cuts, so the macro straps are now 0.504 um (the widest that keeps
the M6 and M7 pads under 640 nm); see S3.

.. list-table::
   :header-rows: 1

   * - figure (S2)
     - value
   * - setup slack, worst mode and corner
     - +89.3 ps
   * - hold slack, worst mode and corner
     - +8.1 ps
   * - synthesized cells
     - 56,053
   * - cell area
     - 10,831 um2
   * - power on the workload (TT)
     - 139.6 mW
   * - die, bounding box
     - 40,033 um2
   * - wire length
     - 570,000 um

Sign-off's gate-level simulations, power, coverage, mutants, equivalence,
crossings, clocks, electrical rules, routing and LVS passed in S2. DRC ran on
87 of the die's 435 windows, as the command does on a die of this size.
