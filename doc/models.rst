DOWNY-VQM protocol models
=========================

Two parts of the block carry a protocol whose faults would not show up in
ordinary traffic: the credit messages between the core and fabric clocks, and
the bank pipeline that reads a VOQ word and writes it five cycles later. We
check both in Murphi at the smallest size at which requests collide, and we
keep a Python reference model of the accounting at transaction level. The
rules checked here are those of *DOWNY-VQM interface*. Where a model had to
decide something that the specification leaves open, the decision is listed
below with the rule we propose for it.

``make model`` builds and runs the Murphi models with rumur (Debian package
``rumur``). The generated C is compiled with ``-O2 -mcx16`` and every run has a
limit of 300 s. It is run outside CI. ``make model-test`` runs
the reference model's tests with pytest.

Credit model
------------

``model/murphi/credit.m`` holds the request manager's ``eligible`` and
``pending`` bits, the request and grant crossing FIFOs, the grants inside the
core (bank queues and pipeline stages, as slots that retire in any order), the
fabric scheduler, and both resets as multi-step sequences. Each
synchronized copy of a reset is a separate step, so every order in which the
two sides see each other's reset is explored.

A core reset goes through four steps: the pin falls, the fabric side sees it,
drops ``grant_ready`` and ``req_valid`` and flushes its halves, then the core
logic enters reset, and finally the core initializes and the fabric side sees
the end of initialization. A fabric reset puts the fabric side in reset. The
core side then sees it, clears ``pending``, flushes its halves and marks every
grant inside the core as stale. After the release the core side resumes
requests, and ``grant_ready`` rises once the fabric side has seen the flush.

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``VOQS``
     - 2
     - VOQs (a scalarset, so symmetric states are merged)
   * - ``FIFO_DEPTH``
     - 2
     - entries of each crossing FIFO
   * - ``CORE_SLOTS``
     - 2
     - grants inside the core at once
   * - ``FAB_RESETS``, ``CORE_RESETS``
     - 2, 2
     - resets of each kind in one run

The model checks that at most one request per VOQ is live (in the request
FIFO, held by the scheduler, in the grant FIFO, or a grant in the core that is
not stale), that ``pending`` is set exactly while such a request is live once
both sides are out of reset, that a live grant never meets a clear ``pending``
bit, and that no transfer on ``req_`` or ``grant_`` happens while the core
logic behind it is in reset. A grant that a state does not expect is an
error. The liveness property says that every ``pending`` bit can always clear
again, which is the no-deadlock rule: an eligible VOQ is requested again after
any reset.

What the credit model leaves out:

- Ops are reduced to their effect on ``eligible``, which changes at any time.
  Credits, balances and the request level are not modelled.
- The request FIFO and the fabric output register are one queue.
- A reset is never asserted again during its own initialization, and the
  minimum reset length is taken to let the other side see a reset before it
  is released.
- The scheduler sends exactly one grant for each request that it holds, and
  it drops the block's requests at either reset (see Decisions).

Pipeline model
--------------

``model/murphi/pipeline.m`` is one bank with two VOQs, cycle by cycle. It has
the enqueue, dequeue and grant queues, the stages A, R, D, C and W, the three
history registers, the SRAM with its read-during-write rule, the record
buffer, the raw-write hold and the sweep. Every clock edge is one rule, and
the arbiter may pick any queue head that is ready, which covers round robin.
Depth is a counter of 0 to 2, and every event moves it by one. Two profile
level sets are used: the first has an off level of 1 and an on level of 1,
the second an off level of 0. An idle VOQ at depth 1 therefore turns off only
when a sweep evaluates it.

We found these timing rules necessary to make the model agree with the
specification:

- The macro samples the read address at the edge that loads A and writes the
  W result at the next edge after W. An op at distance 5 reads in the same
  edge as the older op writes, and gets undefined data.
- Operand select in C takes the youngest match among C, W and the three
  history registers. The C register supplies depth and flags only. The younger
  op then takes its previous ``xoff`` in W from the first history register,
  which holds the older op's W result. The W register supplies its W result.
- An uncorrectable verdict replaces the word in C, so the C register already
  holds the reset word with ``ecc_uncorrectable`` set.
- A dequeue head may join the enqueue head of its VOQ in one op only when no
  other entry of that VOQ stays in the enqueue queue.
- A raw write issues alone and carries the VOQ's live ``xoff`` bit.

The model keeps a reference word for each VOQ, updated in issue order, and an
expected flow state updated in W. In W it checks that the written depth and
sticky flags equal the reference, that ``xoff`` equals the reference
hysteresis, that a flow record is sent exactly when the reference state
changes, and that the ECC verdict used matches the stored codeword. It also
checks that no tainted data (built on a word that failed ECC) is written as a
clean codeword, that no dequeue meets a depth of 0 before its enqueue, and
that the record buffer never overflows. Once all work has drained, each word
must equal the reference, every grant must have been applied, and every clean
word must be settled under the current levels. The liveness property says that
every event and access can drain.

The full model ran past five minutes (over 98 million states when it was
stopped), so it is split into three runs by its constants:

