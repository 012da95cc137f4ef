P3: unit regions, margin in synthesis, two-level arbitration
============================================================

Commit d7946e6, ``make groute``. This run meets the placement target of the
first milestone.

Between P2 and P3 the flow and the RTL changed together, each for a cause
that P2 showed:

- Global placement runs under regions drawn from the data flow (each bank
  between its macros, the hub in the west half of the lower leg, the status
  merge at the east edge), and the scan stitch order uses the same regions.
  The flag ``-skip_io`` had turned timing-driven placement off, so it is gone,
  and a setup repair with ideal clocks follows placement.
- Synthesis aims at 90% of the period, at high effort, with SLVT offered.
- The status merge and the request manager arbitrate in two registered
  levels, each hub unit has a local reset register, and the bank's C stage
  adds on three operands in parallel.
- The macros stand on the M4 track grid.

.. list-table::
   :header-rows: 1

   * - figure
     - P2
     - P3
   * - WNS (ps)
     - -427.3
     - +69.6
   * - TNS (ps)
     - -27,274
     - 0
   * - failing endpoints
     - 227
     - 0
   * - global-route overflow (tracks)
     - 153
     - 125
   * - nets across the hub to group L cut
     - 1,003
     - 914 (49% of 1,861 derated tracks)
   * - cells after synthesis
     - 58,625
     - 56,069 (15,354 registers)
   * - cell area with taps (um2)
     - 10,431
     - 10,351
   * - SLVT share of placed cells
     - 1.4%
     - 6.0%

The worst path is now the bank's one-cycle forwarding loop, from
``g_bank[4].u_bank.w_code[0]`` to ``c_word[22]``, with 69.6 ps to spare.
Utilization of the L core is 51.0% (floorplan check).

What is unchecked: hold (clocks are ideal), every corner but SS, and
routing. 914 nets cross the cut against the plan's count of about 377; the
difference has not been broken down, although half the derated tracks stay
free. The overflow of 125 tracks lies in the channels of bank group L and
must reach zero before detailed routing.
