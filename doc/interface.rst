DOWNY-VQM interface
===================

DOWNY-VQM keeps one 64-bit word for each of 2,048 virtual output queues
(VOQs) and updates it on every enqueue, dequeue and credit grant. This
document gives everything that can be seen at the ports and in the stored
words, so that the block can be verified from it. The plan
(*DOWNY-VQM design plan*) gives the structure behind it.

Ports
-----

Every port is registered at the pin. Every link is valid/ready: a transfer
takes place on a rising clock edge at which both ``valid`` and ``ready`` are
high. A source must hold its payload stable while ``valid`` is high and
``ready`` is low, and must not drop ``valid`` before the transfer. Ready is a
registered output, so it never depends on the payload offered in the same
cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, rated 1,111 ps (909 ps in release 1.2)
   * - ``core_rst_n``
     - in
     - 1
     - 
     - core reset, active low, asynchronous at the pin
   * - ``fab_clk``
     - in
     - 1
     - 
     - fabric clock, rated 1,250 ps, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - 
     - fabric reset, active low, asynchronous at the pin
   * - ``enq_valid``, ``enq_ready``
     - in, out
     - 1, 1
     - core
     - enqueue and configuration handshake
   * - ``enq_voq``
     - in
     - 11
     - core
     - VOQ number, or the configuration address
   * - ``enq_len``
     - in
     - 14
     - core
     - packet length in bytes (0 to 16,383); ignored on a configuration beat
   * - ``enq_cfg``
     - in
     - 1
     - core
     - the beat is a configuration access
   * - ``enq_op``
     - in
     - 3
     - core
     - configuration opcode; ignored on an enqueue
   * - ``enq_data``
     - in
     - 64
     - core
     - configuration write data; ignored on an enqueue
   * - ``deq_valid``, ``deq_ready``
     - in, out
     - 1, 1
     - core
     - dequeue handshake
   * - ``deq_voq``
     - in
     - 11
     - core
     - VOQ number
   * - ``deq_len``
     - in
     - 14
     - core
     - packet length in bytes
   * - ``grant_valid``, ``grant_ready``
     - in, out
     - 1, 1
     - fabric
     - credit grant handshake
   * - ``grant_voq``
     - in
     - 11
     - fabric
     - VOQ number
   * - ``grant_credits``
     - in
     - 16
     - fabric
     - credit in bytes (0 to 65,535)
   * - ``req_valid``, ``req_ready``
     - out, in
     - 1, 1
     - fabric
     - credit request handshake
   * - ``req_voq``
     - out
     - 11
     - fabric
     - VOQ that asks for credit
   * - ``stat_valid``, ``stat_ready``
     - out, in
     - 1, 1
     - core
     - status record handshake
   * - ``stat_kind``
     - out
     - 2
     - core
     - record kind (see Status records)
   * - ``stat_voq``
     - out
     - 11
     - core
     - VOQ, or the configuration address of a reply
   * - ``stat_on``
     - out
     - 1
     - core
     - the VOQ's flow state after the change: 1 on, 0 off
   * - ``stat_data``
     - out
     - 64
     - core
     - reply data; 0 in other records
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs; bits 0 to 14 core chains, bit 15 the fabric chain
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs, bit for bit as ``scan_in``

In functional operation ``scan_en`` is held at 0 and ``scan_in`` is ignored.
The chains are inserted by the flow, and the RTL drives ``scan_out`` low.
In functional operation ``scan_out`` carries the last flop of each chain and
has no meaning, so it must be left unread.

VOQ numbers and banks
---------------------

A VOQ number is ``{destination[7:0], class[2:0]}``. The block has
``NUM_BANKS`` banks (8 as built). The bank of a VOQ is
``(destination[2:0] ^ class)`` reduced to its low ``log2(NUM_BANKS)`` bits,
and its word index inside the bank is the rest of the number. With 8 banks
the index is ``destination`` itself, so one class or one destination spreads
over every bank. With 4 banks the index is ``{class[2], destination}``.
Two events hit distinct banks when their bank numbers differ.

.. list-table::
   :header-rows: 1

   * - VOQ
     - destination
     - class
     - bank (8 banks)
   * - 0x000
     - 0
     - 0
     - 0
   * - 0x009
     - 1
     - 1
     - 0
   * - 0x00A
     - 1
     - 2
     - 3
   * - 0x7FF
     - 255
     - 7
     - 0

