W1: power in three windows of the workload run
==============================================

W1 measured the power of release 1.1's and release 1.3's final layouts at
TT with ``make peak-power`` at commit a7b4674. The inputs were copies of
each release's final netlist, database and SPEF:

.. list-table::
   :header-rows: 1

   * - release
     - netlist (sha256)
     - database
     - SPEF
   * - 1.1
     - d16ef8eaa10b
     - 489396e8561a
     - 682b057dc1c8
   * - 1.3
     - c031d0c0e9a9
     - 25709c0b559c
     - a794d2259a68

The simulator ran the bench's workload test (``+test=workload
+period_ns=1.111``) on each final netlist with the kit's cell models, in
four states from X and without specify blocks, and wrote a VCD of every
net and cell pin under ``downy_vqm_tb.dut``. Both runs ended with ``BENCH
PASS``. The monitor bound into the bench marks a cycle as full when every
bank enables a read on one macro and a write on one macro, and as
initialization when all 16 write enables are high with no read. It printed
the same runs for both netlists:

.. code-block:: text

   POWER FULL RUN 201828 252
   POWER FULL RUN 500956 252
   POWER FULL RUN 800084 252
   POWER FULL RUN 3184212 389
   POWER PERIOD 1112
   POWER WINDOW run 0 11738828 10556
   POWER WINDOW full 3183934 3616502 389
   POWER WINDOW init 42534 184870 128

The three 252-cycle runs are the profile sweeps of the test's set-up,
before any traffic. The 389-cycle run starts right after the profile write
of the workload, whose enqueues and dequeues run every cycle from 3,178.7
ns for 3,097 cycles, so it is the sweep under full traffic. Each window
begins a quarter period ahead of its first rising edge and holds exactly
its own cycles. The bench's 1.111 ns becomes a 1.112 ns period at its 1 ps
precision.

``power/vcd_window.py`` cut the two short windows out of the dump, and the
timer read each window's dump with ``read_vcd``, the TT Liberty of every Vt
with the macro's, the SPEF and ``constraints/func.sdc``. Every pin of both
layouts was annotated from the dump in every window (282,800 pins of
release 1.1 and 282,320 of release 1.3), all 32 macro clock pins and all
15,386 register clock pins among them. The figures by window and part are
in *DOWNY-VQM integration notes*, section "Release 1.3, gated macro clocks".

Calibration
-----------

The whole run of release 1.1 against sign-off's workload figure of the same
release (run R4), in mW:

.. list-table::
   :header-rows: 1

   * - part
     - sign-off (R4)
     - W1
   * - macros (Liberty)
     - 79.50
     - 79.58
   * - macro estimate
     - 48.00
     - 48.00
   * - clock tree
     - 5.65
     - 5.73
   * - registers
     - 4.34
     - 4.34
   * - logic
     - 1.52
     - 1.57
   * - total
     - 139.04
     - 139.22

W1 is 0.18 mW (0.13%) above sign-off. Its method was not compared with
sign-off's, so the cause is not known. The simulations differ (W1's starts
in four states from X), and so may the windows.

The windows were also read a second way, by the timer's own window option
on the whole dump. Release 1.3's heaviest window gave 64.678 mW before the
estimate that way against 64.678 mW from the cut dump, and its
initialization 51.168 mW both ways.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - release 1.1
     - release 1.3
   * - simulation and VCD (2 threads, 1.0 GB dump)
     - 88 s
     - 107 s
   * - cutting the two short windows
     - about 60 s
     - about 60 s
   * - power of three windows (2 threads)
     - 152 s
     - 134 s

Unchecked
---------

- The search covered the workload test only. Other tests of the bench
  were not searched for a heavier window.
- Each figure is the mean over its window. Power of a single cycle, and
  glitches (the simulation has no delays), are not covered.
- The whole run includes the netlist's start from X before the reset.
- Only TT was measured.
- The inputs were compared with no build of this commit, only by checksum.
- Sign-off's own figure for release 1.3 was not available to compare.
