P1: first placement of the full design
======================================

The first run took the whole RTL through synthesis, the L floorplan, the
grid, scan insertion, placement and a global route. The flow scripts were
those of commit a032d08. The RTL was the working tree of that moment, which
was committed unchanged in 7104145 apart from the bank, whose W stage was
changed afterwards (effd2ad).

Synthesis gave 55,602 cells with 14,298 registers and 16 macros, against
a plan of about 52,000 instances. With ``NUM_BANKS`` = 4 the same RTL gave
39,517 cells, so 8 banks stay (nearer the plan, and the planned bank count).

Timing at placement missed by 217.6 ps, with 1,072 failing endpoints:

.. code-block:: text

   849  u_request.g_bank[*].g_word[*].pending_word_q   worst -217.6
    96  u_req_fifo.store                               worst -167.3
    76  g_bank[*].u_bank (w_code, elig_value)          worst -201.3
    19  u_status                                       worst -124.0

The request manager's issue decision fanned out to every pending bit and
straight into the request FIFO's storage. In the bank, the profile index left
the C register, crossed to the profile copy, selected 72 level bits and then
ran through the compares, the xoff bit and the check bits in one cycle. In
the status merge, ``stat_ready`` (400 ps input budget) ran through the FIFO
pops into the counters.

The global route left 83 tracks of overflow, 79 of them on M6, in the
channels of bank group L. 704 nets crossed the cut between the hub and bank
group L, against 1,813 derated tracks on M2, M4 and M6 (39%).

Fixes that followed: the levels are registered in C (effd2ad), the request
output is registered and the pending bit set one edge after the issue, and
``stat_`` has a skid register (2725d43). Nothing was routed, and hold was not
timed.
