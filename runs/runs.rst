Runs
====

One row for each run of the flow that decided something. Timing is setup at
the SS corner in ``func`` mode, 5% derates and 3% uncertainty, with ideal
clocks until the clock tree exists. Overflow is the global router's, in
tracks. Area is standard cells with taps, without the 16 macros
(4,494 um2).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - P1
     - a032d08 (RTL of the working tree, see record)
     - global route
     - -217.6
     - -86,296
     - not timed
     - 83
     - not routed
     - 9,833
   * - P2
     - 2725d43
     - global route
     - -427.3
     - -27,274
     - not timed
     - 153
     - not routed
     - 10,431
   * - P3
     - d7946e6
     - global route
     - +69.6
     - 0
     - not timed
     - 125
     - not routed
     - 10,351
   * - S1
     - d7946e6 (RTL a3f9f27)
     - routed, whole sign-off
     - +128.5
     - 0
     - +0.8
     - not read
     - 0 router, 161 M6.W.2 in the deck
     - 10,749
   * - S2
     - af05daf
     - routed, whole sign-off
     - +89.3
     - 0
     - +8.1
     - not read
     - 0
     - 10,831
   * - S3
     - b602b3f
     - routed, whole sign-off
     - +51.6
     - 0
     - +8.4
     - 145
     - 0
     - 10,854
   * - S4
     - a43c0dc
     - clean checkout to GDS, whole sign-off passed
     - +123.7
     - 0
     - +8.9
     - 144
     - 0
     - 10,852
   * - T1
     - working tree of 0cfb254 with the new grid and the trunk rule on every trunk net
     - routed
     - +141.9
     - 0
     - +7.4
     - 160
     - 0 router
     - 10,780
   * - T2
     - T1 with the reply merge of 38bb52a, first region rule
     - global route
     - not read
     - not read
     - not read
     - 90
     - not routed
     - not read
   * - T3
     - T2 with the region rule of 38bb52a and the gate padding
     - routed
     - +93.2
     - 0
     - +8.9
     - 21
     - 0 router
     - not read
   * - T4
     - T3 with the upper group's merges left to the vote
     - global route
     - +54.7
     - 0
     - +9.3
     - 84
     - not routed
     - 10,776
   * - T5
     - T3's placement with the trunk rule of 50a13a6
     - routed
     - +103.6
     - 0
     - +9.4
     - 30
     - 0 router
     - 10,847
   * - T6
     - T3 with merges at the last bank but one
     - global route
     - +69.3
     - 0
     - +9.5
     - 27
     - not routed
     - 10,805
   * - T7
     - T6's rule for both groups
     - routed
     - +28.4
     - 0
     - +9.2
     - 27
     - 0 router
     - 10,901
   * - T8
     - T7 with the wider decode rule
     - global route
     - +64.8
     - 0
     - +9.8
     - 46
     - not routed
     - not read
   * - T9
     - working tree of a75f354
     - routed
     - +108.0
     - 0
     - +9.2
     - 32
     - 0 router
     - not read
   * - T10
     - b42e354 in the project's folder
     - routed, whole sign-off failed (drop 2.41% on VDD, record)
     - +120.1
     - 0
     - +9.0
     - 32
     - 0
     - 10,895
   * - T11
     - T10's layout with M9 straps every 5.4 um
     - sign-off's drop check alone (0.87%, 0.68%)
     - not timed
     - not timed
     - not timed
     - not routed again
     - not run
     - 10,895
   * - S5
     - 2276b44
     - clean checkout to GDS, whole sign-off passed, DFM check failed (1 trunk place below M6)
     - +84.1
     - 0
     - +8.0
     - 32
     - 0
     - 10,893
   * - T12
     - S5's placement, no double spacing on the trunk
     - routed
     - +94.2
     - 0
     - +9.3
     - 30
     - 0 router
     - not read
   * - T13
     - S5's placement, double spacing on the distribution nets (ffd3276)
     - routed
     - +114.5
     - 0
     - +9.1
     - 17
     - 0 router
     - not read
   * - S6
     - ffd3276
     - clean checkout to GDS, whole sign-off and every own check passed (release 1.0)
     - +127.5
     - 0
     - +8.9
     - 17
     - 0
     - 10,898
   * - R1
     - 4abdfc2 (code ffd3276), default thread counts
     - clean checkout to GDS, whole sign-off and every own check passed
     - +127.5
     - 0
     - +8.9
     - 17
     - 0
     - 10,898
   * - T14
     - 4abdfc2 with every track beside a reserved one blocked (scratch)
     - global route
     - -67.5
     - not read
     - +9.2
     - 440
     - not routed
     - not read
   * - T15
     - 4abdfc2 with an obstruction on every reserved track (scratch)
     - routed
     - not read
     - not read
     - not read
     - not read
     - 0 router
     - not read
   * - E1
     - ebe138b with S5's trunk rule (scratch)
     - routed, ECO, final
     - +84.1
     - 0
     - +8.7
     - 32
     - 0 router
     - 10,847
   * - E2
     - ebe138b with double spacing on every trunk net (scratch)
     - routed, ECO, final
     - +98.4
     - 0
     - +9.1
     - 44
     - 0 router
     - 10,841
   * - E3
     - fe2f0d6 and 60a9e39's ECO stage, hold margin 15 ps (scratch)
     - routed, ECO, final
     - +127.5
     - 0
     - +15.3
     - 17
     - 0 router
     - 11,006
   * - S7
     - db3d29b
     - clean checkout to GDS, whole sign-off and every own check passed
     - +127.5
     - 0
     - +8.9
     - 17
     - 0
     - 10,898
   * - S8
     - b7ee51b (release 1.0.1)
     - clean checkout to GDS, whole sign-off and every own check passed
     - +127.5
     - 0
     - +8.9
     - 17
     - 0
     - 10,898
   * - R2
     - 0e27528 (release 1.0.1 with its records)
     - clean clone, plain ``make signoff``, whole sign-off and every own check passed
     - +127.5
     - 0
     - +8.9
     - 17
     - 0
     - 10,898
   * - S9
     - de60483 (release 1.0.1 and the ECO of release 1.1)
     - clean clone, ``make signoff SIGNOFF_FLAGS=--record``: release 1.0.1's
       sign-off and every own check passed
     - +127.5
     - 0
     - +8.9
     - 17
     - 0
     - 10,898
   * - ECO1
     - de60483, in run S9
     - release 1.1: read-and-clear ECO on release 1.0.1's final database,
       its own sign-off with the [frozen] table and every own check passed
     - +127.5
     - 0
     - +8.9
     - not run again (17 in the start)
     - 0
     - 10,938

   * - R3
     - 2eb61e2 (release 1.1 with its records)
     - clean clone, plain ``make signoff``: both sign-offs and every own
       check passed
     - +127.5
     - 0
     - +8.9
     - 17
     - 0
     - 10,938

   * - G1
     - bdf987f (1,100 MHz grade, the release's settings)
     - routed; sign-off's timing checks only; pins not release 1.0.1's
     - +36.3 (sign-off)
     - 0
     - +8.7
     - 99
     - not run
     - 10,805
   * - G3
     - 0e796fc (release 1.0.1's pins, no full adders)
     - routed, the flow's own figures
     - +21.9
     - 0
     - +8.6
     - 64
     - not run
     - 10,902
   * - G5
     - 6c42ca1 (placement density, routability, status region)
     - whole sign-off of the grade at 909 ps: every check passed but the
       record, which needs its first ``--record``; every own check passed
     - +42.9
     - 0
     - +7.0
     - 31
     - 0
     - 11,076

   * - S10
     - 7aff59f (releases 1.0.1, 1.1 and 1.2)
     - clean clone, ``make signoff SIGNOFF_FLAGS=--record``: all three
       sign-offs and every own check passed; the grade's row
     - +42.9
     - 0
     - +7.0
     - 31
     - 0
     - 11,076

   * - R4
     - c44d9b3 (release 1.2 with its records)
     - clean clone, plain ``make signoff``: all three sign-offs and every
       own check passed; the grade's row
     - +42.9
     - 0
     - +7.0
     - 31
     - 0
     - 11,076

   * - L1
     - 93cb530 (release 1.3, the release's settings)
     - routed, the flow's own figures
     - +90.2
     - 0
     - +8.6
     - 77
     - 0
     - not read
   * - L2
     - c6bf31a (merge strip, density 0.58)
     - whole sign-off of release 1.3: every check passed but the record,
       which needs its first ``--record``; power 70.99 mW
     - +142.9
     - 0
     - +7.8
     - 35
     - 0
     - 10,930
   * - W1
     - 020297a, on the final layouts of S10 (release 1.1) and L2
     - own power at TT over the workload run, its heaviest 389 cycles and
       the initialization (139.2, 150.7, 137.2 and 71.1, 112.7, 99.2 mW)
     - not timed
     - 
     - 
     - 
     - 
     - 

   * - S11
     - c2e59a2 (releases 1.0.1, 1.1, 1.2 and 1.3)
     - clean clone, ``make signoff SIGNOFF_FLAGS=--record``: all four
       sign-offs and every own check passed; release 1.3's row
     - +142.9
     - 0
     - +7.8
     - 35
     - 0
     - 10,930
   * - PA1
     - d309699 (RTL of bdc3562, release 1.4)
     - synthesis of releases 1.3 and 1.4 and release 1.4's RTL checks;
       56,842 and 56,469 cells, 8,849.7 and 8,817.3 um2 without macros
       and taps
     - not timed
     - 
     - 
     - 
     - 
     - 
   * - PA2
     - 9e9dc17 (release 1.4's RTL of bdc3562)
     - release 1.4's model and bench: sign-off's lock, design and bench on
       releases 1.1, 1.3 and 1.4, the pause run, and seven faulty copies
       refused
     - not timed
     - 
     - 
     - 
     - 
     - 

   * - B1
     - be8b0a4 (bench patch fc438ed), before: 11b3297's bench patch
     - ``make bench-reset-seeds``: ``reset_core`` on release 1.1's and
       1.3's RTL passes 150 of 150 Verilator and 15 of 15 four-state seeds
       (117 and 9 before); ``reset_both`` 150 and 15, but 13 of 15
       four-state seeds on release 1.1 (unknown ``enq_ready``, open)
     - not timed
     - 
     - 
     - 
     - 
     - 

   * - R5
     - 11b3297 (release 1.3 with its records)
     - clean clone, plain ``make signoff``: all four sign-offs and every
       own check passed; release 1.3's row (made outside the repository's
       sessions, from its reported figures)
     - +142.9
     - 0
     - +7.8
     - not reported
     - 0
     - 10,930
   * - SP1a
     - uncommitted, the scripts of 2cf24d3 with two inverters a cluster
     - routed, overflow and the spare check (its timing reports were
       overwritten by SP1)
     - not kept
     - 
     - not kept
     - 62
     - 0
     - not read
   * - SP1
     - 465edc5 (release 1.3.1, 38 spare clusters)
     - whole sign-off of release 1.3.1: every check passed but the record,
       which needs its first ``--record``; power 70.54 mW; 18 own checks
       passed
     - +83.3
     - 0
     - +9.4
     - 73
     - 0
     - 10,980
   * - PM1
     - e0ac278 (release 1.4's change), judged at 555a4c0
     - metal-only change of SP1's layout, 13 spares and 26 nets on M1 to
       M5; whole sign-off: frozen passed with no cell added, every check
       passed but the record, which needs its first ``--record``
     - +83.3
     - 0
     - +9.4
     - base's
     - 0
     - 10,980
   * - S12
     - 2224e8d (releases 1.0.1 to 1.4)
     - clean clone, ``make signoff SIGNOFF_FLAGS=--record``: six SIGNOFF
       PASS and 93 own checks passed in 141 minutes; the row is release
       1.4's
     - +83.3
     - 0
     - +9.4
     - base's
     - 0
     - 10,980
   * - R6
     - 9d36327 (release 1.4 with its records)
     - clean clone, plain ``make signoff``: six SIGNOFF PASS, 92 own checks
       passed and ``pause-model-test`` failed without pytest (71 passed
       once it was installed); release 1.4's row (made outside the
       repository's sessions, from its reported figures)
     - +83.3
     - 0
     - +9.4
     - not reported
     - 0
     - 10,980
   * - X1
     - 930c425 (the mended macro model), before: the model of 248c624
     - ``make bench-reset-seeds``: ``reset_core`` and ``reset_both`` on
       release 1.1's and 1.3's RTL pass 150 of 150 Verilator and 15 of 15
       four-state seeds (``reset_both`` 13 of 15 four-state seeds on
       release 1.1 before); the model's unknown for a collision read now
       comes after the read edge
     - not timed
     - 
     - 
     - 
     - 
     - 
   * - RC1
     - uncommitted, the scripts of fb8c176 with one density over the die
     - global route after placement (release 2.0, the rectangle)
     - +37.1
     - 0
     - not timed
     - 128 (placement)
     - not routed
     - not read
   * - RC2
     - fb8c176 (weights on the east side's densities)
     - global route after placement
     - +29.7
     - 0
     - not timed
     - 110 (placement)
     - not routed
     - not read
   * - RC3
     - uncommitted, RC2 with density 0.50 and routability-driven placement
     - global route after placement
     - +31.8
     - 0
     - not timed
     - 128 (placement)
     - not routed
     - not read
   * - RC4
     - uncommitted, RC2 with 48 candidate nets for the macro clock
     - routed; 665 router faults at banks 3's and 7's east macros,
       extraction refused
     - not reached
     - 
     - not reached
     - 60
     - 665
     - not read
   * - RC5
     - uncommitted, pin columns right on an M5 track
     - routed, 2,701 router faults along the east macros' pins
     - not reached
     - 
     - not reached
     - not kept
     - 2,701
     - not read
   * - RC6
     - uncommitted, east macros' pin columns 18 nm off an M5 track
     - routed and extracted; 77 M6 pads beside reserved tracks
     - +97.7
     - 0
     - +8.9
     - 77
     - 10
     - not read
   * - RC7
     - e5856f9 (every macro 18 nm off, group U 4.2 um down, M8 offset 5.0)
     - routed and extracted
     - +27.9
     - 0
     - +9.4
     - 93
     - 0
     - not read
   * - RC8
     - ef5dd22 (profile and status cells padded)
     - routed and extracted; own checks passed
     - +109.1
     - 0
     - +8.4
     - 54
     - 0
     - not read
   * - RS1
     - e5856f9, RC7's layout, macro model of 248c624
     - whole sign-off: every check passed but the record, which needs its
       first ``--record``; 1,235 s at 8 threads
     - +35.2
     - 0
     - +9.0
     - 93
     - 0
     - 10,968
   * - RS2
     - ef5dd22 and the model of X1, RC8's layout (rebuilt beside it)
     - whole sign-off as RS1, 833 s at 14 threads
     - +128.7
     - 0
     - +8.3
     - 54
     - 0
     - 11,012
   * - S13
     - a83a2c4 (releases 1.0.1 to 2.0)
     - clean clone, ``make signoff SIGNOFF_FLAGS=--record``: seven SIGNOFF
       PASS and 124 own checks passed in 119 minutes; the row is release
       2.0's
     - +128.7
     - 0
     - +8.3
     - 54
     - 0
     - 11,012
   * - RO1
     - a2d946b (release 2.0 with the first reply-order mend)
     - routed and extracted; sign-off stopped after the mend's review
     - +74.0
     - 0
     - +8.6
     - 76
     - 0
     - not read
   * - RO2
     - 530f8db (the reply-order mend as it stands)
     - routed and extracted
     - +49.5
     - 0
     - +9.3
     - 35
     - 0
     - 10,886
   * - RS3
     - RO2's layout, read at 9fdb169
     - whole sign-off: every check passed but the record, since release
       2.0's figures moved; about 47 minutes at 8 threads beside other runs
     - +62.9
     - 0
     - +8.9
     - 35
     - 0
     - 10,936
   * - S14
     - fb38d6b (releases 1.0.1 to 2.0, the locked record-order check)
     - clean clone, ``make signoff SIGNOFF_FLAGS=--record``: every build;
       SIGNOFF OPEN for releases 1.0.1, 1.2 and 1.3, FAIL for the ECO on
       its row names; stopped after 169 minutes before releases 1.3.1, 1.4
       and 2.0 were signed off; the row is release 2.0's build
     - not signed off
     - 
     - 
     - 35
     - 0
     - 10,886
   * - S14R
     - caa5388, S14's build of release 2.0 (RO2's layout)
     - whole sign-off with ``--record``: SIGNOFF PASS, 3,953 s at 8
       threads beside S14
     - +62.9
     - 0
     - +8.9
     - 35
     - 0
     - 10,936

Each run that decided something has a record of its own, under the run's
name (*P1: first placement of the full design*, *P2: after the first RTL
timing fixes*, *P3: unit regions, margin in synthesis, two-level arbitration*, *S1 and S2:
the first whole sign-offs*, *S3: whole sign-off of the routed layout at RTL
freeze*, *S4: signed off from a clean checkout*, *T1, T10, T11: a power grid
that leaves the reserved tracks free*, *T2 to T9: the cut between the hub and
bank group L*, *T1 to T13: double spacing on the clock trunks*,
*T5, T10: scan enable timed in shift mode*, *S5 and S6: release 1.0 from a
clean checkout*, *R1: release 1.0 rebuilt at the default thread counts*,
*E1 to E3: the ECO stage on three layouts*, *S7 and S8: release 1.0.1 from
a clean checkout*, *D1: DRC over more of the die*, *R2: release 1.0.1
rebuilt from a clean clone*, *ECO1: release 1.1, VOQ read and clear on
release 1.0.1's layout*, which also records S9, *R3: release 1.1 rebuilt
from a clean clone*, *G1 to G5: the 1,100 MHz grade*, which also gives the trials
G2, G4a, G4b, G5b, G6a and G6b, *S10: releases 1.0.1, 1.1 and 1.2 from a
clean clone*, *R4: release 1.2 rebuilt from a clean clone*, *L1 and L2: release 1.3,
gated macro clocks*, which also gives the trials L1b, L1c and L2a to L2e,
*W1: power in three windows of the workload run*, *S11: releases 1.0.1, 1.1,
1.2 and 1.3 from a clean clone*, *R5: release 1.3 rebuilt from a clean
clone*, *PA1: release 1.4's RTL, the request pause*, *PA2: release 1.4's
bench, the request pause*, *B1: the bench's reset fault*, *SP1: release
1.3.1 with spare cells*, which also gives SP1a, *PM1: release 1.4 in
metal*, *S12: releases 1.0.1 to 1.4 from a clean clone*, *R6: release 1.4 rebuilt
from a clean clone*, *X1: release 1.1's four-state reset_both fault*, *PR1: release
1.4's mask layers, equivalence and pause tests*, *RC1 to RC8: release 2.0 in the
rectangle*, which also records RS1 and RS2, *S13: releases 1.0.1 to 2.0 from a clean
clone*, *RO1 and RO2: release 2.0 with the reply order*, which also records
RS3, *S14: release 2.0 with the reply order from a clean clone*, which also
records S14R). Trials T14 and T15 are
described in *DOWNY-VQM integration notes*, section "Trunk wires beside the
reserved tracks".
Rows S1 to S13, S14R, T10, R1 to R6, E1 to E3, ECO1, G1, G5, L2, SP1, PM1, RS1 to RS3 give sign-off's own slacks over every
mode and corner. Rows T1 to T9, T12 to T15, G3, L1, SP1a, RC1 to RC8, RO1 and RO2 give the flow's own figures after its
extraction (routed) or at global route, where the overflow is the one after
the route stage's repair.
