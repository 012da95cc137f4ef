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

Cases 20a to 20j come from a review of the release 1.3 plan (*DOWNY-VQM
design plan*, section "Release 1.3: gated macro clocks") before its RTL was
written, by one reviewer who had no part in it. They were worked cycle by
cycle on release 1.1's patched RTL, with the two gates read in as the plan
describes them. Two short trials back them, neither kept in the repository: the
macro model alone with the read and write edges of one time step forced
into each order, in the project's simulator and in Verilator, and a timer
run on the kit's SS and FF Liberty of one ``BUFx12f`` feeding an ``ICGx1``
(and the larger ICG sizes) into 27 fF, the macro clock pin and a short
wire. The tests named in the last column were written afterwards from
these rows, by an author other than the RTL's, and pass on release 1.3
(run L2). Every use of the macro's read data was also traced. Each
is made in R, right after a read of that macro (``d_far_word`` is taken
only when ``r_valid`` is set, and the ECC flags only when the SRAM word is
the operand), so the held ``rdata_out`` of a closed read gate is never used
and needs no row.

Cases 24a to 24o come from a review of the release 1.4 plan (*DOWNY-VQM
design plan*, section "Release 1.4: the request pause") and of *DOWNY-VQM
interface*, section "Request pause", made before the release's RTL was
written. They were worked cycle by cycle on release 1.3's RTL (release
1.1's patched copy with the gated macro clocks), with the planned bit
``pause_q``, the reply kind for opcode 6 and the two masks at the top read
in. No simulation was run. Release 1.3's final netlist and its SS timing
from run S11 were read for the request FIFO's full comparison, the
configuration unit's registers and the slack around them. The plan's section
on release 1.3.1's spare cells is not yet written, so cases 24h and 24k were
judged against the gate table in "Size of the change". The bench runs and
checks named in their last column do not exist yet, unless a row says
otherwise, and the statement below about runs that pass does not cover them.

Cases D1 to D4 come from the review of the first floorplan of release 2.0,
the rectangular derivative, which proposed a 224.64 x 112.32 um slot at
about 60%; the slot was then sized at 246.24 x 123.12 um. Cases 27a to 27p
come from a review of *DOWNY-VQM design plan*, section "Release 2.0:
rectangular derivative", by one reviewer who had no part in it and was
given the requirements and the plan. The section was written, and the
review made, after the layout trials RC1 to RC8 and before release 2.0's
sign-off run; it was meant to come before the first layout run. The
reviewer worked the cases by arithmetic only and assumed some of the kit's
pitches, and two cases rest on macro rows that the section had not yet
placed (the rows and the x of every macro are given now).

