PA1: release 1.4's RTL, the request pause
=========================================

PA1 built release 1.4's RTL for the first time and measured what the change
costs after synthesis. Release 1.4 is release 1.3's patched copy with
``pause/rtl.patch`` applied after the gating patch. The patch adds the
request pause bit ``pause_q`` to ``vqm_config``, answers opcode 6 on the
reject path with reply kind 1, and masks the request FIFO's ``wr_valid`` and
the request manager's ``req_ready`` with the bit at the top. It applies with
no offset or fuzz. The run used the sources of commit d309699 (the patch as
committed in bdc3562) in a fresh build folder, on three threads.

.. list-table::
   :header-rows: 1

   * - step
     - target
     - wall time
   * - release 1.3's synthesis
     - ``make lp-synth``
     - 28.5 s with the library copies, 26.5 s again
   * - release 1.4's synthesis
     - ``make pause-synth``
     - 25.6 s
   * - sign-off's lock, design and bench on release 1.4
     - ``make pause-function``
     - 70 s
   * - four-state reset runs with the pause bit
     - ``make pause-four-state-rtl``
     - 4 s
   * - its bad case
     - ``make pause-four-state-rtl-selftest``
     - 1 s
   * - cells by master and the full comparison in both netlists
     - ``make pause-size``
     - 15 s

Synthesis repeats exactly at a fixed thread count. Release 1.3's netlist
built a second time had the same checksum. Its 56,842 cells differ from the
56,826 that run S11 reports, which was built on four threads.

Size
----

The two netlists differ far more than the change does:

.. code-block:: text

   cells                              56842   56469    -373
   registers, clock gates, macros     15929   15930      +1
   area (um2)                       13252.703 13220.336   -32.368

Of 140 masters whose counts differ, these are the larger moves, added up
over drive strength and Vt:

.. list-table::
   :header-rows: 1

   * - function
     - release 1.3
     - release 1.4
     - difference
   * - AND2
     - 2,857
     - 2,579
     - -278
   * - OAI22
     - 324
     - 166
     - -158
   * - OA21
     - 548
     - 458
     - -90
   * - INV
     - 11,473
     - 11,391
     - -82
   * - OA332
     - 3,579
     - 3,514
     - -65
   * - OA211
     - 741
     - 817
     - +76
   * - OA222
     - 959
     - 1,046
     - +87
   * - AO21
     - 3,136
     - 3,224
     - +88
   * - AO32
     - 4,557
     - 4,737
     - +180
   * - DFFHQN
     - 15,354
     - 15,355
     - +1

The Vt mix moved too, from 9,219 LVT, 45,450 RVT and 2,157 SLVT cells to
5,516, 49,108 and 1,829. The synthesizer rebuilt the whole design from a
slightly different start, so the totals measure that and not the change.
Its estimate of the layout met the core clock with 113 ps to spare on
release 1.3 and 114 ps on release 1.4. Its own fan-out timing, which the
tools README calls pessimistic, moved from +51.4 ps to -34.8 ps, on a
forward path of bank 0 (``w_index[1]`` to ``d_far_word[54]``) that the
change does not touch.

The change's own cells were read in release 1.4's netlist by walking back
from ``pause_q`` and ``reply_kind_q[1]``. The opcode 6 decode is one OR3x1,
shared by both uses. The reply kind's AND3 became an AND4. Loading, holding
and resetting the bit take an OR2x2, an AO33x2 and two inverters, and the
bit is a DFFHQNx1 on the ungated core clock. The mask adds no cell, because
the bit's output is one more input of the AO32x1 and AND5x1 that read the
full comparison. That is five cells and a flip-flop, against about ten gates
and a flip-flop in the plan's table, which stays the count for the spares
because a metal-only change cannot widen a placed gate.

The full comparison
-------------------

``scripts/netlist_cells.py through`` finds the first nets whose fan-in holds
all four bits of ``u_req_fifo.u_rd_to_wr.q`` and of ``u_req_fifo.wr_gray``,
and follows every path from the read pointer's copy with that net removed:

