S12: releases 1.0.1 to 1.4 from a clean clone
==============================================

S12 is the release run of releases 1.3.1 and 1.4. A clean clone of commit
2224e8d was placed beside the locked limits and built with ``make signoff
SIGNOFF_FLAGS=--record`` at the Makefile's default thread counts, with an
empty home folder. It built release 1.0.1, the ECO of release 1.1 on it,
the grade's layout, release 1.3's layout, release 1.3.1's layout with its
spare cells and the metal-only change of release 1.4 on it, signed off all
six, each as soon as its build was done, and ran every own check on all six
layouts, in 8,469 s (141 minutes) with make's exit 0:

.. code-block:: text

   sign-off of release in 1302 s: SIGNOFF PASS downy_vqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks ended in 1583 s: tests: 93 passed, 0 failed
   sign-off of eco in 1287 s: SIGNOFF PASS downy_vqm-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   sign-off of grade in 1328 s: SIGNOFF PASS downy_vqm_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   sign-off of lp in 1424 s: SIGNOFF PASS downy_vqm_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   sign-off of spares in 1367 s: SIGNOFF PASS downy_vqm_lp-spares: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   sign-off of pause in 1467 s: SIGNOFF PASS downy_vqm_lp-pause: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The six builds took 211, 114, 238, 242, 234 and 114 s one after the other,
so the last was done 19 minutes in, while the first sign-off ran. The six
sign-offs then ran one at a time, 21.5 to 24.5 minutes each, and take 136
of the 141 minutes; the 93 own checks ran beside the second sign-off. One
sign-off reached 24 GB (run PM1), so two at a time would not fit the
machine's 48 GB.

The record check is not applicable where ``--record`` writes the figures.
The run added the rows of releases 1.3.1 and 1.4 to ``runs/signoff.csv``
and wrote every other row as it stood. The final DEFs of releases 1.0.1,
1.1, 1.2 and 1.3 are byte for byte S11's, and those of releases 1.3.1 and
1.4 equal the project's build of runs SP1 and PM1:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0.1
     - 1.1
     - 1.2
     - 1.3
     - 1.3.1
     - 1.4
   * - power on the workload (TT), mW
     - 139.03
     - 139.04
     - 170.92
     - 70.99
     - 70.54
     - 70.54
   * - setup, ps
     - +127.49
     - +127.55
     - +42.90
     - +142.89
     - +83.27
     - +83.27
   * - hold, ps
     - +8.868
     - +8.867
     - +7.036
     - +7.813
     - +9.351
     - +9.351
   * - cells after synthesis
     - 56,653
     - 56,220
     - 59,415
     - 56,826
     - 56,826
     - 56,453
   * - mutants caught, all / control
     - 30 / 19
     - 30 / 19
     - 30 / 19
     - 30 / 19
     - 30 / 19
     - 30 / 19

Every release's survivor is the ``~fab_flush`` term of ``req_valid`` stuck
at 1 (mutant 97, and 98 in release 1.4's RTL). Release 1.4's frozen check
found no change in ports, pins, pin order, outline, base layers, clock
tree, V0 and the layers from V5 up, with no cell added and 26 nets
rerouted. Its mapping gave the same 13 spares and 26 nets as PM1.

Every release's bench was the mended one of run B1, and release 1.4's the
release's own with the pause run's cases in its config run. The macro
model had its own time unit for the first time in a release run.

Unchecked
---------

- The views of S12 were not compared file by file with those of SP1 and
  PM1; ``make spares-view-changes`` and ``pause-view-changes`` compared
  them with release 1.3's and release 1.3.1's.
- ``make bench-reset-seeds``, ``pause-equivalence-final`` and
  ``pause-proof-fab-flush`` are not part of ``make signoff`` and were not
  run here (runs B1 and PM1).
