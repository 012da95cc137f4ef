R5: release 1.3 rebuilt from a clean clone
==========================================

R5 rebuilt release 1.3 as a new user would. A clean clone of commit 11b3297
(release 1.3's code, commit c2e59a2, with its records) was placed beside the
locked limits and built with a plain ``make signoff`` at the Makefile's
default thread counts, with an empty home folder. The run took 143 minutes
and ended with make's exit 0:

.. code-block:: text

   SIGNOFF PASS downy_vqm: 29 passed
   SIGNOFF PASS downy_vqm-eco: 30 passed
   SIGNOFF PASS downy_vqm_1100: 29 passed
   SIGNOFF PASS downy_vqm_lp: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   tests: 53 passed, 0 failed

R5 was made outside this repository's sessions. It is recorded here from
its reported figures, and no log of it is kept with the project. The lock
and record checks were among the passes. R5 ran without ``--record``, so
each record check compared the run's figures with the rows of S11 in
``runs/signoff.csv``, and every figure of the four configurations equals
S11's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
     - release 1.2
     - release 1.3
   * - setup / hold, every mode and corner
     - +127.49 / +8.868 ps
     - +127.55 / +8.867 ps
     - +42.90 / +7.036 ps
     - +142.89 / +7.813 ps
   * - power on the workload (TT)
     - 139.03 mW
     - 139.04 mW
     - 170.92 mW
     - 70.989 mW
   * - cells after synthesis
     - 56,653
     - 56,220
     - 59,415
     - 56,826

Release 1.3's supply drop was 0.43%, as in S11's sign-off report (the drop
is not among the rows of ``runs/signoff.csv``).

Unchecked
---------

- The run's logs and build folder were not read here. Its figures are the
  ones it reported, set beside S11's rows.
- The layouts of R5 and S11 were compared by sign-off's recorded figures,
  not file by file.
- R5 did not rewrite ``runs/signoff.csv``, which stays S11's.