.. code-block:: text

   release lp:
   net _032676_: driven by AND3x1_ASAP7_75t_R _074622_ (A=_020961_, B=_020960_, C=_020959_); 2 loads (OA21x2_ASAP7_75t_R, OR4x1_ASAP7_75t_L)
     every path from the sources passes through it; 135 endpoints behind it
   release pause:
   net _022253_: driven by OR4x1_ASAP7_75t_R _063880_ (A=_022252_, B=_022251_, C=_022249_, D=_022250_); 2 loads (AND5x1_ASAP7_75t_R, AO32x1_ASAP7_75t_R)
     every path from the sources passes through it; 135 endpoints behind it

In release 1.3 the AND3's inputs are two XOR2 of bits 3 and 2 and an
AO33x2 of bits 1 and 0, so the net is high when the FIFO is full, and its
OR4 load also reads ``output_valid_q``. In release 1.4 the comparison is
built as an OR4 of the four bit differences, high when the FIFO is not
full, and both of its loads read ``pause_q`` too. The 135 registers behind
the net are the same in both: the FIFO's 88 entry bits, ``wr_bin`` and
``wr_gray``, and the request manager's ``output_valid_q``, 11 ``req_voq``,
8 ``pick_q``, 3 ``pointer_q``, 8 ``issued_q`` and 8 ``slot_q`` bits. In
release 1.4, ``pause_q`` reaches exactly these registers and itself. The
script was seen to fail: from ``wr_gray`` instead of the read pointer's
copy it found the same net and ended with exit 1, since ``wr_gray`` also
reaches the read side's synchronizer directly. Release 1.3's final netlist
(run S11) and release 1.3.1's were not read here.

Function
--------

Sign-off's lock, design and bench ran on ``signoff/downy_vqm_lp-pause.toml``
with release 1.1's bench, since the bench's own pause patch does not exist
yet. Eleven of the twelve runs passed. The config run failed, as design
review case 24o expects, because that bench still wants opcode 6 rejected:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   FAIL  bench        15 of 16 items passed, 68 s
           fail run/test=config: BENCH FAIL: 7985.828 ns, core cycle 7182: op 6 at 0x260 must be rejected with data 0; seen kind 1 data 0000000000000000

The four opcode 6 beats each failed, and then VOQ 0x06f was reported
eligible, not pending and never requested until the bench stopped at its
ninth failure. That fits the second effect that case 24o names, a beat with
data bit 0 set leaving the block paused, but the cause was read from the
log and not traced. This failure stays listed until release 1.4's bench
patch replaces the run's expectation.

Four-state reset
----------------

Release 1.3's four-state runs ran on release 1.4's RTL with a check bound
into the bench, and two more runs send a pause beat before a core reset
and before a fabric reset. The check wants the bit known once the core
reset has had its bound, 0 at each core reset's release, and equal to the
last answered beat otherwise. All six runs passed:

.. code-block:: text

   pause_core: FOUR-STATE pause bit: 760 core cycles judged, 2 core reset releases, 1 pause beats answered
   pause_fab: FOUR-STATE pause bit: 653 core cycles judged, 1 core reset releases, 2 pause beats answered

A copy without the reset of ``pause_q`` failed on the bit itself, 21 ns
into the run, and at the core reset's release. The bench's own port checks
did not see it. The RTL's ``if`` on an unknown enable takes the else
branch, so the unknown bit never reaches ``req_valid`` in this simulation.
A copy whose bit loads ``data_q[1]`` was also run once by hand and failed
in the fabric reset run (``request pause 0, expected 1``). Release 1.3's
four-state runs and their bad cases still pass with the changed bench.

Not run
-------

Equivalence of release 1.4's netlist with its RTL, coverage, mutants, gate
simulation, the fab_flush proof on release 1.4's RTL and any layout step
were not run. No release 1.4 target has been added to CI.
