P2: after the first RTL timing fixes
====================================

Commit 2725d43, the same flow as P1. Synthesis gave 58,625 cells with 15,014
registers.

The worst slack grew to -427.3 ps while the total fell from -86,296 to
-27,274 ps and the failing endpoints from 1,072 to 227. The pending-bit and
W-stage paths of P1 are gone. What fails now is long wiring:

.. code-block:: text

   74  g_bank[*].u_bank.c_word      C-stage loop, worst about -90
   67  u_status (stat_voq, skid)    worst -427.3
   56  u_request (slot_q, issued_q) worst -426.5
   21  u_config.reply_value_q       worst -57

The placement shows why. The flops of ``u_request`` spread over the whole
lower leg (x from 15 to 250 um between the 10th and 90th percentile), because
each bank's eligibility writes pull its bitmap bits toward that bank. The
status FIFOs spread from x 55 to 223 um, and each bank's logic sat beside,
not between, its macros (bank 0 at x 37 to 79 um, its macros at x 1 to
35 um). The round robins of the status merge and of the request manager then
cross that distance in one cycle through buffered 20 fF wires. The core reset
reaches data logic through five BUFx12 stages of a 15,000-load net.

Global route overflow rose to 153 tracks and 1,003 nets crossed the hub to
group L cut, because the request manager and the status merge now straddle
it.

Fixes that follow: placement regions by unit from the data flow, synthesis
with margin for wires, two-level arbitration in the status merge and the
request manager, a local reset register per unit, and the bank's C loop
restructured.
