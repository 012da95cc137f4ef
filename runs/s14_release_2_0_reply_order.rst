S14: release 2.0 with the reply order from a clean clone
=========================================================

Commit fb38d6b (release 2.0 with the mended status merge, and the locked
bench whose hazard run ends with the record-order check) was cloned afresh
beside the locked limits, with an empty build folder and an empty home
folder, and built by ``make signoff SIGNOFF_FLAGS=--record`` at the
Makefile's default thread counts. A first start stopped in the preflight
after 2 s, because this machine's Python had no pytest yet (``preflight:
missing Python module pytest``); CI's set-up installed it, and the second
start ran. CI ran beside it on other clones, at the lowest priority until
its last half hour.

Results
-------

::

   built release in 511 s
   built eco in 309 s
   built grade in 799 s
   built lp in 703 s
   sign-off of release in 2046 s: SIGNOFF OPEN downy_vqm (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   built spares in 683 s
   built pause in 342 s
   built rect in 1230 s
   sign-off of eco in 2234 s: SIGNOFF FAIL downy_vqm-eco (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
   sign-off of grade in 2159 s: SIGNOFF OPEN downy_vqm_1100 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   sign-off of lp in 2879 s: SIGNOFF OPEN downy_vqm_lp (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Releases 1.0.1, 1.2 and 1.3 are open on the four checks that the hazard
run's record-order check fails, as ``tb/pending`` lists them, and their
rows in ``runs/signoff.csv`` were written again unchanged. The ECO of
release 1.1 failed on the same four checks because the rows named
``downy_vqm`` and sign-off names that configuration ``downy_vqm-eco``;
commit caa5388 names it. With those rows its lock, design and bench end
with the bench open (``open: bench``), and so does release 1.4's; its
coverage, mutant and gate-level checks were not run again.

The sign-offs took 34 to 48 minutes each, against 15 to 18 in S13, with CI,
the own checks and run S14R beside them on 15 cores, so S14 was stopped
after 169 minutes, during release 1.3.1's sign-off. Releases 1.3.1 and 1.4
were built but not signed off here. Release 2.0 was signed off on S14's
build from a clone of commit caa5388 (run S14R), beside S14, at 8 threads
with ``--record``:

::

   SIGNOFF PASS downy_vqm_rect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   EXIT 0 after 3953 s

After S14R, on the same build from commit caa5388, release 1.3.1's whole
sign-off and the ECO's four open checks ran again (run S14R as well):

::

   downy_vqm_lp-spares exit 0 after 1751 s: SIGNOFF OPEN downy_vqm_lp-spares (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL downy_vqm-eco (not signed off): 0 passed; open: bench, coverage, mutants, gatesim; not run: lock, design, size, ...

Release 2.0's final DEF equals run RO2's byte for byte, and its figures are RS3's:
setup +62.9 ps at SS (bank 4's far word into C), hold +8.9 ps at FF (the
request manager's bitmap registers), drop 0.324% and 0.309%, 70.752 mW on
the workload, 56,330 cells after synthesis, 10,936 um2 of cells, 561,954
um of wire, skew 33.9 ps, mutants 30 of 30 and 19 of 20 (survivor 98,
``~fab_flush``). Its rows in ``runs/signoff.csv`` are new.

Own checks
----------

Before the stop, 90 own checks had ended, up to release 1.4's bench: 88
passed and two failed for the fault that releases 1.0.1 to 1.4 keep.

::

   === lp-collision FAILED in 5 s
   === pause-bench FAILED in 898 s

``lp-collision`` runs the hazard run on release 1.3's RTL and netlists and
``pause-bench`` release 1.4's bench, and both fail on the record order.
Release 2.0's own checks then ran on S14's build from commit caa5388:
all 28 of release 2.0's own checks passed in 574 s (``tests: 28 passed, 0
failed``): the floorplan, pin-order, order-bench, collision and order-proof
checks with their bad cases, DFM and implementation (SLVT 4.92%, hold
buffers 1.43%, skew 35.6 ps, port registers within 10.5 ps), scan shift,
the abstract, the pin order of the final layout, trunk coupling, the timing
models against release 1.4's (same pins and arcs at every corner), the
spares (farthest register 31.72 um), the four-state reset with the pause
bit and the macro clock tests, each with its bad cases.

CI
--

CI on commit caa5388 and an empty home folder (``.ci/run``) passed its 48
tests in 5,953 s beside S14, most of it at the lowest priority, so the time
is no measure of CI alone. A CI run on commit 7486749 was stopped at its
``eco-function`` failure, which the row names of caa5388 mend.

Not checked here
----------------

- Release 1.4's sign-off on this build, and the ECO's whole sign-off with
  the mended row names (its four open checks were run again and are open).
- Release 1.4's own checks after ``pause-bench`` (its mask layers, the
  equivalence of its routed netlist and its selftests), which S13 passed on
  the same layouts' scripts.
- The run's memory, and CI's time alone.
