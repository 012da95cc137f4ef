L1 and L2: release 1.3, gated macro clocks
==========================================

Release 1.3 is release 1.1's RTL with each macro's ``rclk`` and ``wclk``
gated by its port's registered enable (*DOWNY-VQM design plan*, section
"Release 1.3: gated macro clocks"), laid out anew in release 1.0.1's outline
and with its pins. Every stage is the release's own script, run with
``VQM_LAYOUT=lp`` in ``build/lp`` on the same 6 threads. Each trial was
judged at placement and at the route stage's global route.

L1: the release's settings
--------------------------

Synthesis gave 56,842 cells (the 32 gates and their tie cells over release
1.1's RTL) and placement a worst setup slack of -10.8 ps at SS, within 1% of
the period, against +28.5 ps on the release.

In the first trial the clock tree stage hung each macro's two ``ICGx1``
gates on the register tree. The gates drove the macro pins' 25 fF with a
382 ps edge, 168 ps after their clock at SS, so every macro arrived 56 to
153 ps after the registers' mean of 337.6 ps, whichever of its 16 nearest
tree nets fed it:

.. code-block:: text

   1328.5 ^ sram_clock_buffer_0/Y (BUFx12f_ASAP7_75t_L)
   1496.7 ^ g_bank[0].u_bank.g_macro[0].u_sram.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
            slew 382.0 ps

The stage now sizes the macro gates to ``ICGx8DC`` (LVT) before it picks the
feed. With that, every macro landed within 11.8 ps of the mean, and the
layout routed with +90.2 ps of setup and +8.6 ps of hold (flow's extraction,
SS and FF). Its global route ended 77 tracks over the derated capacity,
against the release's 17. 46 of them sat along the west edge of bank 2's
east macro (x 96 to 100 um, y 98 to 123 um), where the macro's read and
write data pins are, and 82 of the 120 congested gcell edges were on M6.
The nets there were mostly the upper group's reply merge (``d_far_word``,
``w_code`` and ``h1_word`` into chains of ``AO32`` cells) running from bank 1
to bank 3. Their merge cells sat between the macros, so the merge crossed
bank 2's macros on M6, the only horizontal layer open over a macro.

L2: the merge under the macros
------------------------------

The placement regions now give the upper group's merge cells of several
banks a strip 4 um high at the foot of the last bank's band
(``reply_merge_strip``), so that the merge runs below the macros. Trials
with it and with the grade's placement settings:

.. list-table::
   :header-rows: 1

   * - trial
     - placement settings
     - placed WNS
     - overflow (tracks)
   * - L1
     - release's
     - -10.8 ps
     - 77
   * - L1b
     - density 0.58, routability-driven, status region 90 um
     - -21.1 ps
     - 107 (route stage stopped)
   * - L1c
     - routability-driven
     - +30.3 ps
     - 68
   * - L2a
     - merge strip
     - +62.3 ps
     - 66
   * - L2b
     - merge strip, routability-driven
     - +114.2 ps
     - 120
   * - L2c
     - merge strip, status region 90 um
     - +45.8 ps
     - 41
   * - **L2**
     - **merge strip, density 0.58**
     - **+44.1 ps**
     - **35**
   * - L2d
     - merge strip, density 0.58, status region 90 um
     - +98.0 ps
     - 63
   * - L2e
     - merge strip 6 um, density 0.58
     - +85.5 ps
     - 57

The strip took the bank 2 edge from 46 tracks to 4 and M6's congested edges
from 82 to 26 (L2). What is left lies where the lower profile copy meets
banks 4 and 5 and the status merge (x 160 to 200 um, y 0 to 40 um, 15
tracks) and in the strip of bank 3 (x 100 to 120 um, y 80 to 100 um, 11
tracks), where 530 merge cells fill 60% of the strip. The grade's layout has
its overflow in the same lower corner. The other trials show how much the
count moves between placements of nearly the same netlist (35 to 120), so
L2's settings were kept for the reason above, not for the count. L2
repeats exactly from a clean build folder at 6 threads.

