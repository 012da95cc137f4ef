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

Each run that decided something has a record of its own, under the run's
name (*P1: first placement of the full design*, *P2: after the first RTL
timing fixes*, *P3: unit regions, margin in synthesis, two-level arbitration*, *S1 and S2:
the first whole sign-offs*, *S3: whole sign-off of the routed layout at RTL
freeze*, *S4: signed off from a clean checkout*). Rows S1 to S4 give
sign-off's own slacks over every mode and corner.
