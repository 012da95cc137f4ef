R6: release 1.4 rebuilt from a clean clone
==========================================

R6 rebuilt release 1.4 as a new user would. A clean clone of commit 9d36327
(release 1.4's code, commit 2224e8d, with its records) was placed beside the
locked limits, with ``eco/bench.patch`` and ``pause/bench.patch`` locked as
the project has them, and built with a plain ``make signoff`` at the
Makefile's default thread counts, with an empty home folder. The run took
231 minutes. All six releases were signed off, but one own check failed and
make exited with 2:

.. code-block:: text

   SIGNOFF PASS downy_vqm: 29 passed
   tests: 92 passed, 1 failed

R6 was made on another machine, outside this repository's sessions. It is
recorded here from the figures reported in the project's open issue, and no
log of it is kept with the project. The lock and record checks were among
the passes. R6 ran without ``--record``, so each record check compared the
run's figures with the rows of S12 in ``runs/signoff.csv``, and every
figure of the six configurations equals S12's. Each configuration passed
one check more than in S12, the record check, which S12 could not apply
because it wrote the rows:

.. list-table::
   :header-rows: 1

   * - configuration
     - release
     - checks passed, R6
     - checks passed, S12
   * - ``downy_vqm``
     - 1.0.1
     - 29
     - 28
   * - ``downy_vqm-eco``
     - 1.1
     - 30
     - 29
   * - ``downy_vqm_1100``
     - 1.2
     - 29
     - 28
   * - ``downy_vqm_lp``
     - 1.3
     - 29
     - 28
   * - ``downy_vqm_lp-spares``
     - 1.3.1
     - 29
     - 28
   * - ``downy_vqm_lp-pause``
     - 1.4
     - 30
     - 29

That machine was slower than the one of S12. Each build took 261 to 497 s
(S12: 114 to 242 s) and each sign-off 2,071 to 2,383 s (S12: 1,287 to
1,467 s, 21.5 to 24.5 minutes), so the whole run took 231 minutes against
S12's 141.

The missing module
------------------

The failed own check was ``pause-model-test``, which runs release 1.4's
model tests under pytest. It failed after 67 minutes of the run with:

.. code-block:: text

   No module named pytest

That machine's Python had no pytest. The README lists pytest among what the
project needs, but ``make signoff`` looked for nothing before it started.
The own checks start only once every build is done, so the first sign of
the missing module came more than an hour in, and the run went on for
almost three hours more to its end. Once pytest was installed, ``make
pause-model-test`` in the same build folder passed (71 passed). The design
and its sign-off were not at fault.

Since R6, ``make signoff`` first runs ``make preflight``, which looks for
every command and Python module that the build, the sign-offs and the own
checks use and stops at once, naming each one that is missing. Its bad
case, a Python without pytest, is ``make preflight-selftest`` in CI. The
preflight has not yet been through a whole ``make signoff``.

Unchecked
---------

- The run's logs and build folder were not read here. Its figures are the
  ones reported in the issue, set beside S12's rows.
- The own checks' tally is the issue's. Which 92 checks passed, and the
  time of each, were not reported.
- The layouts of R6 and S12 were compared by sign-off's recorded figures,
  not file by file.
- R6 did not rewrite ``runs/signoff.csv``, which stays S12's.
