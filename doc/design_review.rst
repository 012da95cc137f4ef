Design review
=============

The plan was reviewed by reviewers who had no part in it and were given only
the requirements and the plan. Each row below is a case that they reported,
with the fix that *DOWNY-VQM design plan* and *DOWNY-VQM interface* now
carry, or the reason for none. Cases 1 to 11 come from the first review and
cases 12 to 17 from a second review of the revised plan. Case 18 comes from
a review of a change made after RTL freeze, which merges the replies of
each bank group on their own (commit 38bb52a: the status merge and the
placement rule for its merge cells), by one reviewer who had no part in the
change. Its four
findings are rows 18a to 18d. The reviewer also proved the new status merge
equivalent to the old one at 8, 4 and 6 banks.

Cases 19a to 19g come from a review of the release 1.1 change (opcode 5,
VOQ read and clear, commit 1c0086e) by one reviewer who had no part in the
change. They were worked cycle by cycle on the patched RTL and run in a
directed simulation of one bank and of the whole block. Their bench cases
are in the ECO's bench patch, in the runs named below. Before the fix of
case 19a, the patched bench failed in its hazard and backpressure runs on
the patched RTL (every failure an op one slot behind a read and clear),
and with the fix all twelve runs pass (``make eco-bench``).

Every bench run named below passes on the RTL of commit cd62683 (sign-off's
bench check, all twelve runs), and both Murphi models pass with every
variant of the plan's earlier readings failing as it should (*Protocol
models*). Sign-off's bench, coverage and mutant checks passed on the RTL of case 18
in run S6. The flow
runs are recorded in *Runs*: the first placed run's congestion and cut
figures in P1 to P3, and the outline and notch in the floorplan check of
each. The DFM check covers both clock trunks. On the signed-off layout of
run S4 it finds no trunk wire of either clock below M6, and neither in run
S6, where the trunk's distribution nets have double spacing again.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Two ops on one VOQ one cycle apart. The second forwards the first's
       C register, whose ``xoff`` is older than the first's W. With depth
       11,500 and the flow on, +1,500 then -9,000: the first op sends off,
       the second still sees on at 4,000 and sends nothing, and the VOQ
       stays off. Bursts also send duplicate offs.
     - serious
     - Every forwarding source holds the word as written after W. The
       ``xoff`` bit is a second one-cycle loop, from W into the next op's
       hysteresis.
     - Murphi pipeline model. Bench run hazard (opposite events on one VOQ
       at distances 1 to 6 across both levels).
   * - 2
     - A double-bit error on a VOQ, then a younger op on it at distance 1.
       The younger op forwards sums built on the corrupt data and writes a
       clean codeword, so the error turns into silent miscounting. A read
       that meets the older op's write in the same cycle gets undefined data
       and raises a false error.
     - serious
     - ECC is judged only when the SRAM data is the operand used. A
       double-bit error writes the reset word with ``ecc_uncorrectable``,
       younger ops forward that, one error record is sent, and a grant in
       the op still clears ``pending``.
     - Murphi pipeline model. Bench run ecc (single and double errors
       planted by raw write, then events at distances 1 to 6).
   * - 3
     - A raw write plants an error, then an enqueue to the same VOQ follows
       at distance 1. The enqueue forwards the raw data undecoded, so the
       planted error is either laundered or overwritten.
     - serious
     - After a raw write its bank starts no op for five cycles.
     - Bench run ecc (raw write followed by events at distances 1 to 6).
   * - 4
     - A profile write raises the request level while an idle VOQ holds
       9,000 bytes with a balance of 1,000. Only an op on that VOQ writes
       ``eligible``, so no request is ever sent. The on and off levels have
       the same fault.
     - serious
     - A profile write sweeps every word of every bank with ops that carry
       no event, and its reply waits for the sweep. Every op evaluates its
       word against the current levels.
     - Bench run sweep (profile changes on idle VOQs, expecting the
       requests and flow changes).
   * - 5
     - With ``stat_ready`` low, an enqueue waits in bank 3's enqueue queue
       behind another VOQ's enqueue while the dequeue of the same packet
       reaches the dequeue queue. Round robin applies the dequeue first,
       depth underflows, and 1,500 phantom bytes leave the VOQ stuck.
     - serious
     - A dequeue waits for the enqueues of its VOQ that were queued before
       it (refined in case 12).
     - Bench runs backpressure and deq_chase (``stat_ready`` held low with a
       dequeue chasing its own enqueue).
   * - 6
     - A fabric reset alone while a grant for a VOQ has already left the
       grant FIFO. ``pending`` is cleared and the VOQ is requested again,
       then the old grant clears ``pending`` and a third request goes out,
       leaving two outstanding.
     - medium
     - A grant inside the core at a fabric reset does not clear
       ``pending``. The one-bit epoch first used for this was replaced by a
       stale bit (case 16).
     - Murphi credit model with both resets. Bench run reset_fab (grants
       queued in the banks, outstanding requests counted per VOQ).
   * - 7
     - The cut across the lower leg between the hub and bank group L carried
       576 profile wires, per-bank queue traffic, 64-bit status records and
       replies, 1,160 to 1,420 wires against about 1,100 derated tracks,
       since group L's macros leave only M6 over their band.
     - serious
     - Each profile copy is written from the configuration bus and selects
       locally, events are broadcast to the bank queues, and status records
       are narrow with one shared reply path. About 380 wires cross (395
       with the replies of case 18a).
     - Congestion map and overflow of the first placed run, with its
       layout picture. Crossing nets by bus from the route guides: 883 in
       run S4, 585 in trial T2.
   * - 8
     - A rectangular die with the notch as an internal keep-out gives a
       282.96 x 141.48 um DEF, GDS and LEF, and the header buffer in the
       notch then overlaps the block by 10,008 um\ :sup:`2` at the top
       level.
     - serious
     - The die is the six-vertex L where the tools take it, and the
       abstract shows the L as the footprint with nothing in the notch.
     - CI floorplan check of the outline and notch, and a read-back of the
       hand-off LEF.
   * - 9
     - The ``stat_`` budget of 1,111 - 600 - 33 = 478 ps was said to be
       shorter than a 390 ps insertion delay plus the clock-to-output.
     - rejected
     - Port budgets count from the mean clock arrival at the registers, so
       insertion delay cancels. The plan now says so and holds port
       registers within 30 ps of their domain's mean.
     - Sign-off's clock and port budget checks at the first full run.
   * - 10
     - The clock-layer rule named only the core clock, so the fabric
       clock's trunk could use M4 and M5 and fail the DFM check.
     - low
     - The rule covers the trunks of both clocks.
     - DFM check over both clock trunks, and its run on a bad input.
   * - 11
     - The kit's model of the macro is single-port with other pins, and ORs
       a write into the old word.
     - note
     - We use our own model with the Liberty's pins and write mask, which
       returns unknown data on a read during a write to the same address.
     - Every bench run, on the RTL and the netlists, with that model.
   * - 12
     - Steady enqueues to one VOQ keep an entry of it in the enqueue queue,
       so its dequeue never goes, and the dequeue queue behind it blocks
       every other dequeue of the bank.
     - serious
     - Each dequeue takes a mask of the enqueues of its VOQ that were in the
       enqueue queue, or written in the same cycle, when it was written. It
       waits only for those and may merge with the last of them.
     - Bench run deq_chase.
   * - 13
     - An accepted enqueue waits in the crossbar because its bank queue is
       full. Its dequeue reaches the dequeue queue, finds no enqueue of its
       VOQ in the mask, and is applied first.
     - serious
     - ``enq_ready`` is high only while every bank's enqueue queue has room,
       so an accepted enqueue is always in its bank queue one cycle after
       its handshake.
     - Bench run deq_chase.
   * - 14
     - An uncorrectable error replaces a word whose flow was off. The reset
       word has ``xoff`` clear, so the block takes the VOQ as on while
       egress still holds it off, and no enqueue ever arrives to change it.
       A configuration word write could change ``xoff`` in the same way
       without a record.
     - serious
     - The error record's on/off field is the new state and egress applies
       it. A configuration word write keeps the live ``xoff`` bit, so any
       change goes through the hysteresis and sends its record.
     - Bench runs ecc and config.
   * - 15
     - A profile write's sweep only uses idle slots, so in a bank that is
       never idle it never ends, and its reply and every enqueue behind the
       next configuration beat wait indefinitely.
     - serious
     - The sweep takes one slot in 16 when the bank has had no idle slot.
       The longest sweep is 256 x 16 = 4,096 cycles per bank.
     - Bench run sweep.
   * - 16
     - The one-bit epoch on grants repeats after two fabric resets, so a
       grant from two resets back clears ``pending`` as if it were current.
     - medium
     - Every grant entry and pipeline stage has a stale bit, set at every
       fabric reset, and a stale grant does not clear ``pending``.
     - Bench run reset_fab. Murphi credit model.
   * - 17
     - The grant port accepts a grant after the core logic behind it has
       entered reset, against the rule that no port accepts a transfer
       while its logic is in reset.
     - serious
     - A core reset goes to the fabric side first, ``grant_ready`` falls,
       and the core logic enters reset only after the fabric side has
       acknowledged it.
     - Bench run reset_core.
   * - 18a
     - The plan's cut count assumes that group U's replies are merged into
       the shared reply path inside the upper leg. The change merges them
       into a reply of their own, 57 data bits and a valid, which crosses
       the cut beside the configuration reply, so the plan's table no longer
       counts what crosses.
     - medium
     - The plan's routing cut table splits the replies into the
       configuration reply (about 38 wires) and group U's merged reply (58),
       gives the measured counts of S4 and T2, and states the assumption
       again: group U's replies are merged in the upper leg into one 57-bit
       reply, which meets the configuration reply only at the status merge.
     - Crossing nets by bus from the route guides of trial T2: 40 for the
       configuration reply, 60 for group U's merged reply, 585 in all.
   * - 18b
     - The rule that places the request manager's bitmap write decode in the
       hub takes only logic whose every load is a bitmap register or clock
       gate. Decode that the request manager shares with other registers
       (``last_onehot_q``, ``last_clear_q``) stays east of the cut, so
       bitmap traffic stays at about 98 nets against the planned 48.
     - medium
     - None. A broader cone over every ``u_request.g_bank`` register was
       tried and raised the remaining global-route overflow from 27 to 46
       tracks, in group L's south band. The excess is listed as open in the
       plan.
     - Trials T2 (98 bitmap nets) and T8 (the broader cone).
   * - 18c
     - The placement rule for the reply merge cells was changing while the
       review was under way, so the rule reviewed was not settled.
     - medium
     - The rule is frozen: a merge cell of one bank stays with its bank, one
       of several banks of group U joins the last of them, and any other
       joins the status merge.
     - Trials T3, T9 and run S6 with the frozen rule.
   * - 18d
     - At an odd bank count the group merge dropped the last bank's reply.
     - minor
     - The design supports only even bank counts (8 built, 4 also taken).
       ``vqm_status`` now stops elaboration with an error unless
       ``NUM_BANKS`` is even.
     - Equivalence of the old and new status merge at 8, 4 and 6 banks.
       No run at an odd count is recorded.
   * - 19a
     - A read and clear on a VOQ, then any op on the same VOQ one slot behind
       it (a dequeue, a grant or an enqueue). The younger op forwards the
       C register, which still holds the flags as they stood, because the
       clear is applied only to the W word. With depth 100 and flags 52 to
       54 set, a read and clear beat and a dequeue of 1 one cycle later at
       the port: the reply is right (flags set, depth 100), but the dequeue
       writes depth 99 with flags 52 to 54 set again, and a later VOQ read
       shows them. At two to six slots behind the flags stay clear.
     - serious
     - Clear the flags of the C forward as well. The C operand
       (``source_word[0]``) must drop bits 56:52 when the op in C is a
       read and clear without an uncorrectable error (``c_cfg``, not
       ``c_cfg_raw``, ``cfg_op`` 5 and not ``c_ecc_double``). Done in the
       RTL patch (``c_clear``), with no new register.
     - Bench runs hazard (enqueues at every pair of distances 1 to 6
       before and after a read and clear) and backpressure.
   * - 19b
     - Ops on the VOQ two to six slots behind the read and clear (W, H1,
       H2 and the macro) and one to six slots ahead of it (C, W, H1, H2
       and the macro).
     - serious
     - None needed. ``w_word``, ``h1_word`` and the written codeword all
       carry the clear, and a flag raised by an op ahead shows in the
       reply.
     - Bench run hazard.
   * - 19c
     - A single-bit and a double-bit error planted in the VOQ's codeword
       before the read and clear.
     - serious
     - None needed. A single-bit error shows as ``ecc_corrected`` in the
       reply and is cleared in a codeword with clean check bits. A
       double-bit error sends one error record, replies with the reset word
       and ``ecc_uncorrectable``, and keeps that word.
     - Bench run ecc (a single-bit error on each of the 64 codeword bits,
       and a double-bit error with enqueues one to four slots behind).
   * - 19d
     - A sweep op on the VOQ right before or right after the read and
       clear.
     - serious
     - None needed. A sweep op one slot behind would meet case 19a, but the
       configuration unit starts a profile write only after the reply of
       the read and clear has left and starts the next access only after
       the sweep, so the two are at least seven slots apart and meet
       through the macro.
     - Bench run sweep (read and clear, profile write and read and clear in
       every bank). No sweep op came within 6 cycles of a read and clear.
   * - 19e
     - ``stat_ready`` low for 40 cycles while the reply is pending, with a
       VOQ read of the same VOQ held at the port behind it.
     - serious
     - None needed. The status unit keeps the reply data from the cycle the
       op was in W, and nothing reads ``cfg_op`` for that op later. The
       held read issues three cycles after the reply has left and sees the
       flags cleared.
     - Bench run backpressure (``stat_ready`` low for 200 cycles).
   * - 19f
     - A core reset while the reply of a read and clear waits in the
       status unit.
     - serious
     - None needed. The reply is dropped, the configuration unit is idle
       after the reset with ``cfg_op`` 0, and the VOQ reads back as the
       reset word.
     - Bench runs reset_core and reset_both. The port stops accepting
       within 4 cycles of the reset, so the reset meets only a read and
       clear whose reply waits, never one in the bank pipeline.
   * - 19g
     - Opcodes 5, 6 and 7 on the configuration port.
     - medium
     - None needed. Opcode 5 goes to the VOQ's bank and replies with
       ``stat_kind`` 1, and opcodes 6 and 7 are rejected with
       ``stat_kind`` 3.
     - Bench runs config and random (opcode 5 about 6% of the random
       run's draws).