.. list-table::
   :header-rows: 1

   * - run
     - enqueues
     - grants
     - raw writes
     - profile writes
     - ``stat_ready`` stalls
   * - ``pipeline_events``
     - 3
     - 1
     - 0
     - 0
     - yes
   * - ``pipeline_ecc``
     - 2
     - 1
     - 1
     - 0
     - no
   * - ``pipeline_sweep``
     - 2
     - 0
     - 0
     - 1
     - no

Every run has queues of two entries and a record buffer of six. What the
pipeline model leaves out:

- Balances, credits and the request level. The balance uses the same operand
  path as the depth.
- Profile selection. Every word uses profile 0.
- Configuration reads, VOQ writes and the reply path. Configuration replies
  do not take record buffer entries.
- The VOQ read and clear of release 1.1, and with it the masks on the C and
  W sources that keep a cleared flag from coming back (*DOWNY-VQM design
  plan*, section "Read and clear"). The pipeline model was not run again
  for release 1.1. The ECO's bench covers those forwards instead.
- The I and X stages, and the per-cycle port rate. Events enter the queues at
  any time.
- The sweep's slot in 16 under load. Sweep ops take idle slots only.
- Any mix of the three runs. Raw writes and status stalls never meet in one
  run, and neither do raw writes and profile writes.

Run times
---------

These figures come from one ``make model`` run on the development machine,
with two threads for the specified models. The whole target took 8 min 20 s,
including the variants below.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
   * - ``credit``
     - 10,198
     - 56,856
     - 1 s
   * - ``credit_wide`` (3 VOQs, 3 entries, 3 slots, 3 resets of each kind)
     - 483,812
     - 3,851,384
     - 18 s
   * - ``pipeline_events``
     - 2,017,794
     - 5,865,688
     - 110 s
   * - ``pipeline_ecc``
     - 3,639,954
     - 7,164,594
     - 117 s
   * - ``pipeline_sweep``
     - 54,519
     - 81,831
     - 2 s

No run of the specified protocol found an error.

Counterexamples and bench tests
-------------------------------

Each earlier or literal reading of the design is kept as a ``VARIANT`` value
in the model, and ``make model`` checks that each one still fails. A variant
runs on one thread, so the search order and its first counterexample are the
same on every run. The counterexamples below are the ones found during
modelling. A data fault can first show up as any of the data checks
(reference word, laundering, ECC verdict, dequeue order), so those runs accept
any of them. Every counterexample becomes a testbench test.

