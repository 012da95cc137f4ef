S3: whole sign-off of the routed layout at RTL freeze
=====================================================

Commit b602b3f, the frozen RTL of 30d1a90, ``make finish views`` then the
whole sign-off with ``--record`` (``runs/signoff.csv``). Between S2 and S3 the
macro straps were widened to 0.504 um and the M8 and M9 straps doubled, which
took the static drop from 3.96% to under 2% (a run of power and IR alone in
between, at 94a46bf, still read 3.48% on VDD with the wider macro straps
only). The reset sequence was rewritten as two bits after the four-state
simulation found it stuck at X from an unknown start.

S3 passed 27 checks and failed one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 13 pins over; worst
       u_request.g_bank[6].g_word[4].u_eligible_gate.u_icg/SE 0.3279 ns (at most 0.32)
     fail slew/shift/SS: the same 13 pins

These are clock-gate test enables on the ``scan_en`` tree, 8 ps over the
limit. The cause is a long tree branch into bank 6's bitmap words in the
request manager; one more design repair on the routed database (the ECO
stage) is the fix, and has not been run. Both rows stand in the pending list.

.. list-table::
   :header-rows: 1

   * - figure
     - S3
   * - setup slack, worst mode and corner
     - +51.6 ps
   * - hold slack, worst mode and corner
     - +8.4 ps
   * - synthesized cells
     - 56,295
   * - cell area
     - 10,854 um2
   * - power on the workload (TT)
     - 139.3 mW
   * - static drop
     - under 2% on VDD and VSS (passed)
   * - DRC (87 of 435 windows), LVS, routing
     - passed, router violations 0
   * - global-route overflow before detailed routing
     - 145 tracks
   * - die (L), bounding box
     - 282.96 x 141.48 um, 40,033 um2

The project's own checks on the same layout (``make own-checks scan-shift
four-state``): skew 31.0 ps for ``core_clk`` and 4.2 ps for ``fab_clk`` at
SS, port registers within 12.2 ps of their domain's mean, SLVT 2.9% of
cells, hold buffers 1.45% of cell area, utilization 53.1% of the L core, all
16 chains shifted at their lengths (1,001 to 1,002 core flops, 327 fabric),
and no control output unknown after any reset. The DFM check fails on one
rule: 6.1 um of the core clock's trunk wire runs on M2 to M5 at 20 places
on 12 nets away from any pin; padding, the reserved tracks and the signal
layers are clean.
