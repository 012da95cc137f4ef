PM1: release 1.4 in metal
=========================

Release 1.4 is release 1.3.1 with the request pause, made as a change of
its metal layers from M1 to M5 (*DOWNY-VQM design plan*, section "Release
1.4: the request pause"). ``make pause-finish`` in the project's build made
it from release 1.3.1's final database (the layout of run SP1's scripts),
with the scripts of commit e0ac278, and ``signoff run
signoff/downy_vqm_lp-pause.toml -j 8`` judged it at commit 555a4c0 without
``--record``. This was the first attempt, and the change went into metal.

.. image:: pause_layout.png
   :width: 480
   :alt: routed layout of release 1.4, cells coloured by unit, macros in grey, spare clusters as white marks and the 13 spares that the change uses in red

Two trials came first. On release 1.3's final DEF one net was routed again
with every other net held as special wiring: the router left every other
wire where it was and its rule check found the same 10 supply findings on
M8 before and after. On an earlier base layout of release 1.3.1 the whole
change was mapped, edited, routed and loaded as here, with the same 13
spares and 26 nets.

The change
----------

The change's description at the base netlist's edge
(``pause/eco/patch.sv``) synthesized onto the spare cells' library into 12
gates and one flop. The mapping bound the full comparison to net
``_032676_`` by its function over the FIFO's pointer registers, and found
every path from the read pointer's copy to a register passing through it.
Each gate went to the free spare of its cell nearest what it joins
(``build/pause/eco/changes.txt``):

.. code-block:: text

   spare spare_11_aoi21_2 (AOI21xp5_ASAP7_75t_R) takes gate _14_ (AOI21xp5_ASAP7_75t_R), 20.4 um from the nearest pin it joins
   spare spare_11_oai21_2 (OAI21xp5_ASAP7_75t_R) takes gate _15_ (OAI21xp5_ASAP7_75t_R), 0.3 um from the nearest pin it joins
   spare spare_11_nand2_2 (NAND2xp5_ASAP7_75t_R) takes gate _13_ (NAND2xp5_ASAP7_75t_R), 0.6 um from the nearest pin it joins
   spare spare_5_nand2_1 (NAND2xp5_ASAP7_75t_R) takes gate _18_ (NAND2xp5_ASAP7_75t_R), 15.1 um from the nearest pin it joins
   spare spare_11_inv_4 (INVx1_ASAP7_75t_R) takes gate _16_ (INVx1_ASAP7_75t_R), 3.3 um from the nearest pin it joins
   spare spare_11_inv_2 (INVx1_ASAP7_75t_R) takes gate _12_ (INVx1_ASAP7_75t_R), 2.6 um from the nearest pin it joins
   spare spare_1_inv_3 (INVx1_ASAP7_75t_R) takes gate _17_ (INVx1_ASAP7_75t_R), 17.2 um from the nearest pin it joins
   spare spare_11_inv_3 (INVx1_ASAP7_75t_R) takes gate _19_ (INVx1_ASAP7_75t_R), 23.1 um from the nearest pin it joins
   spare spare_11_nand2_1 (NAND2xp5_ASAP7_75t_R) takes gate _20_ (NAND2xp5_ASAP7_75t_R), 0.9 um from the nearest pin it joins
   spare spare_11_oai21_1 (OAI21xp5_ASAP7_75t_R) takes gate _22_ (OAI21xp5_ASAP7_75t_R), 1.0 um from the nearest pin it joins
   spare spare_11_aoi21_1 (AOI21xp5_ASAP7_75t_R) takes gate _23_ (AOI21xp5_ASAP7_75t_R), 0.3 um from the nearest pin it joins
   spare spare_11_flop_1 (SDFHx1_ASAP7_75t_R) takes gate pause_q$_SDFFE_PP0P_ (DFFHQNx1_ASAP7_75t_R), 2.1 um from the nearest pin it joins
   spare spare_10_inv_1 (INVx1_ASAP7_75t_R) takes gate _21_ (INVx1_ASAP7_75t_R), 38.4 um from the nearest pin it joins
   net spare_11_flop_1_scan_q (spare_11_flop_1/QN, scan chain) also carries _01_
   _085659_/A1 moves from _032676_ to pause_fifo_full_paused
   remap54476/B moves from _032676_ to pause_fifo_full_paused

