R4: release 1.2 rebuilt from a clean clone
==========================================

R4 rebuilt release 1.2 as a new user would. A clean clone of commit c44d9b3
(release 1.2's code, commit 7aff59f, with its records) was placed beside the
locked limits and built with a plain ``make signoff`` at the Makefile's
default thread counts. The run took 80 minutes and ended with make's exit 0:

.. code-block:: text

   SIGNOFF PASS downy_vqm: 29 passed
   SIGNOFF PASS downy_vqm-eco: 30 passed
   SIGNOFF PASS downy_vqm_1100: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   tests: 31 passed, 0 failed

The lock and record checks were among the passes. R4 ran without
``--record``, so each record check compared the run's figures with the rows
of S10 in ``runs/signoff.csv``; every figure of the three configurations
equals S10's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
     - release 1.2 (1,100 MHz grade)
   * - setup, every mode and corner
     - +127.49 ps
     - +127.55 ps
     - +42.90 ps (``d_depth_delta[0]`` to ``c_word[23]``, bank 1)
   * - hold, every mode and corner
     - +8.868 ps
     - +8.867 ps
     - +7.036 ps (FF)
   * - power on the workload (TT)
     - 139.03 mW
     - 139.04 mW
     - 170.92 mW
   * - synthesized cells
     - 56,653
     - 56,220 (the patched copy's own synthesis)
     - 59,415

Release 1.1's power breakdown in R4 equals S9's, and is the start of release
1.3 (*DOWNY-VQM design plan*, section "Release 1.3: gated macro clocks").

Unchecked
---------

- The layouts of R4 and S10 were compared by sign-off's recorded figures,
  not file by file.
- R4 did not rewrite ``runs/signoff.csv``, which stays S10's.
