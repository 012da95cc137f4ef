R2: release 1.0.1 rebuilt from a clean clone
============================================

R2 rebuilt release 1.0.1 as a new user would. A clean clone of commit
0e27528 (release 1.0.1's code, commit b7ee51b, with its records) was placed
beside the locked limits and built with a plain ``make signoff`` at the
Makefile's default thread counts. The run took 33 minutes and ended with
make's exit 0:

.. code-block:: text

   SIGNOFF PASS downy_vqm: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   eco: no trunk shape below M6 and no timing miss: the routed database is
     kept unchanged
   tests: 12 passed, 0 failed

The lock and record checks were among the passes. R2 ran without
``--record``, so its record check compared its figures with those that S8
wrote to ``runs/signoff.csv`` and found them within 2%. They are in fact
equal:

.. list-table::
   :header-rows: 1

   * - figure
     - S8
     - R2
   * - setup, every mode and corner
     - +127.49 ps
     - +127.49 ps
   * - hold, every mode and corner
     - +8.868 ps
     - +8.868 ps
   * - cells after synthesis
     - 56,653
     - 56,653
   * - power on the workload (TT)
     - 139.03 mW
     - 139.03 mW
   * - die area
     - 40,033 um2
     - 40,033 um2

R2 is the start of release 1.1. Its final database, rebuilt the same way by
``make``, is the one that the read-and-clear ECO copies and edits (*ECO1:
release 1.1, VOQ read and clear on release 1.0.1's layout*).

Unchecked
---------

- The layouts of R2 and S8 were compared by the figures above, not file by
  file.
- R2 did not rewrite ``runs/signoff.csv``, which stays S8's.
