T1 to T13: double spacing on the clock trunks
==============================================

Commit ebc9b94 took the double-spacing rule off every trunk net, because
with it the router changed M6 track through M4 and M5 among the profiles'
clock gates (S3), and S4 credited the setup gain of that run to the change
without analysis. A trunk at 900 MHz without extra spacing is exposed to
coupling that no check here judges, so the rule went back on and the
layer rule was met another way. Each trial was judged by the DFM check on
the routed DEF.

.. list-table::
   :header-rows: 1

   * - trial
     - double spacing on
     - placement
     - trunk below M6, away from pins
     - setup at SS (flow)
   * - T1
     - every trunk net
     - as S4, new grid
     - 103 shapes, 4.3 um, 17 places on 14 nets
     - +141.9 ps
   * - T3
     - every trunk net
     - the profiles' 48 clock gates 16 sites apart
     - 186 shapes, 11.3 um, 24 places on 17 nets
     - +93.2 ps
   * - T5
     - trunk nets above the clock gates
     - as T3
     - none
     - +103.6 ps
   * - T7
     - trunk nets above the clock gates
     - T7's reply merge rule
     - 5 shapes, 0.3 um, 1 place
     - +28.4 ps
   * - T9
     - trunk nets above the clock gates
     - as T3
     - none
     - +108.0 ps
   * - S5
     - trunk nets above the clock gates
     - M9 straps every 5.4 um
     - 5 shapes, 0.1 um, 1 place on ``clknet_4_0__f_core_clk``
     - +84.1 ps (sign-off)
   * - T12
     - no trunk net
     - as S5
     - none
     - +94.2 ps
   * - T13
     - trunk nets that touch no clock gate pin
     - as S5
     - none
     - +114.5 ps

The places of T1 and T3 were the nets out of the profiles' clock gates
(``_0165xx_``, ``_0166xx_``), which run from each gate to the three or four
leaf buffers of its gated tree among the gates' own registers. T1's report:

.. code-block:: text

   off-layer trunk route near _016613_: rect M5 at (65.760 80.991)
   off-layer trunk route near _016612_: wire M3 at (70.101 79.137)
   FAIL  core_clk: clock-layer violations: 103 shapes (4.3 um of wire) at 17 places on 14 nets

Double spacing on every trunk net above the gates (T5) passed on two
placements and missed by one place on a third (T7) and on the release
candidate S5, both times, as read then, on a net into the clock gates
(trial E1 later showed S5's to be a distribution net beside a supply via
stack, see *E1 to E3: the ECO stage on three layouts*). So the rule now
covers the distribution nets of the trunk only, from the root down to the
nets that feed the clock gates, and every net into or out of a clock gate
keeps the default rule. On S5's placement that gave no trunk wire below M6
(T13), and it is the rule of run S6. The gate padding of T3 stays.

Coupling
--------

``make trunk-coupling`` sums each trunk net's coupling capacitance in the
final SPEF (capacitance in pF):

.. code-block:: text

   T5    clock_trunk    214    0.64668    0.05545   8.6%  29.1%
         default        170    0.87887    0.19522  22.2%  48.9%
   T12   default        384    1.57296    0.28384  18.0%  59.9%
   T13   clock_trunk     48    0.30125    0.03384  11.2%  27.2%
         default        336    1.26398    0.23757  18.8%  49.6%

The columns are the rule, nets, total capacitance, coupling, the coupling
share and the worst net's share. In T13 the 48 double-spaced nets carry a
fifth of the trunk's capacitance, and 11.2% of it is coupling; over all
trunk nets the share is 17.3%, against 18.0% with no double spacing (T12).
The worst net, ``_016770_`` behind a profile clock gate, has 49.6%. None of
the project's checks turns coupling into delay or noise, so crosstalk on the
336 trunk nets with the default rule is not judged here.
