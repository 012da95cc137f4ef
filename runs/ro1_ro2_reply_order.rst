RO1 and RO2: release 2.0 with the reply order
=============================================

The locked bench's hazard run gained a record-order check, which every
release failed: a VOQ access's reply went straight into the status merge's
reply register and met the records only at the output round robin, so it
could pass a record of an earlier op of its VOQ still in the bank FIFO or
group queue, and a later record could pass it when the round robin served
its group first. Release 2.0's copy now carries ``rect/status.patch``
(*DOWNY-VQM design plan*, section "Release 2.0: rectangular derivative",
subsection "Reply order"); releases 1.0.1 to 1.4 keep the old merge. Both
runs are fresh syntheses and layouts of release 2.0 with the release's own
settings, unchanged since RC8, on 6 threads.

::

   release 1.4's merge, hazard run:
   BENCH FAIL: ... read 0 cycles behind the enqueue that turns it off: records of VOQ 0x33f left as kinds 1 0, expected 0 then 1
   release 2.0's merge (RO2), sign-off's bench check:
   PASS  bench        16 of 16 items passed
   figures: bench_enq_per_cycle=1 bench_deq_per_cycle=1 bench_grant_per_fabric_cycle=1 bench_status_latency_cycles=9

RO1 laid out the first mend (commit a2d946b), which counted the op's own
record among the records ahead of the reply and held the bank's FIFO from
the time that count reached zero until the reply had left. The review of
that mend (*Design review*, cases 33a to 33f) showed that a reply whose own
op sent a record came 2 cycles later than in release 1.4 and delayed the
bank's next flow change to 11 cycles. RO1's sign-off was stopped after 26
minutes with every check passed so far; its mutant and coverage checks had
passed on their own (survivor 98, as before).

RO2 lays out the mend as it stands (commit 530f8db): the own record is not
counted, no bank is held, and an offered reply wins the output round robin.
Its RTL passes the locked bench, the status merge's unit bench at 8 and 4
banks (``make status-order-sim``, longest reply wait under saturation 68
and 36 cycles) with the old merge and two faulty copies refused (its
selftest), and a k-induction proof of the order at 8 and 4 banks (``make
proof-status-order``, 2 min 21 s) whose selftest refutes the old merge and
the copy without the reply's priority. RS3 is RO2's whole sign-off, on 8
threads beside other runs (about 47 minutes): every check passed but the
record, since release 2.0's figures moved.

::

   FAIL  record       17 of 19 items passed
           fail setup_slack_ns: 0.062869, recorded as 0.12865 (within 0.0222)
           fail wire_length_um: 5.6195e+05, recorded as 5.7444e+05 (within 1.15e+04)
   SIGNOFF FAIL downy_vqm_rect (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - RC8 and RS2 (release 2.0 before the mend)
     - RO1 (first mend, flow)
     - RO2 and RS3 (the mend)
   * - setup / hold, every mode and corner
     - +128.7 / +8.3 ps
     - +74.0 / +8.6 ps (flow)
     - +62.9 / +8.9 ps (flow +49.5 / +9.3)
   * - global-route overflow, gcells
     - 54, 49
     - 76, 70
     - 35, 33
   * - detailed routing
     - 0 violations
     - 0 violations
     - 0 violations
   * - cells after synthesis / cell area
     - 56,453 / 11,012 um2
     - not read
     - 56,330 / 10,936 um2
   * - power on the workload (TT, 3 mW a macro)
     - 71.00 mW
     - not run
     - 70.75 mW
   * - static drop, VDD / VSS
     - 0.32% / 0.31%
     - not run
     - 0.32% / 0.31%
   * - skew at SS / utilization after repair
     - 29.4 ps / 52.9%
     - not run
     - 33.9 ps / 52.7%

RS3's worst setup path is bank 4's far word into C (+62.9 ps at SS), the
bank pipeline as in every release, and its worst hold the request
manager's eligible bitmap inside bank 4's block (+8.9 ps at FF). The mend's
own paths are short: the worst, from bank 4's ``reply_valid`` through the
loading bank's FIFO count into ``u_status.reply_hold_q``, has 172.7 ps to
spare at SS in the flow's timing (``make rect-budget-paths``).

The overflow moved from 54 to 76 and then to 35 tracks with nothing but the
netlist changed. RO2's 35 lie at the pin edges of the east macros of banks 4
and 5 (31, 22 of them at bank 5's) and bank 0 (3), and one beside bank 5.
The row in ``tb/pending`` carries RO2's figure.

Not checked here
----------------

- RO1's cell count, power, drop and skew, since its sign-off was stopped.
- The own checks of RO2's layout ran in run S14, not here.
