R1: release 1.0 rebuilt at the default thread counts
====================================================

R1 rebuilt release 1.0 the way a new user would. Commit 4abdfc2 (the
records of release 1.0, on top of code commit ffd3276) was cloned into an
empty folder beside the project's, where the locked limits are found, and
built with a plain ``make signoff``. Every thread count took its default,
where S6 had set all three on the command line:

.. list-table::
   :header-rows: 1

   * - variable
     - set in
     - runs
     - default (R1)
     - S6
   * - ``THREADS``
     - ``Makefile``
     - sign-off's jobs
     - 8
     - 10
   * - ``TOOL_THREADS``
     - ``tools/tools.mk``
     - synthesis, its timing run and equivalence
     - 4
     - 8
   * - ``BACKEND_THREADS``
     - ``flow/backend.mk``
     - clock tree, routing, finish and views
     - 4
     - 6

The run took 37 minutes (S6 took 28) and ended with make's exit 0:

.. code-block:: text

   SIGNOFF PASS downy_vqm: 29 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults
   drop/VDD 0.86786 % ... at g_bank[0].u_bank.g_macro[0].u_sram.u_macro
   drop/VSS 0.68114 %
   tests: 11 passed, 0 failed

The lock and record checks were among the 29 passes. S6 wrote
``runs/signoff.csv`` with ``SIGNOFF_FLAGS=--record``, so its own record
check had nothing to judge. R1 ran without the flag, and its record check
found the main figures within 2% of those S6 recorded.

.. list-table::
   :header-rows: 1

   * - figure
     - S6
     - R1
   * - setup, every mode and corner
     - +127.5 ps
     - +127.5 ps
   * - hold, every mode and corner
     - +8.9 ps
     - +8.9 ps
   * - static drop VDD / VSS
     - 0.87% / 0.68%
     - 0.87% / 0.68%
   * - power on the workload (TT)
     - 139.03 mW
     - 139.03 mW
   * - cells after synthesis
     - 56,653
     - 56,653
   * - ``core_clk`` skew at SS
     - 31.7 ps
     - 31.7 ps
   * - SLVT share, hold buffers
     - 4.80%, 1.52%
     - 4.80%, 1.52%
   * - global-route overflow after repair
     - 17 tracks in 16 gcells
     - 17 tracks in 16 gcells

Thread counts
-------------

Not every layout stage takes ``BACKEND_THREADS``. The stages before the
clock tree (floorplan, power grid, scan and placement) are started without a
thread count and source only the shared set-up (``flow/common.tcl``), which
sets the count to ``threads`` of the layout settings, 6. They ran at 6
threads in S5, S6 and R1 alike. From the clock tree on, ``flow/backend.mk``
hands ``BACKEND_THREADS`` to the tool and to the stage scripts
(``FLOW_THREADS``), and ``flow/backend.tcl`` sets it after the shared
set-up. So R1 built the clock tree, ran the route stage's global and
detailed routes, finished and wrote the views at 4 threads where S6 used 6.

R1 gave every figure of S6, so 4 back-end threads gave S6's layout, as far
as those figures show. The S6 record had taken 6 because trial T13 had used it,
and that record is corrected. S5 ran 8 back-end threads with the earlier
trunk rule and routed otherwise, but two things changed there, so S5 says
nothing about the thread count alone.

Unchecked
---------

- The two layouts were compared by the figures above. No file-by-file
  comparison of R1's DEF or GDS with S6's is recorded.
- Only 4 and 6 back-end threads were compared on this placement and rule.
- R1 did not rewrite ``runs/signoff.csv``, which stays S6's.