Cases 33a to 33f come from a review of release 2.0's reply order (*DOWNY-VQM
design plan*, section "Release 2.0: rectangular derivative", subsection
"Reply order", as first written at commit 9b1e9a7 for the patch of commit
a2d946b) by one reviewer who had no part in it and was given the
requirements and the plan. The reviewer worked the cases cycle by cycle and
ran them in a unit bench around the status merge at 8 and 4 banks, beside
release 1.4's merge. Case 33a changed the design (commit 530f8db).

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
   * - 20a
     - A read and a write of one word at the same edge, with ``rclk`` and
       ``wclk`` now on two gate outputs. The macro model only tests the
       level of ``wclk`` when ``rclk`` rises, so a read whose edge is taken
       before the write's returns the old word instead of unknown data.
       With the edges forced into each order, the present model returned
       the old word when the read came first. A model written as the plan
       says, with ``rdata_out`` set to unknown from the write's process as
       well, gets unknown data in both orders in the project's simulator.
       Verilator reports the two processes as drivers of one signal and
       lost a plain read of another word (0 instead of 0xAB) when the
       write's edge came after the read's in the same time step.
     - serious
     - The model notes, at each port's edge, its time, enable and address,
       and compares the stored values, never the other port's pins at the
       second edge. ``rdata_out`` has one driver: the read process keeps
       the data, each process stamps a collision with its own variable,
       and the output is unknown while the last read's time equals either
       stamp, which holds it until the next read. The model gets its own
       time unit so that edges of different time steps never compare
       equal. This rule is right only while every simulation is without
       delay, which the plan should say. Such a model passed both orders
       and a read of another word in both simulators.
     - ``make lp-macro-model``: the model alone in the project's simulator
       and in Verilator, read first, write first, another word, one edge
       later, unknown data held until the next read. A copy without the
       write port's stamp fails read first (``lp-macro-model-selftest``).
       ``make lp-collision-rtl`` and ``lp-collision``: the bench's hazard
       run in four states on the RTL, the synthesized and the final
       netlist, 109 same-word collisions each, all read as unknown, bench
       passed. A copy without the H2 forward fails it
       (``lp-collision-selftest``). The model declares its unit inside
       the module (``timeunit`` 1 ns, ``timeprecision`` 1 ps, as the
       bench), so it takes nothing from the file before it and sets
       nothing for the files after it. Every list that holds it works in
       1 ns as well: the benches are 1ns/1ps, the kit's cell models and
       the cell stand-ins 1ns/10ps, and Verilator is given 1ns/1ps. The
       simulator's warning is gone, ``lp-macro-model`` and its selftest
       print the same lines as before, and reads 0.5 ns apart are told
       apart. With the
       unit, sign-off's lock, design and bench on release 1.3 passed in
       Verilator (bench 16 of 16), and so did its gate-level runs on the
       synthesized and final netlists (gatesim 24 of 24), on a layout
       rebuilt with ``make lp-finish`` whose final DEF and netlist are
       byte for byte S11's. In the project's simulator the four-state
       runs, ``lp-collision`` (109 collisions on the RTL and both
       netlists), ``lp-macro-clocks``, ``lp-scan-shift``,
       ``lp-scan-macro-clocks`` and their selftests passed, the monitored
       runs with the same summaries as in S11, and the release bench in
       Verilator (``make bench``). Sign-off's coverage and mutant runs and
       the other three releases' sign-offs, which hold the same model,
       were not run again with it.
   * - 20b
     - An ``ICGx1`` driving a macro clock pin (25 fF and its wire). At SS
       the gate's output has a 385 ps transition and 189 ps of delay, over
       the macro's 227 ps limit. At FF it has 161 ps and 79 ps. The gate
       slows 2.4 times from FF to SS against about 1.6 times for the tree
       buffers, so a macro matched to the registers' mean at SS arrives
       about 40 ps before it at FF.
     - serious
     - A stronger cell at each macro pin, either a larger ICG of the same
       family (``ICGx4`` gives 102 ps and 71 ps at SS, 44 ps and 32 ps at
       FF) or a buffer after each ``ICGx1``. The plan must choose one and
       say where it is set. A size that the layout swaps must then be
       shown equal to the RTL's ``ICGx1`` (case 20i).
     - The clock tree stage sizes every macro gate to ``ICGx8DC``
       (*DOWNY-VQM design plan*, section "Release 1.3: gated macro
       clocks"). In the first trial of run L1, with ``ICGx1``, the macros
       arrived 56 to 153 ps late at SS. The finish stage's clock report
       gives the macro pins' arrival at SS and FF, and sign-off's
       electrical and timing groups judge the final layout (run L2).
   * - 20c
     - The macro clock hook-up in the clock tree step. The macro pins are
       no longer on ``core_clk``, so the script stops with "no pin on a
       clock port net". If the gates' clock pins are left on the net, the
       tree builder gives them an early subtree of their own, which is
       why the macro pins are taken off today. With the gate's delay in the
       path, the feed net must be earlier than the mean by the buffer and
       the gate (about 200 ps at SS with ``ICGx1``, against a mean arrival
       of about 300 ps), but the script only tries the 16 tree nets
       nearest the macro, which are leaf nets. The macro pins would then
       arrive late by about the gate's delay, against the 80 ps skew that
       counts them, the macro read into ``d_far_word`` and the hold of
       the 80 inputs of each macro.
     - serious
     - The gates' clock pins, not the macro pins, are taken off the clock
       net before the tree is built. Each macro's buffer feeds its two
       gates, the gates are placed beside the macro pins with the buffer,
       and buffer, gates and their nets are kept from repair. The feed is
       chosen among the ungated tree nets by the arrival at the macro pin,
       at any level of the tree, and the step fails when the best is more
       than 20 ps off the registers' mean at SS. The FF error is reported
       beside it.
     - Done as described, with the feed chosen among the 16 tree nets
       nearest the macro. The stage logs each macro's SS and FF arrival
       against the registers' mean and stops beyond 20 ps at SS (run L2:
       at most 11.8 ps). The own skew check counts the macro pins
       (``make lp-own-checks``) and has its bad case in the release's
       selftest (``skew_bad.rpt``). No case with a late macro pin was
       built.
   * - 20d
     - The gates' enable paths. The gate latch is closed at the rising
       edge of its own clock pin, which is early by the gate's delay, so
       the enable (``a_read_enable[m]`` or ``w_write_enable[m]``) has the
       cycle less that delay and less the skew to its register. In shift
       mode the enable is a scan flop that changes every cycle. The plan
       says that a test input held at 1 leaves the macros untimed in
       shift. In the flow's timer that is so only under case analysis.
       With ``SE`` set to 1 a register behind an ``ICGx1`` had no timed
       path, with ``SE`` at 0 it had. The shift constraints leave
       ``scan_en`` free, so gates on ``scan_en`` would be timed too.
     - medium
     - The test input stays tied low, for other reasons than the plan
       gives: the macros pulse only on their shifted enable bits instead
       of all 32 pins in every shift cycle, ``scan_en`` gets no 32 more
       loads, and the macro pins see the same gate in both modes. The
       plan's reason should be reworded.
     - Test inputs stay tied low, for the reasons the plan now gives.
       The gates' enable checks are timing endpoints of sign-off's timing
       check in both modes at SS and FF (run L2). The worst of them is
       quoted in the L1 and L2 record. No own ``check_setup`` run was
       made.
   * - 20e
     - Reset and initialization. The gates start unknown and
       ``a_read_enable`` and ``w_write_enable`` stay unknown until the
       bank's own reset acts, about 12 core cycles after the pin falls.
       After it both write gates of every bank are open for the 128
       initialization writes (the 2nd to the 129th core edge after the
       release) and no read gate opens before the first read, at the
       130th. A core reset
       in traffic lets the write of an op in W land at the reset edge, as
       in release 1.1, and the initialization then rewrites every word. A
       fabric reset touches no enable.
     - medium
     - None needed in the RTL.
     - ``make lp-four-state``: the 32 macro clock pins and enables known
       from 16 core cycles after each core reset, exactly 128 write edges
       and no read edge per macro up to ``init_done``, and the first read
       of each macro after each reset gives the initialized word, in all
       four runs. A copy without the ``a_read_enable`` reset and release
       1.1's free clocks judged as gated both fail
       (``lp-four-state-selftest``). Sign-off's bench and gate-level runs
       include reset_core, reset_fab and reset_both.
   * - 20f
     - Scan shift. The macros are in no chain, and their gates follow the
       enable flops, which shift. From the unknown start of the shift
       bench, which applies no reset, the macro clock pins are unknown
       until every chain has been flushed with known bits. In shift the
       macros are read and written at random addresses, as in release
       1.1, where the clocks ran free and the same enables were shifted.
     - medium
     - None needed. The macro contents are not kept across a scan test,
       and a reset with its initialization follows one.
     - ``make lp-scan-macro-clocks``: the shift bench on the final
       netlist, every chain measured, and the 32 pins known from the
       longest chain plus two shifts. A copy with one gate's enable
       unknown fails (``lp-scan-macro-clocks-selftest``).
   * - 20g
     - The power figure. The 32 gated nets are under 0.1% of the pins, so
       the 95% annotation check cannot tell if they go unannotated, and
       an unannotated pin behind a gate takes the clock's full activity
       in the timer: about 77 mW again and a figure near 139 mW. The plan's
       peak bound of two pulsing pins per bank holds in the RTL
       (initialization writes both macros and reads none, traffic reads
       one and writes one).
     - medium
     - None in the design. The release's run record gives each macro clock
       pin's energy from sign-off's ``power/instances.tsv`` against 2.69 pJ
       times the port's duty in the same run, and the gate cells' own
       power.
     - ``make lp-macro-clocks``: over the workload on the final netlist,
       every pin pulses exactly in the cycles its enable is high and no
       bank pulses more than two pins at one edge; one gate held open
       fails it (``lp-macro-clocks-selftest``). The reset runs were
       checked once by hand with the same monitor. The L1 and L2 record
       compares each macro's power in sign-off's ``power/instances.tsv``
       with its duty.
   * - 20h
     - Mutants on the gates. Inverting the constant test input holds a gate
       open and changes no output, since ``ren_in`` and ``wen_in`` still
       gate the macro. Sign-off replaces it only if its proof finishes on
       the whole block, or else it stays a survivor that no bench run of
       the outputs can catch.
     - medium
     - None in the design.
     - Sign-off's mutant check on release 1.3 draws its own mutants; any
       survivor is listed in the L1 and L2 record. The assertions of case
       20h are in ``make lp-macro-clocks``, which sign-off does not run, so
       they catch a gate held open in the project's own checks only.
   * - 20i
     - Equivalence through the gates. Equivalence compares the macros at
       their pins. If it takes a macro clock pin as a clock rather than as
       a point to compare, a read gate wired to ``write_enable`` would
       pass, although the block would then read the macro only when
       writing it.
     - medium
     - None in the design.
     - ``make lp-equivalence-placed`` and ``lp-equivalence-final``: the
       placed and routed netlists are equivalent to the RTL, with the 32
       macro clock pins among the 2,336 macro pins compared.
       ``make lp-equivalence-selftest``: a copy with one read gate on the
       write enable is refused at that macro's ``rclk``, with ``ICGx1``
       and with ``ICGx8DC`` gates.
   * - 20j
     - The macro model's unknown read data in Verilator. Verilator keeps two
       states, so the collision of case 20a reads as a known word there
       (zero in the trial), and a forward that fails at distance 4 shows
       on Verilator only where that word gives a wrong count.
     - medium
     - None in the design. The hazard run at distance 4 is also run in the
       project's simulator, in four states, on the RTL and the netlist.
     - ``make lp-collision-rtl`` and ``lp-collision`` (case 20a).
   * - 24a
     - A pause written while a request sits in the output register or a VOQ
       sits in the pick. The output register keeps its request with
       ``pending`` set, because ``req_ready`` is low and ``output_free``
       follows it. The pick is different. A picked VOQ still has
       ``pending`` clear, since ``pending`` is set from ``issued_q`` one
       edge after the issue into the output register. It moves into an
       empty output register during the pause and then holds. While the
       output register is full it holds only as long as its slot is live.
       An op that clears its ``eligible`` bit (a grant that lifts the
       balance) empties the slot, and the pick moves to another bank. The
       interface says that a request in the pick stays there with
       ``pending`` set, in section "Request pause" and in the hazards row.
     - medium
     - Interface, section "Request pause" and the hazards row: only the
       request in the output register waits with ``pending`` set and
       enters the crossing after the resume. A VOQ chosen but not yet
       issued keeps ``pending`` clear and is requested after the resume
       only if it is still eligible. The sentence that at most one VOQ has
       ``pending`` set for a request outside the crossing holds.
     - Bench pause run (run PA2): a full crossing with the output register
       held, and the requests counted after the resume. A pick made
       ineligible during the pause is not targeted.
   * - 24b
     - A pause beat accepted in the cycle in which ``core_rst_n`` falls, or
       up to four cycles later while ``enq_ready`` is still high. The
       configuration unit starts it one edge after acceptance (edge s),
       ``reply_valid_q`` rises at s+1, ``pause_q`` and the status unit's
       reply register load at s+2, and the reply is on ``stat_`` from s+3.
       The core logic enters reset only after the fabric handshake, about
       12 core cycles after the fall (16 at most). So the reply is normally
       presented, and sent when ``stat_ready`` is high, and the bit is set
       for a few cycles before ``reset_q`` clears it. No request enters
       meanwhile, and from ``core_rst`` on the FIFO's write half is in
       reset anyway. The hazards row says that the beat is discarded
       unanswered.
     - medium
     - Interface, hazards row "a pause beat and a core reset": the bit is
       clear after the reset whether or not the beat was answered. A pause
       beat accepted before ``enq_ready`` fell can still be answered before
       the core logic enters reset, and one whose reply has not left by
       then is discarded without a reply. Software treats every core reset
       as a resume. The row in section "Request pause" already reads so.
     - Bench pause run, core-reset case (run PA2): requests flow after the
       reset without a resume. ``make pause-directed-core-reset`` on
       release 1.4's RTL holds the pause reply in the status unit behind two
       flow-change records, with ``stat_ready`` low and the bit already set,
       into a core reset. No reply is presented after the reset, and a VOQ
       is requested without a resume (run PR1). Copies that keep the waiting
       reply or the set bit through the reset are refused
       (``make pause-directed-core-reset-selftest``). A beat in cycles 0 to 4
       after the fall is not targeted.
   * - 24c
     - A fabric reset during a pause. ``fab_held_at_core`` resets the core
       half of each FIFO, ``fab_flush`` clears ``pending`` in every cycle,
       drops ``output_valid_q`` and holds ``issue_go`` low, and grants
       inside the core become stale. ``pause_q`` is cleared only by the
       configuration unit's own reset copy, so it stays set. After the
       flush the pick issues one VOQ into the empty output register, which
       sets its ``pending`` and waits for the resume. This is what the
       interface says.
     - minor
     - None needed.
     - Bench pause run, fabric-reset case (run PA2): the bit stays set and
       nothing is requested until the resume.
   * - 24d
     - A grant during the pause for a VOQ that was requested before it. The
       grant clears ``pending`` at W, the VOQ is open again if it is still
       eligible, and it is scanned, picked and requested after the resume,
       as the interface says. A grant for the VOQ whose request waits in the
       output register also clears its ``pending``, since the block cannot
       tell it from an answer. The VOQ can then be picked again and is
       requested twice after the resume. The base has the same window
       while ``req_ready`` is low, but a pause makes it as long as software
       wants.
     - minor
     - Interface, hazards table: one more row saying that a grant for a VOQ
       whose request has not yet reached ``req_`` clears ``pending`` all the
       same, so a scheduler that grants without a request during a pause
       can get a second request for that VOQ after the resume.
     - Bench pause run under traffic (run PA2): grants during the pause and
       their VOQs requested after the resume.
   * - 24e
     - A resume with eligible VOQs in every bank. During the pause
       ``pick_q`` and ``pointer_q`` hold (``pick_hold``), and each bank's
       scan holds its word while its slot is full, so no slot or VOQ is
       lost. If the bit clears at edge r, the output register's request is
       written into the FIFO at r+1 when the FIFO has room, the pick issues
       at the same edge, and the round robin goes on from ``pointer_q`` at
       one issue per core cycle until the FIFO fills. This is the state
       that ``req_ready`` held low as long would leave. The interface's
       sentence on the resume gives no bound a test can check.
     - minor
     - Interface, section "Request pause": the bit also clears at least one
       core edge before the resume's reply is presented, so the request
       held in the output register enters the crossing at edge 0 of that
       reply at the latest, when the crossing has room and no fabric reset
       is in progress.
     - Bench pause run under traffic (run PA2): every eligible VOQ without
       ``pending`` requested after the resume. ``make
       pause-directed-resume`` checks the bound on release 1.4's RTL: the
       request held in the output register during a pause is written into
       the crossing at edge 0 of the resume's reply (run PR1). A copy that
       writes the bit when the reply has left, instead of when the status
       unit takes it, writes at edge 3 and is refused (``make
       pause-directed-resume-selftest``).
   * - 24f
     - Opcode 7 and a profile access to level 3. Both reach ``REJECT`` with
       ``op_q`` 7, 3 or 4, so the reply kind stays 3 and the bit is not
       loaded. Opcode 6 at an address with bits 4:3 equal to 3 gets kind 1
       and loads the bit, as the interface wants. The decode must use all
       three bits of ``op_q``. One on bits 2:1 alone would turn opcode 7
       into a pause with kind 1.
     - minor
     - None needed.
     - Release 1.4's config run (run PA2): opcode 7 and level-3 profile
       accesses still rejected.
   * - 24g
     - A second configuration beat right behind the pause beat. With the
       start at edge s, the reply can be taken at s+4 at the earliest,
       ``reply_sent`` is high after it, ``busy_q`` clears at s+5, and the
       next start comes at s+6. ``op_q`` and ``data_q`` change only at a
       start, through the access gate, so they hold the pause beat from s to
       s+6 and the load at s+2 has four edges in hand. ``reply_valid_q`` is
       high in exactly one cycle, and only ``REJECT`` loads a reply while
       ``op_q`` is 6. The second beat waits at the port, with the enqueues
       behind it, as behind any configuration beat.
     - minor
     - None needed.
     - Bench pause run, back-to-back and held-beat cases (run PA2).
   * - 24h
     - Scan. In run S11's release 1.3 netlist every register is an SDFH
       cell with a ``QN`` output only. ``u_config.reply_valid_q`` and
       ``reset_q`` are on free core clock leaves, while ``data_q[0]`` and
       ``reply_kind_q[1]`` are on the access and reply gates' leaves. The
       bit must sit on a free leaf, or it loads only when that gate opens.
       If release 1.3.1's spare flops are not already in the core chains,
       the change either restitches a chain, which changes its length from
       1,001 or 1,002 flops and the shift check with it, or leaves the bit
       out of scan, against the plan's rule that every functional flop has
       a scan equivalent.
     - medium
     - Plan, spare cells of release 1.3.1: every spare flop is stitched into
       a core chain with ``SE`` on ``scan_en``, and the spares near
       ``vqm_config`` are clocked from a free core clock leaf when the tree
       is built. The change then moves only ``D`` and ``QN``.
     - ``make pause-scan-shift``: every chain of release 1.4's final
       netlist, with release 1.3.1's chain lengths, and its selftest.
   * - 24i
     - Reset of the bit. Its next value is ``data_q[0]`` when loaded,
       itself otherwise, and 0 while the configuration unit's ``reset_q``
       is high. From an unknown start it is known one edge after
       ``reset_q`` first rises, two edges after ``core_rst``. The FIFO's
       write half is in reset from ``core_rst`` on, so the unknown bit never
       reaches a write. The four-state check of release 1.3 watches ports
       and macro pins only. A bit without its reset term would show there
       only as ``req_valid`` unknown after the first request that follows a
       reset.
     - minor
     - None in the plan.
     - ``make pause-four-state-rtl`` on release 1.4's RTL, with pause beats
       before a core and a fabric reset, and its selftest on a copy without
       the reset term (run PA1). Not run on the changed netlist.
   * - 24j
     - Equivalence. The change puts the bit on a spare flop with the
       spare's instance name, so matching by name leaves ``pause_q``
       unmatched in the RTL and the spare unmatched in the netlist. The
       other spares stay constant registers, as in release 1.3.1. The RTL
       masks ``wr_valid`` and ``req_ready`` apart, while the change ORs the
       bit into the one full net. The two are equal, because the FIFO
       writes on ``req_valid`` and not full and not paused in both, and
       the manager's ready is not full and not paused in both. Equivalence
       has to prove it rather than assume it.
     - medium
     - Plan, section "Metal-only change": equivalence of the changed
       netlist against release 1.4's RTL gets one register map, the bit to
       its spare, kept with the equivalence settings. A selftest copy in
       which the spare's ``D`` comes from ``data_q[1]`` must be refused at
       that register.
     - Sign-off's equivalence and RTL checks on release 1.4 (run PM1) pass
       without a map. The project's own equivalence of the routed netlist
       (``make pause-equivalence-final``) ended undecided in run PM1 because
       it was given release 1.4's synthesis stages as hints, a synthesis
       that the routed netlist does not come from. Given no hints, it proves
       the netlist equivalent with registers free and the spare under its
       own name (run PR1). The map was tried and is not kept: with the spare renamed
       after the bit's register the two are paired, but with the stages of
       release 1.4 or release 1.3 as hints the run still ends undecided. The
       selftest copy takes the bit's ``D`` from a tie-low net rather than
       from ``data_q[1]``. The checker finds no trace for it and ends with no
       answer, which fails the check but does not show the difference at
       that register (``make pause-equivalence-final-selftest``).
   * - 24k
     - Spare cells. The plan's section on release 1.3.1's spares is missing,
       so only the gate table could be checked. The full comparison is one
       net in run S11's netlist, as the plan says. The output of one AND3 is
       the only net that reads all eight pointer bits of the FIFO's write
       side. It has three loads (an inverter, an OR3 and an O2A1O1I), and
       every register that depends on readiness lies behind it: the FIFO's
       entries and pointers, ``pick_q``, ``pointer_q``, ``output_valid_q``,
       ``issued_q``, ``req_voq`` and the slot registers of all eight banks.
       Those endpoints had at least 188 ps of setup slack at SS
       (``u_request.g_bank[5].slot_q``). Three points are open. The plan
       speaks of "the plan's distance" but gives none. Every input of the
       new logic arrives as ``QN``, so the table's polarities and its count
       of about ten gates must be redone, and more inverters are likely.
       And a spare flop whose clock is not already on a leaf would add a
       sink to the clock tree that the frozen check keeps.
     - serious
     - Plan, sections "Size of the change" and "Metal-only change": give the
       largest distance from a spare to the pins it drives, write the table
       on the ``QN`` nets, and name what each cluster holds. The cluster
       near ``vqm_config`` holds at least three NAND2, three NOR2, one
       OAI21, one AOI22, four inverters and one scan flop on a free core
       clock leaf. The cluster at the FIFO's full comparison holds at least
       one NAND2 and two inverters, close enough to the AND3 to keep that
       path's slack. The full comparison must be traced again on release
       1.3.1's netlist.
     - ``make pause-eco-selftest``: the mapping refuses the change with
       every spare near ``vqm_config`` taken as used. Sign-off's frozen
       check and its timing at SS and FF on the changed layout (run PM1).
   * - 24l
     - The edge claim. With the start at edge s, ``pause_q`` and the status
       unit's reply register both load at s+2, and the record reaches
       ``stat_`` at s+3 at the earliest. The mask acts from s+3, so no
       request is written at edge 0 or later, with no edge to spare when
       ``stat_`` is free. The last write can come at s+2. The write side
       sees the read pointer late, so at most eight entries are unread, and
       the ``req_`` register is refilled only when it is empty or taken. At
       most nine requests therefore reach ``req_`` after edge 0, counting
       the one already there. The bit stays in the core domain and adds no
       crossing.
     - minor
     - None needed.
     - Bench pause run, full-crossing case (run PA2): nine requests after
       edge 0 and none more until the resume. ``stat_ready`` low during the
       beat is not targeted.
   * - 24m
     - The FIFO with its write handshake masked, and the manager behind it.
       The FIFO moves its pointers and entries on ``wr_fire`` alone, and the
       write side's Gray pointer stays still while the read side drains.
       Nothing counts cycles, so many cycles of ``wr_valid`` low (the RTL)
       or high against a forced full (the change) do no harm. The manager
       reads only ``req_ready``, through ``output_free`` and ``issue_go``, so
       it acts exactly as when the fabric stops reading. Neither mask alone
       would do, as the plan says. The fab_flush proof binds into the
       manager and checks its own ``req_valid`` and ``req_ready``, and the
       FIFO's write is still their AND, so the proof carries over.
     - minor
     - None needed.
     - Bench pause and backpressure runs (run PA2). ``make
       pause-proof-fab-flush`` on release 1.4's RTL fails by induction, a
       listed miss (run PM1).
   * - 24n
     - Other units that might assume opcode 6 is rejected. The crossbar
       counts opcode 6 as no VOQ access, so it needs no bank credit and no
       bank sees the beat. The status unit takes kind, data and address
       from the configuration unit and branches on none of them. The banks
       decode ``cfg_op`` only for opcodes 1, 2 and 5, and ``op_q`` stays 6
       after the beat, as it does after a rejected beat today.
       ``reply_kind_q[0]`` is a constant register tied high in run S11, so
       only bit 1's ``D`` net changes.
     - minor
     - None needed in the RTL.
     - Release 1.4's config and random runs (runs PA2 and PM1).
   * - 24o
     - Release 1.4's tests. The plan's section names no test of its own.
       The locked bench rejects opcodes above 4 (5 and up in release 1.1's
       patch), and its config run sends four opcode 6 beats with random
       data, so on release 1.4 it fails at the first of them. A beat with
       bit 0 set can also leave the block paused at the drain, so every
       later request check fails.
     - medium
     - Plan, section "Release 1.4: the request pause": a bench patch as for
       release 1.1, with opcode 6 out of the rejected set, the pause in the
       model's request checks, a config run that ends on a resume and a new
       pause run, with sign-off run on the patched bench. The locked bench's
       config run on release 1.4 is listed as an expected miss.
     - ``pause/bench.patch``: the config run, which takes the pause run's
       cases first, and the pause and random runs, in sign-off (run PM1).
   * - D1
     - A 224.64 x 112.32 um slot: its core of 24,508 um2 holds 9,980 um2 of
       cells and 4,494 um2 of macros, 59.5% with taps, over the floorplan
       check's 60% after repair.
     - serious
     - The slot is 246.24 x 123.12 um: (9,937 + 82 + 4,494) / 29,524 +
       0.43% = 49.6% (plan, section "Outline and utilization").
     - Release 2.0's floorplan (run RC1: 49.3% with taps before the spares),
       the implementation check on RC8's final layout (52.9% after repair)
       and sign-off's die-area goal (run RS2).
   * - D2
     - The band between two macro rows at 112.32 um is 39.8 um, too little
       for the bank bands, both profile copies and the status merge.
     - serious
     - The rows leave 48.48 um (35.76 to 84.24 um). The bands take 7.5 um
       each at most, the profile copies 26.05 um between them, and the
       status merge sits beside the copies.
     - Region table of the plan (run RC8) and the global-route trials RC1
       to RC8 with their overflow.
   * - D3
     - The hub holds the 4,096 bitmap flops, so it is at least 38% dense.
     - medium
     - The hub takes its cells from the netlist, bitmaps included, at the
       east side's density.
     - Region table: the hub at 3,528 um2 in 8,040 um2, 43.9% (run RC8).
   * - D4
     - Four 35 um banks, three gaps and an 84 um hub make 228.3 um against a
       222.48 um core.
     - low
     - The hub's width comes from its cells and the channels from the
       rest of the core width.
     - Floorplan of run RC8: hub 71.93 um, channels 25.10 um, and the x of
       every macro in the plan.
   * - 27a
     - Global route ends 54 tracks over capacity (RC8), over the plan's
       stop of 40 tracks before detailed routing, with no fix planned and no
       detailed-routing result.
     - serious
     - The stop is 100 tracks (``groute_overflow_limit``), a bound against a
       blocked cut, and the plan's sentence of 40 is corrected. Three
       placement changes were tried (RC2, RC3, RC8), and the figure, place
       and cause are in ``tb/pending`` (``rect_route_overflow``).
     - Runs RC7 and RC8: detailed routing with 0 violations; sign-off's
       routing and DRC checks (run RS2).
   * - 27b
     - The 40 um spare rule is marginal in the strip above group U's
       macros between banks (40.2 to 40.7 um by grid points) and at the
       status merge's east edge (38.1 um).
     - medium
     - The rule binds registers, and the check measures every register of
       the final layout. The plan names the strip.
     - ``make rect-spares-check``: farthest register 32.37 um (a ``stat_``
       data register, run RC8), with its two bad copies refused.
   * - 27c
     - Bank regions near the placement density limit once the scan flops'
       padding is counted, and "about even" does not fit weights of 1.2
       and 0.7.
     - medium
     - The plan gives the weights and their reason from the runs; the
       placement density stays 0.58.
     - Runs RC1 and RC2 (overflow 128 and 110) and RC8's routed layout.
   * - 27d
     - Moving a macro by sites moves its M5 straps off the stack tracks, or
       puts a strap over its pin column.
     - medium
     - Each macro's grid offset is taken from its own x after the move, so
       its straps stay on the stack tracks.
     - The DFM check on RC8: 0 of 20,451 M6 and 0 of 13,634 M7 supply
       shapes on a reserved track; no power-grid warning of a missing via.
   * - 27e
     - Group L's row and halo are not given; placed like group U's, bank 7's
       macro would sit beside the first ``stat_`` pins.
     - medium
     - The plan gives both rows (2.16 to 35.76 and 84.24 to 117.84 um) and
       the halo; the ``stat_`` pins start 0.54 um above group L's macros.
     - The floorplan check (CI): macros against their edges, ``stat_`` pins
       between the macro rows.
   * - 27f
     - "An M8 strap of each net fits above the macros" does not hold for a
       row 3.66 um below the edge.
     - minor
     - The row's top is 4.2 um below the core's top edge and its halo
       3.66 um; both straps (118.864 and 121.424 um) lie above the halo.
     - DFM check on RC8; the plan's wording corrected.
   * - 27g
     - The distance table gives centre figures, not worst cases: a west
       pin to bank 3's far corner is 354 um, as far as the L's 352.
     - medium
     - The table gives the worst distances and each group's slack.
     - ``make rect-budget-paths`` (run RC8) and sign-off's worst paths
       (run RS2).
   * - 27h
     - The profile copies lie west of banks 3 and 7, so their levels travel
       110 to 150 um in the C stage.
     - medium
     - None; the levels are registered in the copies and read in C.
     - ``make rect-budget-paths``: profile copies to banks 3 and 7,
       +492.2 ps at SS (run RC8).
   * - 27i
     - No sign-off figures of release 2.0 are given.
     - medium
     - The plan gives them from run RS2.
     - Run RS2.
   * - 27j
     - The cell area, spare area, cut count and overflow cannot be checked
       from the plan.
     - medium
     - Each figure names its run.
     - Runs RC1 and RC8; ``make rect-spares-check`` prints the spares' area
       (82.0 um2).
   * - 27k
     - The channel width disagrees (25.10 um against 23.9 to 24.1 um), and
       1.63 um of the core width is unassigned.
     - minor
     - 25.10 um is the gap between macros before the pin move, and the
       channel regions keep 0.54 um from each macro; the macros' x are
       given.
     - Floorplan of run RC8.
   * - 27l
     - The sign-off bench of release 2.0 is not named, nor the four-state
       reset with the pause bit or the ``fab_flush`` proof.
     - medium
     - Release 2.0's sign-off runs release 1.4's patched bench (its config
       run takes the pause run's cases first). The four-state reset with
       ``pause_q`` runs on its RTL. The ``fab_flush`` proof stays release
       1.4's listed miss, since the RTL is the same.
     - Run RS2; ``make rect-four-state-rtl`` with its selftest.
   * - 27m
     - The abstract check is described over the L.
     - minor
     - The Verification section names both outlines.
     - ``make rect-check-abstract`` and its selftest.
   * - 27n
     - The hub has 12 clusters against release 1.3.1's 16, so a change near
       its corners has fewer spares within reach.
     - minor
     - Stated in the plan; the 40 um rule holds.
     - ``make rect-spares-check``.
   * - 27o
     - Output registers on the status merge's west side are up to 76 um
       from the ``stat_`` pins.
     - minor
     - None; the output budget is met.
     - ``make rect-budget-paths``: core outputs +186.6 ps (run RC8).
   * - 27p
     - The tight cut is in the middle band beside the macro rows (x about
       117 um, about 4,031 raw tracks), not the hub's edge.
     - minor
     - None; by the reviewer's count it is about 22% full. The cut report
       counts the hub's edge only, and the overflow map places the rest.
     - Run RC8's overflow by place (``tb/pending``).
   * - 33a
     - A VOQ write whose depth crosses the off level, then an enqueue that
       turns another VOQ of its bank off. The own op's record was counted
       ahead of the reply and the bank held until the reply had left, so
       the reply came 2 cycles later than in release 1.4 and the flow
       change took 11 cycles (12 beside a record of the other group,
       release 1.4 10).
     - medium
     - The op's own record is no longer counted, no bank is held, and an
       offered reply wins the output round robin. The directed cases give
       release 1.4's cycles wherever it kept the order.
     - ``make status-order-sim``; the locked latency run (9 cycles).
   * - 33b
     - "A reply waits at most for its bank's 8 FIFO records and 2 queue
       places", read as time: 68 cycles with every bank loaded, where
       release 1.4 needs 3.
     - minor
     - The plan gives the wait measured with every bank saturated and says
       that a second configuration beat waits as long.
     - ``make status-order-sim``, its saturated runs.
   * - 33c
     - A bank was held for up to seven fills, not three.
     - minor
     - No bank is held since case 33a.
     - ``make status-order-sim``.
   * - 33d
     - The first example counted two records, but with the read two cycles
       behind the first enqueue 0x050's record enters the output stage at
       the reply's edge.
     - minor
     - The example names the edge at which each record stands.
     - The locked hazard run's record-order check, reads 0 to 2 cycles
       behind.
   * - 33e
     - Release 2.0's figures and the integration notes predate the patch.
     - medium
     - New layout and sign-off of the mended RTL; the integration notes and
       the README give its figures and name the change.
     - Runs RO2, S14 and S14R.
   * - 33f
     - The interface described release 1.4 and never named release 2.0,
       although releases 1.0.1 to 1.4 break its order rule.
     - medium
     - The interface describes release 2.0 and names the releases that keep
       the fault; the integration notes list them under "Errata".
     - The locked hazard run on every release (open rows for releases
       1.0.1 to 1.4).
