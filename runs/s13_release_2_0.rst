S13: releases 1.0.1 to 2.0 from a clean clone
==============================================

Commit a83a2c4 (release 2.0 and everything before it) was cloned afresh
beside the locked limits, with an empty build folder and an empty home
folder, and built and signed off by
``make signoff SIGNOFF_FLAGS=--record`` at the Makefile's default thread
counts: layouts on 6 threads, sign-offs on 12 (``SIGNOFF_THREADS``), one
at a time. The preflight found every command and module first. CI ran
beside it from the 2nd minute to the 31st, at the lowest priority
(``nice -n 19``), on another clone.

Results
-------

::

   sign-off of release in 953 s: SIGNOFF PASS downy_vqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   sign-off of eco in 1039 s: SIGNOFF PASS downy_vqm-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   sign-off of grade in 999 s: SIGNOFF PASS downy_vqm_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   sign-off of lp in 952 s: SIGNOFF PASS downy_vqm_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks ended in 3237 s: tests: 124 passed, 0 failed
   sign-off of spares in 1067 s: SIGNOFF PASS downy_vqm_lp-spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   sign-off of pause in 970 s: SIGNOFF PASS downy_vqm_lp-pause: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   sign-off of rect in 897 s: SIGNOFF PASS downy_vqm_rect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   EXIT 0 after 7141 s

Every configuration passed, and the record wrote its figures. The rows of
releases 1.0.1 to 1.4 in ``runs/signoff.csv`` did not move, so the macro
model mended in run X1 changed no sign-off figure. Release 2.0's rows are
new. The final DEFs of releases 1.0.1, 1.1, 1.2 and 1.3 equal S11's byte
for byte, and those of releases 1.3.1 and 1.4 equal the layouts that S12's
scripts build; release 2.0's equals RC8's.

Release 2.0, from sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold, every mode and corner
     - +128.65 / +8.265 ps
   * - static drop, VDD / VSS
     - 0.323% (bank 6's west macro) / 0.308% (bank 5's west macro)
   * - power on the workload (TT, 3 mW a macro)
     - 71.004 mW
   * - cells after synthesis, cell area, wire
     - 56,453, 11,012 um2, 574,442 um
   * - die, core
     - 30,317.1 um2, 29,523.9 um2
   * - throughput, status latency
     - 1, 1, 1 and 9 cycles

Its worst paths:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup, SS, func
     - +128.7 ps
     - ``g_bank[5].u_bank.d_depth_delta[0]`` to ``c_word[13]``
   * - setup, FF, func
     - +320.0 ps
     - ``g_bank[3].u_bank.d_far_word[50]`` to ``scan_out[10]``
   * - hold, SS
     - +22.8 ps
     - ``g_bank[0].u_bank.c_word[1]`` to ``d_far_word[7]``
   * - hold, FF, both modes
     - +8.3 ps
     - ``u_request.g_bank[5].g_word[0].eligible_word_q[0]`` to
       ``u_request.g_bank[4].ahead_mask_q[4]``

The bank pipeline's read into C limits setup, and the request manager's
short paths between neighbouring banks' bitmap registers, left at the hold
repair's margin, limit hold at FF. The paths that the rectangle stretches
keep far more (run RC8's budget paths).

Run time
--------

.. list-table::
   :header-rows: 1

   * - part
     - S12 (six, sign-offs at 8 threads)
     - S13 (seven, sign-offs at 12 threads)
   * - builds, one after another
     - 114 to 242 s each, done by minute 19
     - 116 to 513 s each, done by minute 32
   * - sign-offs, one at a time
     - 1,287 to 1,467 s each
     - 897 to 1,067 s each
   * - own checks, beside the sign-offs
     - 93 checks
     - 124 checks in 3,237 s
   * - whole run
     - 8,469 s (141 min)
     - 7,141 s (119 min)

The sign-offs set the time: seven of them, one after another, take 6,877 s
of the 7,141. The builds ran longer than in S12 because the sign-offs
beside them now take 12 threads and the CI run took more. Release 2.0's
build is the longest (513 s), a fresh synthesis and the clock tree's
search over 48 nets for each of 16 macros. On the machine of run R6, where
six sign-offs took 2,071 to 2,383 s each at 8 threads, seven would take
about four hours at 8 threads; the 12 threads now used shorten each where
cores are free.

Not checked here
----------------

- The run's memory was not sampled; RS2 stayed under 28 GB at 14 threads.
- CI's time beside this run (46 tests in 1,837 s at the lowest priority) is
  no measure of CI alone. Alone, on a clone of 0ab5048 (S13's commit with
  the records that follow it) and an empty home folder, ``.ci/run`` passed
  its 46 tests in 1,051 s (17.5 minutes) after this run.
