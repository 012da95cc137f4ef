R3: release 1.1 rebuilt from a clean clone
==========================================

R3 rebuilt release 1.1 as a new user would. A clean clone of commit 2eb61e2
(release 1.1's code, commit de60483, with its records) was placed beside the
locked limits and built with a plain ``make signoff`` at the Makefile's
default thread counts. The run took 61 minutes and ended with make's exit 0:

.. code-block:: text

   SIGNOFF PASS downy_vqm: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   SIGNOFF PASS downy_vqm-eco: 30 passed; not applicable: antenna, rebuilt,
     levels, faults
   tests: 21 passed, 0 failed

The lock and record checks were among the passes. The ECO script reported
369 cells added and 615 nets routed again, with no start cell moved, as in
S9. Sign-off's frozen check passed all six of its items and the ECO's goals
passed all eight (373 cells added, none moved, 647 nets routed again).

R3 ran without ``--record``, so its record check compared its figures with
those of S9 in ``runs/signoff.csv``. They are equal:

.. list-table::
   :header-rows: 1

   * - figure
     - S9, release 1.0.1
     - R3, release 1.0.1
     - S9, release 1.1
     - R3, release 1.1
   * - setup, every mode and corner
     - +127.49 ps
     - +127.49 ps
     - +127.55 ps
     - +127.55 ps
   * - hold, every mode and corner
     - +8.868 ps
     - +8.868 ps
     - +8.867 ps
     - +8.867 ps
   * - static drop, worst rail
     - 0.868%
     - 0.868%
     - 0.868%
     - 0.868%
   * - power on the workload (TT)
     - 139.03 mW
     - 139.03 mW
     - 139.04 mW
     - 139.04 mW

R3 is the start of release 1.2, the 1,100 MHz grade, which is laid out from
release 1.1's sources (*G1 to G3: the 1,100 MHz grade*).

Unchecked
---------

- The layouts of R3 and S9 were compared by the figures above, not file by
  file.
- R3 did not rewrite ``runs/signoff.csv``, which stays S9's.