.. list-table::
   :header-rows: 1

   * - run
     - reading
     - counterexample
     - bench test
   * - ``credit_epoch``
     - grants carry a one-bit fabric-reset epoch
     - A grant for ``v`` leaves the FIFO after the fabric reset falls but
       before the core sees it. A second fabric reset returns the epoch to
       its old value, so the grant is taken as current. It meets a clear
       ``pending`` bit, and had ``v`` been requested again after the second
       release, it would have cleared that request's bit.
     - Hold a grant for ``v`` in its bank queue (``stat_ready`` low), apply
       two fabric resets, let ``v`` be requested again, then release the
       grant. ``pending`` stays set and the bench's count of outstanding
       requests for ``v`` never exceeds one.
   * - ``credit_set_wins``
     - the request's set beats the fabric reset's clear of ``pending``
     - A request issued in the cycle in which the core sees the fabric reset
       is flushed with the FIFO while ``pending`` stays set, so the VOQ is
       never requested again.
     - Assert ``fab_rst_n`` at every fabric-cycle phase around a request of
       an eligible VOQ, and expect that VOQ on ``req_`` after the release.
   * - ``credit_read_at_reset``
     - a grant read from the FIFO in the cycle of the reset view enters the
       core unmarked
     - The grant is not stale and clears the ``pending`` bit of the request
       issued after the release.
     - Assert ``fab_rst_n`` in each core cycle of a grant's passage from the
       FIFO to its bank queue, and count outstanding requests.
   * - ``credit_no_handshake``
     - the core enters reset without the fabric side's acknowledgement
     - ``grant_ready`` is still high while the core logic is in reset, and a
       grant is accepted.
     - Assert ``core_rst_n`` with grants offered in every cycle, and check
       that no grant transfer happens from the cycle in which the core logic
       enters reset until initialization ends.
   * - ``credit_scheduler_keeps``
     - the scheduler keeps its requests across a core reset alone
     - After the core reset, ``pending`` is clear while the scheduler still
       holds the old request. The VOQ is requested again, so two requests are
       outstanding.
     - After a core reset alone, the bench's scheduler drops its requests,
       and the bench checks one outstanding request per VOQ.
   * - ``pipeline_pre_w``
     - forwarding from C and W supplies the register's ``xoff`` from before W
     - An enqueue turns ``v`` off. A dequeue one cycle behind it leaves the
       depth between the levels, sees ``xoff`` as 0, and keeps the flow on,
       so egress never hears that it is off.
     - With an off level of 10,000 and an on level of 4,000, and ``v`` at
       9,000 and on, send an enqueue of 1,500 and a dequeue of 2,000 at
       distances 1 to 6. Expect exactly one off record and ``xoff`` set.
   * - ``pipeline_judge_forwarded``
     - ECC is judged on the op's own SRAM data even when an operand is
       forwarded
     - Two enqueues of ``v`` five cycles apart: the second reads in the edge
       in which the first writes, gets undefined data, raises a false error
       and replaces the word, so a later dequeue finds a depth of 0. With a
       planted double error, an enqueue behind the replacing op raises a
       second error and loses its event in the same way.
     - Send pairs of enqueues of ``v`` at distances 1 to 6, each followed by
       a dequeue, and expect no error record. Then plant a double error by
       raw write and send a grant and an enqueue of ``v`` at distances 1 to
       6. Expect one error record and a depth equal to the enqueued length.
   * - ``pipeline_replace_in_w``
     - an uncorrectable word is replaced in W, not in C
     - The C register holds sums built on the corrupt data. The next op
       forwards them and writes them back as a clean codeword.
     - Plant a double error, then send a dequeue and an enqueue of ``v`` one
       cycle apart. Expect ``ecc_uncorrectable`` set and the depth of the
       enqueue alone.
   * - ``pipeline_hold_4``
     - the raw-write hold is four cycles
     - The next op is at distance 5 and forwards the planted codeword's data
       from the third history register without decoding it, so the
       corrected flag is lost (or a double error is laundered).
     - Raw-write a single-bit error and enqueue ``v`` at once. Expect the op
       no earlier than six cycles after the raw write and
       ``ecc_corrected`` set.
   * - ``pipeline_no_reservation``
     - a bank issues while its record buffer has one free entry
     - With ``stat_ready`` low, two ops in flight both change the flow
       state, and the second record finds the buffer full.
     - Hold ``stat_ready`` low while back-to-back ops toggle flow state in
       one bank, then release it. Every record arrives.
   * - ``pipeline_no_dequeue_mask``
     - a dequeue head does not wait for its VOQ in the enqueue queue
     - A dequeue of ``v`` is applied while the enqueue of ``v`` still waits
       behind another enqueue, and the depth underflows.
     - With ``stat_ready`` low, enqueue ``w`` then ``v`` to one bank and
       dequeue ``v`` at once. Expect no ``depth_underflow``.
   * - ``pipeline_error_drops_grant``
     - an uncorrectable error discards the grant's clear of ``pending``
       with the rest of the op
     - The grant is lost and ``pending`` stays set.
     - Plant a double error on a VOQ with a pending request and send its
       grant. Expect the VOQ to be requested again.
   * - ``pipeline_no_sweep``
     - a profile write changes the levels without a sweep
     - An idle VOQ at depth 1 stays on under an off level of 0.
     - Lower an off level below the depth of an idle VOQ. Expect its off
       record before the profile write's reply.

Decisions the specification must carry
--------------------------------------

The models rest on these rules. The first four are not yet stated in
*DOWNY-VQM interface*.

- The fabric scheduler drops every outstanding request of the block when
  either of the block's resets is asserted, and sends at most one grant for
  each request. A core reset alone cannot make it do so, so the integration
  must tie the scheduler's state for this block to both resets.
- In the cycle in which the core side sees a fabric reset, the clear of
  ``pending`` wins over a request issued in that cycle, and a grant read out
  of the crossing FIFO in that cycle is marked stale.
- Every grant read out of the crossing FIFO before the core side sees the
  fabric reset counts as inside the core, including the crossbar registers.
- A raw write is issued alone and never merges with other queue heads. A raw
  write whose ``xoff`` bit differs from the VOQ's flow state leaves egress
  out of step until the next change, because it sends no record.
- Operand select forwards from C, W and three history registers, and the
  ``xoff`` of the op one cycle ahead reaches the younger op in W.
- An uncorrectable word is replaced before it leaves C, and its grant still
  clears ``pending``.

Reference model
---------------

``model/vqm_model.py`` applies one op per call to 2,048 stored codewords. It
has the word layout, the (64,57) code, the clamps and sticky flags, merged
ops, hysteresis, eligibility, ``pending`` and requests, configuration
accesses with their replies, and both resets. Request issue order is free in
the specification, so the model issues the lowest VOQ first. Stale grants are
applied with ``stale=True``, since the model has no notion of time.

``model/test_vqm_model.py`` covers the worked example of the specification,
every single-bit error position on 16 data words, every double error on 4 of
them, the clamps at both ends, configuration accesses, uncorrectable errors
and the reset rules. Two hand mutations of the model (a decoder that does not
flip the data bit, and a stale grant that clears ``pending``) make 17 tests
and 1 test fail.

The release's model rejects opcode 5. The ECO's model patch adds the read
and clear to the copy under ``build/eco/src``, with tests of its reply,
the cleared word, each sticky flag set by its own cause, single and double
errors on its operand and the flow change it can send (``make
eco-model-test``, 60 tests, 17 of which fail on the release's model).

``model/make_cases.py`` writes ``tests/cases/ecc_vectors.txt``: for eight
data words, the clean codeword, five single errors (bits 0, 56, 57, 63 and one
other) and two double errors, with the expected data and verdict.
