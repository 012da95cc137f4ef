B1: the bench's reset fault
===========================

B1 mended the fault of release 1.1's bench in its ``reset_core`` run (issue
24, item 1) and ran the bench's two core reset runs, ``reset_core`` and
``reset_both``, over many seeds before and after the mend, on release 1.1's
RTL (the release's RTL with ``eco/rtl.patch``) and release 1.3's (that with
``lp/rtl.patch``). The mend is commit fc438ed, and the sweeps and the bad
case are commit be8b0a4.

Cause
-----

The bench's fabric scheduler answers each accepted request with one grant,
kept in ``answers`` and ``owed`` until it is due, and then held in
``grant_cur`` until the port takes it. When the core logic enters reset, the
bench's ``enter_core_reset`` reset the reference model and deleted
``answers`` and ``owed``, but left a grant that the scheduler already held
for one of those requests. The block's ``grant_ready`` is low through the
reset, so that grant waited at the port and was taken after it. The model
applied it to the VOQ's reset word as a grant from after the reset. When the
block then requested that VOQ again (an enqueue that had waited at the port
across the reset made it eligible), the model found no eligibility since that
grant and failed the run. The first failure line is always:

.. code-block:: text

   request for VOQ 0x446, which was never eligible since its last grant; VOQ 0x446 bank 6: 1 enqueue-port
   items, 0 dequeues, 1 grants unsettled; possible words: [depth 0 balance 0 profile 0 xoff 0 flags 00000]

(Verilator, seed 2, where the held grant of 52 credits for VOQ 0x446 was
taken at fabric cycle 13634, after the reset.) The block did what
*DOWNY-VQM interface*, section "Resets", asks: after a core reset it
requests again every VOQ that is eligible. The section asks the scheduler to
drop every outstanding request when either reset is asserted and to send at
most one grant for each request. The bench's scheduler broke both.

Mend
----

One hunk more in ``eco/bench.patch``, in ``enter_core_reset``, beside the
lines that drop ``answers`` and ``owed``:

.. code-block:: systemverilog

   // The scheduler drops its requests, and a grant it holds for one of them.
   if (grant_have && grant_cur.answer) grant_have = 0;

Only the scheduler's own answers are dropped. A directed grant of the test
(``put_grant``) is not an answer to a request and still reaches the port
after the reset, as the reset runs expect. The fabric reset's handling is
unchanged: a held answer there is still marked ``held_over`` and the model
allows one extra request for it, which the ``reset_fab`` run relies on. The
other hunks of the patch are unchanged but for their new line numbers, and
``make eco-patches`` and ``make eco-patches-selftest`` passed.

What was run
------------

``make -j2 bench-reset-seeds`` (``tests/reset/bench_reset.mk``) builds the
bench from the locked sources patched by ``BENCH_RESET_PATCH`` (default
``eco/bench.patch``) in a copy of its own, with release 1.1's and release
1.3's RTL in Verilator, and runs ``reset_core`` and ``reset_both``:

- in Verilator on seeds 1 to 150, each with ``+seed=N +verilator+rand+reset+2
  +verilator+seed+N``, as the runs of ``design.json`` are seeded, four runs
  at a time;
- in the four-state simulator (``sim_run``, from X, simulator seed 1) on
  bench seeds 1 to 15 (``+seed=N``), one at a time.

Each run is judged as the bench judges it: exit 0, the last line of its own
``BENCH PASS`` and no ``BENCH FAIL``. The target prints one tally line per
RTL, run and simulator, writes them to ``build/bench_reset/tally.txt``, and
fails if any seed failed. Seed 11 is the seed ``reset_core`` is locked with,
and seed 13 that of ``reset_both``.

Before is the unmended patch, ``eco/bench.patch`` of commit 11b3297 (equal
to that of fd0757f, the commit the mend follows), swept with the same seeds
by::

   git show 11b3297:eco/bench.patch > build/bench_reset_before/bench.patch
   make -j2 bench-reset-seeds BENCH_RESET_DIR=build/bench_reset_before \
     BENCH_RESET_PATCH=build/bench_reset_before/bench.patch

After is commit be8b0a4 with ``make -j2 bench-reset-seeds``. Each sweep took
about 7 minutes 15 seconds, of which the two Verilator builds (two threads
each, side by side) took about 3 minutes and the 1,260 runs 275 s.

Results
-------

Seeds that pass, of 150 in Verilator and of 15 in the four-state simulator:

.. list-table::
   :header-rows: 1

   * - RTL
     - run
     - simulator
     - before (11b3297's patch)
     - after (be8b0a4)
   * - release 1.1
     - ``reset_core``
     - Verilator
     - 117 (33 fail)
     - 150
   * - release 1.1
     - ``reset_core``
     - four-state
     - 9 (1, 4, 5, 8, 9, 11 fail)
     - 15
   * - release 1.1
     - ``reset_both``
     - Verilator
     - 150
     - 150
   * - release 1.1
     - ``reset_both``
     - four-state
     - 13 (1, 15 fail)
     - 13 (1, 15 fail)
   * - release 1.3
     - ``reset_core``
     - Verilator
     - 117 (33 fail)
     - 150
   * - release 1.3
     - ``reset_core``
     - four-state
     - 9 (1, 4, 5, 8, 9, 11 fail)
     - 15
   * - release 1.3
     - ``reset_both``
     - Verilator
     - 150
     - 150
   * - release 1.3
     - ``reset_both``
     - four-state
     - 15
     - 15

The 33 Verilator seeds that failed before are the same on both RTLs: 2, 9,
17, 18, 27, 34, 38, 47, 50, 55, 57, 64, 65, 67, 73, 77, 78, 83, 85, 90, 97,
98, 104, 106, 116, 117, 120, 133, 136, 139, 144, 145 and 148. Every one of
them, and every four-state ``reset_core`` failure, failed first on a request
"which was never eligible since its last grant". After the mend every
``reset_core`` run passes, and so does every ``reset_both`` run but two.

Because of those two, ``make bench-reset-seeds`` still fails after the mend.

``reset_both`` in four states, seeds 1 and 15, on release 1.1's RTL
---------------------------------------------------------------------

These two runs fail in the same way before and after the mend, and on
release 1.1's RTL only. This is not the grant fault:

.. code-block:: text

   seed 1:  BENCH FAIL: 79129.364 ns, core cycle 71160: enqueue port did not take its queued beats
   seed 15: BENCH FAIL: 88072.068 ns, core cycle 79202: enqueue port did not take its queued beats

In both (traced after the mend), ``enq_ready`` is unknown (x) from the middle of a round's traffic
(seed 1 from core cycle 11165, seed 15 from 19196) until the next core reset
clears it, 60,000 cycles later, when the bench's guard in ``wait_ports_enq``
gives up. A probe bound beside the bench (seed 15; not committed) traced it
back: bank 6's ``rec_valid`` was unknown at W in core cycle 19191, which made
the bank's record ``credits`` unknown, then ``issue_allowed``, the
enqueue-queue pop, the crossbar's enqueue credit for bank 6 and
``enq_ready``. ``rec_valid`` is set from ``c_ecc_double`` or
``xoff_changed`` at C, so an op's word was unknown there. That points to the
macro model's unknown read of a same-word collision reaching an op on
release 1.1's free macro clocks. Release 1.3 passes both seeds. This was not
followed further. It needs its own issue: either release 1.1 lets a collided
read reach an op's word, or the model marks unknown a read that release 1.1
does not use. Verilator keeps two states and so cannot show it.

Bad case
--------

``make bench-reset-selftest`` (in CI, 3 s after the ECO copy is built) runs the
shipped bench's ``reset_core`` on its locked seed 11 in the four-state
simulator twice:

- on release 1.1's RTL, which must pass (it failed before the mend, so this
  also guards the mend);
- on a copy made by ``tests/reset/keep_slot.py``, in which a bank's request
  slot that holds a VOQ when a core reset comes keeps it and requests that VOQ
  after the reset, although the reset rewrote its word and cleared its
  eligible bit. An unknown slot is still reset, so the copy comes out of the
  first reset clean in four states. The run must end with the bench's own
  ``BENCH FAIL``, with exit 0, and its first failure must be a request
  "which was never eligible since its last grant".

The copy fails as wanted, at the first round's core reset (the ports rise
again at core cycle 1294):

