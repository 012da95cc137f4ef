S7 and S8: release 1.0.1 from a clean checkout
==============================================

Both runs cloned the commit into an empty folder beside the project's, where
the locked limits are found, and ran ``make signoff SIGNOFF_FLAGS=--record``
at the Makefile's default thread counts (``THREADS`` 8, ``TOOL_THREADS`` 4;
every layout stage takes the 6 threads of the layout settings): synthesis,
every layout stage with the new ECO stage to GDS and the hand-off views, the
whole sign-off, then the project's own checks and their bad cases.

S7 (commit db3d29b) took 36 minutes, passed sign-off and every own check,
and made exit 0. Its final DEF equals R1's line for line, so the layout is
release 1.0's. But its log showed the ECO stage run three more times during
the own checks:

.. code-block:: text

   === own-checks
   eco: 32 s
   === check-abstract
   eco: 30 s

On a clean database the stage copies the routed database, and Tcl's
``file copy`` keeps the source's date, so make took the copy for older than
the stage's stamp and ran the stage again for every target after it.
Commit b7ee51b sets the copy's date to the time of the copy. S8 ran that
commit, the release.

S8 (commit b7ee51b) took 38 minutes and ended with make's exit 0:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS downy_vqm: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record
   tests: 12 passed, 0 failed

The ECO stage ran once, before finish, and changed nothing:

.. code-block:: text

   routed database: setup 114.5 ps at SS, hold 9.1 ps at SS and FF, 0 slew and 0 capacitance violations
   trunk shapes below M6 away from pins: 0 on 0 nets
   no trunk shape below M6 and no timing miss: the routed database is kept unchanged

.. list-table::
   :header-rows: 1

   * - figure
     - S6 and R1
     - S7
     - S8
   * - setup, hold at sign-off
     - +127.5, +8.9 ps
     - +127.5, +8.9 ps
     - +127.5, +8.9 ps
   * - static drop, VDD and VSS
     - 0.87%, 0.68%
     - 0.87%, 0.68%
     - 0.87%, 0.68%
   * - power on the workload
     - 139.03 mW
     - 139.03 mW
     - 139.03 mW
   * - synthesized cells, cell area
     - 56,653, 10,898 um2
     - 56,653, 10,898 um2
     - 56,653, 10,898 um2
   * - global-route overflow
     - 17 tracks in 16 gcells
     - 17 tracks in 16 gcells
     - 17 tracks in 16 gcells
   * - own checks
     - 11 passed
     - 12 passed
     - 12 passed

Sign-off's drop lines in S8:

.. code-block:: text

   drop/VDD 0.86786 % (at most 2), 6.07 mV at g_bank[0].u_bank.g_macro[0].u_sram.u_macro (5.26, 122.784)
   drop/VSS 0.68114 % (at most 2), 4.77 mV at g_bank[3].u_bank.g_macro[1].u_sram.u_macro (136.21, 122.4)

The abstract check on the new abstract:

.. code-block:: text

   ok    OVERLAP is the last layer of the OBS: M1 M2 M3 M4 M5 M6 M7 M8 OVERLAP
   ok    M4: pins reachable from their own edge, 0.072 um clear: 210 of 210
   ok    M4: open inside the L beyond the openings: 0.000 um2
   ok    M5: pins reachable from their own edge, 0.072 um clear: 71 of 71
   check_abstract: PASS (0 failures)

``runs/signoff.csv`` is recorded from S8, and its 17 figures equal those
that S6 recorded, so the file is unchanged. The record check was not
applicable in S8, since that run wrote the file.

Not checked
-----------

- DRC is sampled by sign-off (87 of 435 windows a run). Further seeds on
  the same layout are in *D1: DRC over more of the die*.
- Equivalence covers ``scan_en`` = 0 only, and 529 compare points rest on
  random cycles, as in every run since S3.
- The global-route overflow stays listed in ``signoff/pending``.