L2 routed with 0 detailed-route violations. The ECO stage found no trunk
wire below M6 and no timing miss and kept the routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1's layout, release 1.1's final (S10)
     - release 1.3 (L2)
   * - placed WNS (SS, ideal clocks)
     - +28.5 ps
     - +44.1 ps
   * - setup after the global-route repair (SS)
     - +99.1 ps
     - +117.7 ps
   * - routed setup / hold (flow's extraction)
     - +114.5 / +9.1 ps
     - +124.3 / +9.0 ps
   * - global-route overflow
     - 17 tracks
     - 35 tracks
   * - cells after layout / cell area
     - 66,046 / 10,892.2 um2
     - 65,953 / 10,882.8 um2
   * - SLVT share / hold-buffer share (finish stage)
     - 4.85% / 1.52%
     - 5.43% / 1.60%
   * - core_clk skew at SS, macro pins counted (finish stage)
     - 31.8 ps (macros 276.8 to 292.4 ps)
     - 21.1 ps (macros 251.6 to 271.4 ps)

Sign-off of L2
--------------

The whole sign-off of release 1.3 on L2 (``signoff run
signoff/downy_vqm_lp.toml``, 34 minutes at ``-j 8``) passed every check but
the record, which needs the configuration's first ``--record``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1097 s
   PASS  goals        7 of 7 items passed, 0 s   (power_mw 70.989, at most 90)
   PASS  mutants      2 of 2 items passed, 1852 s
           note: survivor 97 (control): vqm_request.sv:402: '~fab_flush' stuck at 1
   SIGNOFF FAIL downy_vqm_lp (not signed off): 28 passed; failed: record;
     not applicable: frozen, antenna, rebuilt, levels, faults

The worst paths, from sign-off's ``sta.tsv``:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst setup
     - worst hold
   * - func SS
     - +142.9 ps, ``c_word[3]`` to ``w_code[63]``, bank 3
     - +23.3 ps, scan path ``a_deq_len[0]`` to ``a_deq_len[9]``, bank 1
   * - func FF
     - +346.8 ps, ``deq_voq[3]`` to ``u_crossbar.deq_ready_q``
     - +8.6 ps, scan path between two ``eligible_word_q`` registers
   * - shift FF
     - +869.9 ps
     - +7.8 ps, ``scan_en`` to an ``eligible_word_q`` scan enable

At placement, L2's worst path runs from ``d_depth_delta[0]`` to
``c_word[22]`` in bank 7, the forwarding loop in C, as on the release.

Mutants were drawn from release 1.3's RTL: 30 of 30 caught over the whole
design, 19 of 20 in control logic, with the release's survivor 97, which
the committed proof covers.

Power on the workload at TT, by part (``power/instances.tsv``):

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1 (S10)
     - release 1.3 (L2)
   * - macros' clock and data pins
     - 77.44 mW
     - 8.81 mW
   * - macros' leakage
     - 2.06 mW
     - 2.06 mW
   * - sign-off's 3 mW a macro
     - 48.00 mW
     - 48.00 mW
   * - clock tree buffers, clock gates, macro clock buffers and gates
     - 4.64 + 0.57 + 0.44 mW
     - 5.36 + 0.57 + 0.17 + 0.08 mW
   * - registers
     - 4.34 mW
     - 4.35 mW
   * - combinational cells
     - 1.52 mW
     - 1.57 mW
   * - total
     - 139.04 mW
     - 70.99 mW

Each macro's internal power equals 2.69 pJ times its read and write duty
from sign-off's activity, within 0.004 mW (the data pins), so the gated
clock nets were annotated (*DOWNY-VQM design review*, case 20g). The clock
tree grew by 84 buffers and 0.72 mW, against the plan's estimate of no
change.

Where the clock tree grew
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder saw the same sinks in both releases: 15,027 on
``core_clk`` and 327 on ``fab_clk``. The macro clocks are taken off the nets
before the tree is built and hung on it afterwards through one BUFx12f per
macro, and in release 1.3 it is the gates' clock inputs that are moved, so
the 32 macro gates changed nothing that the builder works on. The macros'
own part became cheaper, because each BUFx12f now drives two gate inputs
instead of the two macro pins' 50 fF. The 84 buffers are all in the ungated
part of the ``core_clk`` tree and in the ``fab_clk`` tree. The cells on the
clock nets of the final netlists of S11 (release 1.1's layout is S10's,
release 1.3's is L2's), with sign-off's power of each from
``power/instances.tsv`` (``scripts/clock_tree_parts.py``):

.. list-table::
   :header-rows: 1

   * - part of the tree
     - release 1.1
     - release 1.3
   * - ``core_clk`` trunk above the register gates
     - 42 buffers, 0.45 mW
     - 178 buffers, 0.99 mW
   * - ``core_clk`` leaf buffers above the register gates (registers on
       the free clock, register gates and macro buffers)
     - 296 buffers, 3.52 mW
     - 429 buffers, 3.69 mW
   * - ``core_clk`` buffers behind the register gates
     - 726 buffers, 0.53 mW
     - 523 buffers, 0.52 mW
   * - ``fab_clk`` tree
     - 24 buffers, 0.15 mW
     - 42 buffers, 0.17 mW
   * - all tree buffers
     - 1,088 buffers, 4.64 mW
     - 1,172 buffers, 5.36 mW
   * - macro clock buffers (BUFx12f)
     - 16, 0.44 mW
     - 16, 0.17 mW
   * - macro gates (``ICGx8DC``)
     - none
     - 32, 0.08 mW
   * - register clock gates
     - 527, 0.57 mW
     - 527, 0.57 mW

The sinks being the same, the difference comes from where they lie.
Release 1.3 was placed anew, at density 0.58 instead of 0.62 and with the
merge strip, and on that placement the builder drew a wider tree above the
register gates and a smaller one behind them. Only 96 register gates have
buffers behind them instead of 143, the ``core_clk`` tree has 8 levels
instead of 9, and the registers' mean arrival at SS dropped from 338.5 to
300.5 ps with a skew of 21.1 ps instead of 30.7 ps (the clock tree stage's
``clock.rpt``). The trunk above the register gates carries 0.54 mW of the
growth. The ``fab_clk`` tree, which has no gate and no macro, also grew
from 24 to 42 buffers on the same 327 registers, which shows the
placement's effect alone. Why the builder chose a wider trunk for this
placement was not traced into the builder itself.

Timing around the macros, sign-off's ``sta.tsv`` in func mode:

.. list-table::
   :header-rows: 1

   * - path
     - release 1.1 (S10), SS / FF
     - release 1.3 (L2), SS / FF
   * - macro read into ``d_far_word``, setup
     - +161.8 / +482.3 ps
     - +152.9 / +497.1 ps
   * - into a macro pin, setup
     - +232.1 / +646.3 ps
     - +248.9 / +615.1 ps
   * - into a macro pin, hold
     - +86.6 / +15.5 ps
     - +55.5 / +9.3 ps
   * - into a macro gate's enable, setup (func and shift)
     - no gate
     - +668.3 / +889.0 ps, shift +9,290.7 / +9,511.4 ps
   * - into a macro gate's enable, hold (func and shift)
     - no gate
     - +120.3 / +47.0 ps

Unchecked
---------

- The overflow of 35 tracks stays over the release's 17 (pending,
  ``lp_route_overflow``). No seed study of the placement was made.
- The trials L1b to L2e were global routes only, and their layouts were not
  kept.
- The first trial of L1 (``ICGx1`` gates) was stopped in the ECO stage,
  and only its global route (62 tracks over) was read.