VOQ word
--------

Each VOQ has one stored codeword of 64 bits: 57 data bits and 7 check bits.
The reset word has every data bit 0, and its codeword is all zeros.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23:0
     - ``depth``
     - bytes queued, unsigned
   * - 47:24
     - ``balance``
     - credit balance in bytes, two's complement
   * - 50:48
     - ``profile``
     - threshold profile index
   * - 51
     - ``xoff``
     - flow state: 1 off, 0 on
   * - 52
     - ``depth_overflow``
     - sticky: depth was clamped at 16,777,215
   * - 53
     - ``depth_underflow``
     - sticky: depth was clamped at 0
   * - 54
     - ``balance_saturated``
     - sticky: balance was clamped at either end
   * - 55
     - ``ecc_corrected``
     - sticky: a single-bit error was corrected in this word
   * - 56
     - ``ecc_uncorrectable``
     - sticky: the word was replaced after an uncorrectable error

ECC code
~~~~~~~~

The code is an extended Hamming (64,57) code. Number the 63 positions of a
Hamming code 1 to 63. The data bits ``d[0]`` to ``d[56]`` take, in order, the
positions that are not powers of two (3, 5, 6, 7, 9, ... 63). Check bit
``c[i]`` (``i`` = 0 to 5) is the XOR of every data bit whose position has bit
``i`` set. The codeword is:

.. list-table::
   :header-rows: 1

   * - codeword bits
     - contents
   * - 56:0
     - ``d[56:0]``
   * - 62:57
     - ``c[5:0]``
   * - 63
     - overall parity: the XOR of codeword bits 62 to 0

On a read, the syndrome ``s`` is the recomputed ``c`` XOR the stored ``c``,
and ``p`` is the XOR of all 64 stored bits.

.. list-table::
   :header-rows: 1

   * - ``s``
     - ``p``
     - verdict
   * - 0
     - 0
     - no error
   * - 0
     - 1
     - single error in bit 63; data is good
   * - 2\ :sup:`i`
     - 1
     - single error in check bit ``c[i]``; data is good
   * - other
     - 1
     - single error in the data bit at position ``s``; it is flipped
   * - not 0
     - 0
     - uncorrectable (double) error

Events
------

An enqueue adds ``enq_len`` to ``depth``. A dequeue subtracts ``deq_len``
from ``depth`` and from ``balance``. A grant adds ``grant_credits`` to
``balance``. Every update is a read-modify-write of the VOQ's word, called an
op. A bank may merge the events at the heads of its three source queues that
name one VOQ into one op, and applies all of them at once: the new depth is
``depth + enqueued - dequeued`` and the new balance
``balance + granted - dequeued``, each computed without loss and then
clamped.

.. list-table::
   :header-rows: 1

   * - result
     - clamped to
     - sticky flag set
   * - depth above 16,777,215
     - 16,777,215
     - ``depth_overflow``
   * - depth below 0
     - 0
     - ``depth_underflow``
   * - balance above 8,388,607 or below -8,388,608
     - that end
     - ``balance_saturated``

Because clamping follows merging, the outcome at the clamps depends on which
events merged. Away from the clamps every order gives the same word.

Ordering
~~~~~~~~

Events on one port are applied in port order. Between ports the order is free
except for one rule: a dequeue of VOQ ``v`` is never applied before an
enqueue of ``v`` that was accepted in an earlier cycle or in the same cycle.
It may be applied in the same op as the last such enqueue. An enqueue that
reaches the bank's queue after the dequeue has reached its own never holds
the dequeue back. Every accepted enqueue is in its bank's
queue one cycle after it was accepted, so no accepted enqueue waits behind a
busy bank at the port. A dequeue of ``v`` and a grant of ``v`` may be applied
in either order.

Thresholds and flow state
-------------------------

There are eight threshold profiles. Each has three 24-bit levels:

.. list-table::
   :header-rows: 1

   * - level
     - type
     - value after core reset
   * - off level
     - unsigned
     - 16,777,215
   * - on level
     - unsigned
     - 16,777,215
   * - request level
     - signed
     - 1

Every op, of whatever kind, evaluates the VOQ's new word against its
profile, using the levels in force one cycle before the op's
evaluation (when its operand is selected):

- If ``xoff`` is 0 and ``depth`` is above the off level, ``xoff`` becomes 1
  and the flow turns off.
