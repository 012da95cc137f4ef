S11: releases 1.0.1, 1.1, 1.2 and 1.3 from a clean clone
========================================================

S11 is the release run of release 1.3, gated macro clocks. A clean clone of
commit c2e59a2 was placed beside the locked limits and built with ``make
signoff SIGNOFF_FLAGS=--record`` at the Makefile's default thread counts,
with CI running beside it for its first 24 minutes.
It built release 1.0.1, the ECO of release 1.1 on it, the grade's layout and
release 1.3's layout, signed off all four and ran every own check on all
four layouts, in 141 minutes with make's exit 0:

.. code-block:: text

   SIGNOFF PASS downy_vqm: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS downy_vqm-eco: 29 passed; not applicable: antenna, rebuilt,
     levels, faults, record
   SIGNOFF PASS downy_vqm_1100: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS downy_vqm_lp: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   tests: 53 passed, 0 failed

The record check is not applicable where ``--record`` writes the figures.
The run added release 1.3's rows to ``runs/signoff.csv`` and left the rows
of releases 1.0.1, 1.1 and 1.2 as S10 wrote them. The final DEFs of
releases 1.0.1, 1.1 and 1.2 are byte for byte S10's, and release 1.3's is
L2's, so every figure equals the one recorded before:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
     - release 1.2
     - release 1.3
   * - core clock
     - 1,111 ps
     - 1,111 ps
     - 909 ps
     - 1,111 ps
   * - power on the workload (TT)
     - 139.03 mW
     - 139.04 mW
     - 170.92 mW
     - 70.99 mW
   * - setup / hold, every mode and corner
     - +127.49 / +8.868 ps
     - +127.55 / +8.867 ps
     - +42.90 / +7.036 ps
     - +142.89 / +7.813 ps
   * - cells after synthesis
     - 56,653
     - 56,220
     - 59,415
     - 56,826
   * - cell area
     - 10,897.8 um2
     - 10,937.7 um2
     - 11,075.6 um2
     - 10,929.7 um2

An earlier clean clone, of commit bde784c, was stopped after its CI had
failed the proof of mutant 97 (the new macro model's ``realtime`` variables
are not read by the proof's reader). Commit c2e59a2 gives the proof the
macro as a port box, and S11 was started again from it.

Unchecked
---------

- The views of S11 were not compared file by file with those of L2.
