PA2: release 1.4's bench, the request pause
===========================================

PA2 ran release 1.4's reference model and testbench for the first time. Both
are patches applied after release 1.1's: ``pause/model.patch`` on the Python
model and its tests, and ``pause/bench.patch`` on the locked bench, which
stays as it is in the repository. The bench answers opcode 6 with reply kind
1 and data 0, still rejects opcode 7 and profile level 3, and has a run of
its own, ``+test=pause``. The run used commit 9e9dc17 with release 1.4's
RTL of bdc3562, on three threads. Releases 1.1 and 1.3 were run at 394e576,
whose sources for them are the same.

.. list-table::
   :header-rows: 1

   * - check
     - release and bench
     - result
     - wall time
   * - sign-off's lock, design and bench (``signoff/downy_vqm_lp-pause.toml``)
     - 1.4 with release 1.4's bench
     - pass, 16 of 16 bench items
     - 65 s
   * - the same (``signoff/downy_vqm_eco.toml``)
     - 1.1 with release 1.1's bench
     - pass, 16 of 16
     - 59 s
   * - the same (``signoff/downy_vqm_lp.toml``)
     - 1.3 with release 1.1's bench
     - pass, 16 of 16
     - 59 s
   * - ``make pause-model-test``
     - release 1.4's model
     - 71 passed
     - 5 s
   * - ``make pause-bench``
     - 1.4, the twelve runs and the pause run
     - 13 of 13 pass
     - 159 s, of which 19 s runs
   * - ``make pause-bench-selftest``
     - seven faulty copies of 1.4
     - all seven refused
     - 290 s
   * - release 1.4's bench on release 1.3's RTL, built by hand
     - 1.3
     - config and pause runs fail on opcode 6, as they must
     - 

Each sign-off run gave the same figures: one enqueue and one dequeue per
core cycle, one grant per fabric cycle and a status latency of 9 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1's bench
     - release 1.4's bench
   * - config on release 1.3
     - pass
     - fails: ``request pause (op 6) at 0x260: reply kind 3, expected 1``
   * - config on release 1.4
     - fails on opcode 6 (run PA1)
     - pass
   * - pause on release 1.4
     - no such run
     - pass

The pause run
-------------

The bench takes edge 0 as the core edge before the one at which its monitor
first samples the pause reply on ``stat_``, because the monitor reads the
values that the previous edge loaded. From then until a resume starts, a
request on ``req_`` must be for a VOQ that had no request seen and was
eligible or still had events unsettled at edge 0, each such VOQ may come
once, and at most nine may come in all, counting those seen between edge 0
and the monitor's edge. Once ``req_ready`` has been high for 40 fabric
cycles during the pause the crossing must have drained, and no request may
come at all. After a fabric reset during a pause nothing may come. After the
resume every VOQ that is eligible with no request outstanding must be
requested, which the drain at the end of each case checks.

The run has seven cases, and ``+pause_case=NAME`` runs one of them alone:

- gate: a fresh VOQ is enqueued so that, without contention, its request
  would be written into the crossing at edge 0, 1 or 2 of the pause reply
  (the beat's own distance to edge 0 is measured first), and it must wait
  for the resume;
- traffic: the pause beat under one enqueue and one dequeue per core cycle
  and a grant in every fabric cycle, with a VOQ made eligible during the
  pause and the VOQs granted during it requested again after the resume;
- full: ``req_ready`` held low until the crossing, ``req_`` and the output
  register are full, then raised during the pause;
- back: pause and resume as two beats in a row and the other way round, a
  pause written while paused, and opcode 7, profile level 3 and a VOQ read
  held behind a pause beat and sent during it;
- core, twice: a core reset during a pause, once with the reply sent and
  once with it held on ``stat_``, after which requests must flow without a
  resume;
- fabric: a fabric reset during a pause.

.. code-block:: text

   pause timing: pause reply's edge 0 at 4 core edges after its handshake
   pause under traffic: 3 requests on req_ after edge 0, 28 VOQs could be in the crossing and 8 could not, 725 grants during the pause, 30 of their VOQs requested after the resume
   pause with a full crossing: 9 requests on req_ after edge 0
   pause: 6236 enqueues, 6266 dequeues, 6713 grants, 277 configuration beats, 0 records, 3963 requests

With a full crossing exactly nine requests came out, and the bench holds it
to nine there.

Faulty copies
-------------

``pause/bench_mutant.py`` copies release 1.4's RTL with one fault, and
``make pause-bench-selftest`` passes only if the named run fails with a clean
exit and prints the expected failure:

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - run
     - failure
   * - rejected
     - opcode 6 rejected as in release 1.3
     - config
     - ``request pause (op 6) at 0x260: reply kind 3, expected 1``
   * - ready_only
     - only ``req_ready`` gated
     - pause, traffic
     - ``request for VOQ 0x06d on req_ during a pause; it could not be in the crossing at edge 0``
   * - valid_only
     - only ``wr_valid`` gated
     - pause, full
     - ``VOQ 0x228 is eligible and not pending, but no request was issued``
   * - no_gate
     - neither gated
     - pause, full
     - ``request for VOQ 0x22c is request 10 on req_ after the pause reply's edge 0, at most 9``
   * - no_core_reset
     - the bit kept through a core reset
     - pause, core
     - ``VOQ 0x228 is eligible and not pending, but no request was issued``
   * - fabric_clears
     - the bit masked from a fabric reset until the next pause
     - pause, fabric
     - ``request for VOQ 0x5a6 on req_ during a pause, after the crossing had drained``
   * - late
     - the bit written one edge later, at edge 0
     - pause, gate
     - ``request for VOQ 0x4f6 on req_ during a pause; it could not be in the crossing at edge 0``

Each case alone passes on release 1.4's RTL. The copies are compiled
without optimization, which took a build from about 140 s to 36 s.

What was not checked
--------------------

- Sign-off does not run the pause run, since its bench takes at most twelve
  runs and all twelve are taken. Sign-off's coverage and mutant checks do not
  see it either, and it is not in CI.
- The VOQs allowed out of the crossing after edge 0 are a superset: any VOQ
  with no request seen that was eligible or had events unsettled. A request
  written after edge 0 for such a VOQ is caught only by the count of nine,
  by the drain, or by the gate case, which checks the edge only without
  contention, at edges 0 to 2, each bank once.
- The 40 fabric cycles allowed for the drain are the bench's own figure.
- The bench does not see the pick or the output register, so the one VOQ
  held in front of the crossing is checked only by its request after the
  resume.
- Requests are allowed again from the start of a resume, and the bench does
  not check that they enter the crossing by the resume reply's edge 0, only
  that each comes before the next drain ends.
- The bench clears its pause state at the fall of ``core_rst_n``. A core
  reset before the pause reply is loaded is not aimed at.
- In the fabric case the grant-only VOQs stop their grants some 400 cycles
  before the reset, because the scoreboard cannot bound the orders of many
  grants that a reset makes optional.
- The pause run has one seed (21).
- The Python model is at transaction level: it has no crossing, so it says
  nothing about edge 0 or the nine.