- If ``xoff`` is 1 and ``depth`` is below the on level, ``xoff`` becomes 0
  and the flow turns on.
- Otherwise the state stays.

Each change of ``xoff`` sends one flow-change record with the new state.
The VOQ is eligible for credit when ``depth`` is above 0 and ``balance`` is
below the request level (signed compare).

Example: profile 0 has an off level of 10,000 and an on level of 4,000, and
VOQ ``v`` holds 9,000 bytes and is on. An enqueue of 1,500 bytes makes
depth 10,500 and sends an off record. A dequeue of 5,000 makes depth 5,500,
which is between the levels, so nothing is sent. A further dequeue of 2,000
makes 3,500 and sends an on record.

Credit requests
---------------

Each VOQ has an ``eligible`` bit, written by every op on it, and a
``pending`` bit. The block sends a request on ``req_`` for a VOQ whose
``eligible`` bit is set and ``pending`` clear, and sets ``pending``. A grant
clears ``pending`` when its op is applied, unless the grant is stale (see
Resets), and a VOQ that stays eligible after its grant is requested again.
While the scheduler grants only requests that it has received, at most one
request is outstanding for each VOQ. A grant for a VOQ whose request the
scheduler has not yet received (see Request pause) is applied like any other
and clears ``pending``, so the VOQ can be requested again while its earlier
request is still outstanding. When an op clears
``pending`` in the same cycle as a new request for that VOQ is issued, the
request wins and ``pending`` stays set. The order in which eligible VOQs are
requested is free. A grant for a VOQ without a pending request is applied
like any other.

Without contention, that is with every other eligible VOQ already requested,
``req_ready`` high and no request on its way to ``req_``, a request is
written into the request crossing at core edge 14, counting the handshake of
the event that made the VOQ eligible as edge 0. Each bank scans for eligible
VOQs in groups of 16 consecutive word indices (with 8 banks, the VOQs whose
destinations share bits 7:4), and the write comes at edge 11 instead when the
bank's last request was for a VOQ of the same group, or the VOQ is in group 0
and its bank has made no request since a core reset. ``req_valid`` then
rises, with ``req_voq`` naming the VOQ, at the third rising edge of
``fab_clk`` after that core edge. In silicon the synchronizer can add one
fabric cycle when the two edges come close.

These figures follow from the pipeline. An enqueue's op writes ``eligible``
at edge 7, one edge after its W stage. The scan loads a VOQ of its current
group one edge later and needs four edges to move to another group, and the
pick, the output register and the write into the crossing take one edge
each. On the fabric side, two edges pass the write through the synchronizer
and the third loads the ``req_`` register.

Configuration
-------------

A configuration beat is a transfer on ``enq_`` with ``enq_cfg`` high. Its
opcode is ``enq_op``, its address ``enq_voq`` and its write data
``enq_data``. Only one configuration access is in progress at a time: a
second configuration beat is taken into the port register and waits there,
and ``enq_ready`` stays low until the first one's reply has been sent, so
every enqueue behind it waits too.

.. list-table::
   :header-rows: 1

   * - ``enq_op``
     - access
     - address
     - reply data
   * - 0
     - VOQ read
     - VOQ
     - the word's data bits as written back by the op, bits 56:0
   * - 1
     - VOQ write
     - VOQ
     - the word's data bits as written by the op
   * - 2
     - VOQ raw write
     - VOQ
     - 0
   * - 3
     - profile read
     - profile register
     - the level in bits 23:0, and 0 in bits 63:24
   * - 4
     - profile write
     - profile register
     - 0
   * - 5
     - VOQ read and clear
     - VOQ
     - the word's data bits 56:0 as a VOQ read would write them back, with
       the sticky flags as they stood
   * - 6
     - request pause (from release 1.4)
     - any, returned in ``stat_voq``
     - 0
   * - 7
     - reserved
     - 
     - rejected

A profile register address is ``enq_voq[4:0]``: bits 2:0 select the profile
and bits 4:3 the level (0 off, 1 on, 2 request). Level 3 is rejected. A
profile write takes ``enq_data[23:0]``.

Opcode 5 is implemented from release 1.1 on (see Releases). VOQ accesses
(opcodes 0, 1, 2 and 5) enter the VOQ's bank in order with the enqueues, so a
read sees every enqueue of that VOQ accepted before it and none accepted after
it. Its order against dequeues and grants is free. A VOQ access is an op of
its own, never merged with events, and is evaluated against the thresholds.