.. code-block:: text

   bench-reset-selftest: release 1.1's RTL passes reset_core
   bench-reset-selftest: copy that keeps its slot across a core reset caught: BENCH FAIL: 1441.708 ns,
   core cycle 1297: request for VOQ 0x5a4, which was never eligible since its last grant; VOQ 0x5a4
   bank 0: 0 enqueue-port items, 0 dequeues, 0 grants unsettled; possible words: [depth 0 balance 0
   profile 0 xoff 0 flags 00000]

Outside the target, the copy failed on the same check in all 15 four-state
seeds (first failure at core cycle 1297 to 1300, on VOQ 0x5a4 or 0x06d), and
the unmended bench caught it too on seed 11. The mend therefore costs the
bench nothing here: a request after a core reset for a VOQ that is not
eligible is still refused.

A copy that keeps ``pending`` across a core reset (the core reset taken off
the pending bits' wipe in ``vqm_request``) was tried first and passed all 15
four-state seeds. The fabric hold that a core reset raises also asserts
``fab_flush``, which wipes the pending bits by itself, so that copy behaves
like the RTL and is no bad case.

Sign-off and other checks
-------------------------

With the mended patch, commit be8b0a4:

- ``signoff run signoff/downy_vqm_eco.toml --only lock,design,bench -j 4 --out
  build/signoff/eco_function_h18``: lock (2 of 2), design (14 of 14) and
  bench (16 of 16) passed, 53 s; figures 1, 1, 1 and latency 9.
- ``signoff run signoff/downy_vqm_lp.toml --only lock,design,bench -j 4 --out
  build/signoff/lp_function_h18``: lock (3 of 3), design (14 of 14) and bench
  (16 of 16) passed, 58 s, same figures. The lock took ``eco/bench.patch``
  without complaint.
- ``make eco-bench-release-rtl``: every run with read-and-clear cases still
  fails first on a read and clear against release 1.0.1's RTL, ``reset_core``
  and ``reset_both`` included.

Not run: the whole sign-off (no layouts here), coverage and mutants,
``make test`` as a whole, and any gate-level run.