Cluster 11, beside the configuration unit's registers, gave ten of the 13
spares. The inverter on ``data_q[0]`` is the farthest, 38.4 um from that
register, because the data register sits with the banks that read it. The
78 edits made 12 new nets, and 26 nets were routed again: the 12 new ones,
the 8 base nets that gained or lost a pin, the bit's scan-chain net and the
5 tie nets whose spares were used. None of them had a wire above M5 in the
base. Mapping, edit, route and load took 10, 2, 6 and 2 seconds, and the
router's own rule check found 10 supply findings on M8 before and after.
The finish stage placed no filler, since no site changed.

Sign-off
--------

Every check passed but the record, which has no row for the new
configuration until a run with ``--record``:

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 606 s
   PASS  rtl          7 of 7 items passed, 896 s
   PASS  gatesim      24 of 24 items passed, 1263 s
   PASS  drc          3 of 3 items passed, 1418 s
   PASS  mutants      2 of 2 items passed, 1487 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL downy_vqm_lp-pause (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The frozen check found no change in ports, pins, pin order, outline, base
layers, clock tree, V0 and every layer from V5 up, with 0 cells added,
removed, resized or moved and 26 nets rerouted. Mutants were drawn from
release 1.4's RTL. All 30 of the whole design were caught, and 19 of the 20
in control logic, the survivor being mutant 98, the release's ``~fab_flush``
term of ``req_valid`` stuck at 1 (mutant 97 before).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.3.1 (SP1)
     - release 1.4 (PM1)
   * - power on the workload (TT)
     - 70.54 mW
     - 70.54 mW
   * - setup / hold, every mode and corner
     - +83.3 / +9.4 ps
     - +83.3 / +9.4 ps
   * - static drop, VDD
     - 0.43%
     - 0.43%
   * - cells after synthesis
     - 56,826
     - 56,453
   * - cell area
     - 10,980 um2
     - 10,980 um2

The new paths, from sign-off's timing of the ``func`` mode
(``timing/func/SS`` and ``FF``, ``sta.tsv``, which gives each endpoint's
worst path):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - the bit (``spare_11_flop_1/D``)
     - +586.6 ps, from ``data_q[0]``
     - +120.0 ps, from ``reset_q``
     - +846.3 ps
     - +47.4 ps
   * - reply kind bit 1 (``u_config.reply_kind_q[1]/D``)
     - +609.2 ps, from ``state_q[1]``
     - +154.0 ps, from ``op_q[2]``
     - +856.6 ps
     - +68.8 ps
   * - request FIFO entries, from the bit
     - +306.7 ps (``store[75]``)
     -
     -
     -
   * - request FIFO pointers (``wr_bin[0]``)
     - +482.8 ps, from the bit
     - +114.9 ps
     - +770.4 ps
     - +47.4 ps
   * - the next chain flop, from the bit (``spare_11_flop_2/SI``)
     -
     - +149.0 ps
     - +973.8 ps
     - +63.9 ps

No path through the change is within 300 ps of the clock at SS, and its
hold margins are those of the base's neighbouring paths.

Misses
------

- The project's own equivalence of the routed netlist against release 1.4's
  RTL (``make pause-equivalence-final``) ends undecided: the checker
  related no register once the bit's register carried the spare's name. It
  is kept as a listed miss outside the release's checks. Sign-off's
  equivalence and RTL checks proved the netlist.
- The proof that answers mutant 98 does not close by induction on release
  1.4's RTL (``make pause-proof-fab-flush``). With the configuration unit
  cut, the pause bit is a free input that masks ``req_ready`` while the core
  clock stands still, so the induction can hold an unreachable flushed
  state with a full output register for any depth (12 steps tried). The
  argument rests on reading the RTL: the mask only lowers ``req_ready`` and
  the FIFO's write valid together. It is kept as a listed miss outside the
  release's checks.
- The timing of the new paths was read from one run's reports, not checked
  by a script.