- A VOQ read leaves the word's data as it is, apart from a corrected bit and
  a change of ``xoff`` from the evaluation.
- A VOQ read and clear is evaluated like a VOQ read, and its reply shows the
  word as a VOQ read would write it back. The sticky flags (bits 56:52) in
  the reply are as they stood, so a flag raised by any op applied before it
  shows, and so does a single-bit error that this op corrects itself. The
  word written back has bits 56:52 cleared and every other data bit as a VOQ
  read would write it. An op on that VOQ applied after it sees the flags
  clear, whether its word is forwarded or read from the SRAM, and a flag
  raised by a later op is set again as usual. Software can therefore clear
  the flags under traffic, which a VOQ write cannot do without losing the
  events applied between the software's read and its write.
- A VOQ write replaces data bits 50:0 and 56:52 with ``enq_data`` and keeps
  the live ``xoff`` bit, so the evaluation reports any change of state that
  the new depth causes.
- A VOQ raw write stores ``enq_data`` as the codeword, unchanged and
  unchecked. It reads no word, so it judges none and sends no record. Its
  bank then starts no op for five cycles, so the next op on
  that VOQ reads the planted codeword through ECC. A raw write sends no
  flow change and leaves ``eligible`` as it was, so a raw write whose
  ``xoff`` differs from the live state leaves egress out of step until the
  next change. Raw writes are meant for tests.
- A profile write changes the level in both copies and then sweeps every
  word of every bank with an op that carries no event, so that ``eligible``
  and ``xoff`` follow the new level even for idle VOQs. Its reply is sent
  when every bank has finished the sweep. A sweep op takes a bank's idle
  issue slots, and also one slot in 16 (in 8 with four banks) when the bank
  has had no idle slot, so a sweep ends within 4,096 cycles under any
  load.

Request pause
~~~~~~~~~~~~~

From release 1.4 on, software can stop the block's credit requests while
the fabric scheduler is reconfigured, without a reset and without losing any
VOQ's state. Opcode 6 writes the request pause bit from ``enq_data[0]``: 1
pauses and 0 resumes. The other data bits and the address are not used. The
beat is answered with ``stat_kind`` 1, the beat's address in ``stat_voq``
and ``stat_data`` 0, and it starts no op on any word. A pause written while
the block is paused, or a resume while it runs, changes nothing but is
answered the same way.

While the bit is set, no VOQ request is written into the request crossing.
The bit is written at least one core edge before the reply is presented.
Counting the core edge at which the reply is first presented on ``stat_``
(``stat_valid`` high with that record) as edge 0, no request enters the
crossing at edge 0 or later until a resume clears the bit. Requests already
in the crossing are still presented on ``req_`` as usual, so at most nine
requests appear on ``req_`` after edge 0: the eight that the crossing holds
and the one on ``req_``. The bit clears at the same point of a resume's reply, so
requests can enter the crossing again before that reply is presented.

Everything else goes on during a pause. Every op writes ``eligible`` as
usual, grants are applied and clear ``pending`` as usual, and enqueues,
dequeues, grants and status records keep their throughput and latency. A
request in the output register in front of the crossing stays there, with
its VOQ's ``pending`` set, and enters the crossing after the resume. A VOQ
that has been picked but not yet issued still has ``pending`` clear. It
moves into the output register if that is empty and then waits there, and
otherwise waits in the pick, which lets it go if an op clears its
``eligible`` bit. So at most one VOQ has ``pending`` set for a request that
has not yet entered the crossing. A grant for that VOQ clears ``pending``
all the same, so a scheduler that grants it during the pause gets a second
request for it after the resume.

After the resume, every VOQ that is eligible and not pending is requested
under the usual rules, including one that became eligible, or whose grant
arrived, during the pause. The request held in the output register enters
the crossing at edge 0 of the resume's reply at the latest, when the
crossing has room and no fabric reset is in progress.

.. list-table::
   :header-rows: 1

   * - event during a pause
     - outcome
   * - core reset
     - the bit clears with the rest of the core state, so software takes
       every core reset as a resume; a pause beat whose reply has not left
       when the core logic enters reset is discarded without a reply
   * - fabric reset
     - the bit stays set; the reset clears ``pending``, the crossing and the
       request in the output register as usual, and the VOQs are requested
       again after the resume
   * - a second configuration beat
     - waits at the port until the pause beat's reply has been sent, as
       behind any configuration beat
   * - opcode 7, or a profile access to level 3
     - rejected, as outside a pause

