S10: releases 1.0.1, 1.1 and 1.2 from a clean clone
===================================================

S10 is the release run of release 1.2, the 1,100 MHz grade. A clean clone
of commit 7aff59f was placed beside the locked limits and built with
``make signoff SIGNOFF_FLAGS=--record`` at the Makefile's default thread
counts. It built release 1.0.1, the ECO of release 1.1 on it and the grade's
own layout, signed off all three and ran every own check on all three
layouts, in 91 minutes with make's exit 0:

.. code-block:: text

   SIGNOFF PASS downy_vqm: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS downy_vqm-eco: 29 passed; not applicable: antenna, rebuilt,
     levels, faults, record
   SIGNOFF PASS downy_vqm_1100: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   tests: 31 passed, 0 failed

The record check is not applicable where ``--record`` writes the figures.
The run added the grade's 17 rows to ``runs/signoff.csv`` and left the
rows of releases 1.0.1 and 1.1 as S9 wrote them. The final DEFs of release
1.0.1 and of the ECO are those of S9, and the grade's is that of G5, line
for line apart from the header, so every figure of the three equals the
one recorded before:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
     - release 1.2
   * - core clock
     - 1,111 ps
     - 1,111 ps
     - 909 ps
   * - setup / hold, every mode and corner
     - +127.49 / +8.868 ps
     - +127.55 / +8.867 ps
     - +42.90 / +7.036 ps
   * - power on the workload (TT)
     - 139.03 mW
     - 139.04 mW
     - 170.92 mW
   * - cells after synthesis
     - 56,653
     - 56,220
     - 59,415
   * - cell area
     - 10,897.8 um2
     - 10,937.7 um2
     - 11,075.6 um2

An earlier clean clone, of the tree of commit 9fc3b57 (before the grade's
equivalence target moved to the tool settings), ran the same way in 90
minutes and gave the same three verdicts, 31 own checks passed and the same
17 rows.

Unchecked
---------

- DRC ran on 87 of the die's 435 windows in each sign-off, as sign-off
  draws them.
- The grade's global route ends 31 tracks over (``signoff/pending``).