Uncorrectable errors
--------------------

ECC is judged only on an op that takes its operand from the SRAM, because no
op still in flight ahead of it names the same VOQ. A single-bit error is
corrected, the word is written back with ``ecc_corrected`` set, and no record
is sent. This holds for a VOQ write too: the flag is set in the written word
whatever the write data holds in bit 55. A VOQ read and clear that corrects a
single-bit error shows ``ecc_corrected`` set in its reply and writes the word
back with the flag clear, as it does every sticky flag. On an uncorrectable
error the op's own update (its events, or a VOQ write's data) is discarded,
and the word becomes the reset word with ``ecc_uncorrectable`` set. The VOQ's
``eligible`` bit clears. One error record
is sent in place of any flow change, and its ``stat_on`` is the VOQ's state
after the op (on, since the reset word's ``xoff`` is 0). Egress must apply
that state as it would a flow change. A grant in the discarded op still
clears ``pending``. A configuration access that meets an uncorrectable error
still gets its reply, whose data shows the replaced word.

A VOQ read and clear that meets an uncorrectable error behaves as any op
does. Its own update, the clear, is discarded, and the word becomes the reset
word with ``ecc_uncorrectable`` set. One error record is sent, and the reply
shows the replaced word (``stat_data`` 0x0100000000000000).

Status records
--------------

.. list-table::
   :header-rows: 1

   * - ``stat_kind``
     - record
     - ``stat_voq``
     - ``stat_on``
     - ``stat_data``
   * - 0
     - flow change
     - VOQ
     - new state
     - 0
   * - 1
     - configuration reply
     - the beat's address
     - 0
     - reply data
   * - 2
     - uncorrectable error
     - VOQ
     - state after the op
     - 0
   * - 3
     - configuration rejected
     - the beat's address
     - 0
     - 0

Records of one VOQ leave in the order of their ops. The order between banks,
and between a configuration access's reply and the flow change or error
record that its own op causes, is free.

Without contention, a flow change is presented on ``stat_`` 9 core cycles
after the handshake of the enqueue that caused it (the bound is 11). When
``stat_ready`` is low, records wait in the block. A bank then stops starting
ops once its record buffer cannot take the records of every op in flight, its
queues fill, and the ready of each port that feeds it falls. No record is
ever lost.

Throughput
----------

With events on distinct banks, the block accepts one enqueue and one dequeue
in every core cycle and one grant in every fabric cycle, indefinitely. Each
bank retires one op per core cycle.

Resets
------

Each reset is synchronized in its own clock domain. Both clocks must run
while either reset is asserted. Outside a reset the fabric clock may stop.
The core ports keep running, and requests wait in the crossing until it runs
again. Each reset must be held low for at least 18 core cycles and 16 fabric
cycles (20 ns at the rated periods), so that every synchronizer and
handshake below completes. The function holds at any ratio of the two
clocks, and the throughput figures hold at the rated periods.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - ports
   * - ``core_rst_n`` alone
     - every VOQ word (rewritten to the reset word), profiles, ``eligible``,
       ``pending``, queues and record buffers; both crossing FIFOs on both
       sides
     - ``enq_ready`` and ``deq_ready`` fall within 4 core cycles of the
       reset's fall. ``grant_ready`` and ``req_valid`` fall before any core
       logic behind them enters reset, and the core logic, ``stat_valid``
       included, is in reset within 16 core cycles of the reset's fall.
   * - ``fab_rst_n`` alone
     - both crossing FIFOs on both sides, and ``pending``; VOQ words and
       profiles are kept
     - ``grant_ready`` and ``req_valid`` fall within 4 fabric cycles; the
       core ports keep running
   * - both
     - as ``core_rst_n``
     - as ``core_rst_n``

After ``core_rst_n`` rises, the banks write all 2,048 reset words in 128
cycles, all macros in parallel. Only then do ``enq_ready`` and ``deq_ready``
rise, and ``grant_ready`` follows once the fabric side has seen the end of
the initialization. After ``fab_rst_n`` alone rises, ``grant_ready`` rises
once the core side has flushed its halves of the FIFOs. No port accepts a
transfer while the logic behind it, on either side of a crossing, is in reset
or initializing.

A core reset reaches the fabric side first: ``grant_ready`` and ``req_valid``
are low, and the fabric side has acknowledged this back to the core, before
the core logic enters reset. Grants accepted before that are discarded with
the rest of the core state.

A fabric reset alone marks every grant already inside the core, in the
crossbar, in its bank queue or in a pipeline stage, as stale. That includes a
grant read from the crossing FIFO in the cycle in which the core side sees
the reset. While the core side of a fabric reset is in progress, no request
is issued and every ``pending`` bit is cleared, so the reset's clear wins
over a request issued in the same cycle. A stale grant adds its credits
to the balance but does not clear ``pending``, because the request that it
answers was cleared by the reset and may already have been issued again.
Grants still in the crossing FIFO and requests not yet sent are discarded:
at most the 8 grants in the crossing FIFO and the one in the ``grant_``
port register, and any taken after ``fab_rst_n`` fell.
Every VOQ that is still eligible is requested again once the fabric side
is out of reset.

The fabric scheduler must drop every outstanding request of the block when
either reset is asserted, including any that it takes while the reset is
asserted, and must send at most one grant for each request.
The block cannot see a request that the scheduler keeps across a core reset,
and after the reset it requests that VOQ again.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - enqueue, dequeue and grant of one VOQ at one bank
     - merged into one op where they are at their queue heads together;
       otherwise applied one by one, dequeue after its enqueue
   * - two ops of one VOQ at distance 1 to 6 cycles
     - the younger op sees the older op's word as written, including its
       ``xoff`` and any ECC replacement
   * - a configuration access and events on one VOQ
     - ordered with enqueues; free against dequeues and grants
   * - a profile write and ops on its profile
     - an op whose operand is selected before the change uses the old
       levels, one after it the new; the sweep then evaluates every word
       again
   * - a raw write and a following op other than a raw write on that VOQ
     - the op reads the raw codeword from the SRAM and judges it
   * - a read and clear and a following op on that VOQ, at any distance
     - the op sees bits 56:52 clear, and a flag that it raises is set again
   * - a new request and a grant's clear of one VOQ in one cycle
     - ``pending`` stays set
   * - a fabric reset and a grant inside the core
     - the grant is stale: credits added, ``pending`` kept
   * - a reset during a transfer between the clocks
     - the transfer is discarded whole; no half of it arrives
   * - a pause beat and a request in the output register
     - the request waits there, ``pending`` set, and enters the crossing
       after the resume
   * - a pause beat and a VOQ in the pick
     - ``pending`` stays clear until the VOQ is issued into the output
       register; it is dropped from the pick if it stops being eligible
   * - a pause beat and a core reset
     - the bit is clear after the reset whether or not the beat was
       answered; a beat accepted before ``enq_ready`` fell can still be
       answered before the core logic enters reset
   * - a grant during a pause for the VOQ held in the output register
     - ``pending`` clears, and the VOQ is requested again after the resume

Releases
--------

This document describes release 2.0. Release 1.4 behaves the same at every
port but one: its status merge can send a VOQ access's reply ahead of a flow
change or error record of an earlier op of that VOQ, or behind a record of a
later one, when records wait in the status merge (see Status records).
Releases 1.0.1 to 1.3.1 share that fault. Release 1.1 behaves as release 1.4
except for opcode 6, and release 1.0.1 also differs in opcode 5.
Release 1.2 is release 1.1 for a core clock of 1,100 MHz: the same function,
cycle for cycle, the same ports and pins, and the same port budgets in
picoseconds, which leave less of the shorter core cycle inside the block
(*DOWNY-VQM integration notes*, section "Release 1.2, the 1,100 MHz grade").
Releases 1.3 and 1.3.1 have release 1.1's function, cycle for cycle, with
gated macro clocks and, in release 1.3.1, spare cells.

.. list-table::
   :header-rows: 1

   * - ``enq_op``
     - release 1.0.1
     - releases 1.1 to 1.3.1
     - releases 1.4 and 2.0
   * - 0 to 4
     - as described above
     - as described above
     - as described above
   * - 5
     - rejected: one record with ``stat_kind`` 3 and ``stat_data`` 0, and
       no op on any word
     - VOQ read and clear
     - VOQ read and clear
   * - 6
     - rejected
     - rejected
     - request pause
   * - 7
     - rejected
     - rejected
     - rejected
