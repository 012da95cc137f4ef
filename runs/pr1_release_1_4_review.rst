PR1: release 1.4's mask layers, equivalence and pause tests
===========================================================

PR1 answers three points left open by release 1.4 (run PM1): which mask
layers the metal-only change really touches, why the project's own
equivalence of the routed netlist ended undecided, and two promises of
*DOWNY-VQM interface*, section "Request pause", that no test checked. No
layout was built. The build folders of run S12 (``flow``, ``eco``, ``lp``,
``spares``, ``pause`` and ``dft``) were copied into a fresh build folder,
where make's content stamps took them as done, so every figure below is
read from S12's final layouts and netlists of releases 1.3.1 and 1.4. The
targets ran with the scripts of commit d822ac9.

Mask layers
-----------

Sign-off's frozen check in S12 has one item for each layer that the
configuration freezes (V0, V5 to V9, M6 to M9 and Pad, all "0 changes")
and none for M1 to M5 or V1 to V4, so it cannot say which of those
changed. ``make pause-mask-layers`` (``scripts/mask_layers.py``) compares
the two final GDS files on every layer and datatype, shape for shape on
flat copies and as merged drawings by XOR. It took 8.4 minutes:

.. code-block:: text

   layer           base     final   added removed    xor    xor um2 labels  state
   V0           3493581   3493581       0       0      0     0.0000 same    same
   M1           1981152   1981164      56      44      0     0.0000 same    redrawn
   M2           1003899   1003939     215     182    312     0.4956 same    changed
   V1           2962043   2962055      56      44    100     0.0324 same    changed
   V2            410457    410479      81      59    140     0.0454 same    changed
   M3            763069    763212     281     138    354     0.6597 same    changed
   V3            172769    172837      83      15     98     0.0423 same    changed
   M4            334977    335322     387      42    421     8.6173 same    changed
   V4            159859    160011     164      12    176     0.1014 same    changed
   M5            195328    195558     248      18    266     3.9829 same    changed
   V5             30038     30038       0       0      0     0.0000 same    same
   changed: M2 V1 V2 M3 V3 M4 V4 M5
   redrawn, merged drawing unchanged: M1
   mask layers: PASS, as claimed

Every other layer, the device layers included, is the same shape for
shape. The 56 added and 44 removed M1 shapes are the M1 pads of the vias
from M1 to M2 that the router placed and removed, the same counts as on
V1. Each lies inside M1 that release 1.3.1 already draws, so the merged M1
drawing is unchanged. No M1 shape of the top cell (its rails) changed. The
change therefore needs new masks for V1 to V4 and M2 to M5, and PM1's
"26 nets rerouted on M1 to M5" means wires on M2 to M5 with their vias
from V1 up. *DOWNY-VQM integration notes*, section "Release 1.4, the
request pause", now gives that list.

The selftest writes a copy of the final GDS with one M1 rail of the top
cell moved by 0.5 um, and the comparison must refuse it:

.. code-block:: text

   mask_layers: build/pause/masks/moved_m1.gds has a shape of downy_vqm at (6320,277524;1129520,277596) on M1 moved by 0.5 um
   mask_layers rejected a copy with one M1 shape moved: FAIL  M1 is changed but not claimed so

Equivalence
-----------

``make pause-equivalence-final`` ran with release 1.4's synthesis stages
as hints, as in PM1, and ended as PM1 did, with no answer (exit 2) after
about a minute. The checker's report lists the reference's ``_48243_``
(``u_config.pause_q``) and the 76 spare flops as registers that it could
not pair, 12,416 compare points in doubt, and suspects in the banks' write
enables, far from the change. Five jobs on the
same reference and netlist, at 4 threads, separate the two causes that
could be read from it. For the jobs marked "the register's", the spare
was renamed ``u_config.pause_q$_SDFFE_PP0P_`` in the checker's copy of the
netlist, after which ``_48243_`` left the list:

.. list-table::
   :header-rows: 1

   * - hints
     - spare's name
     - verdict
     - time
   * - release 1.4's synthesis stages
     - its own
     - undecided
     - about 1 min
   * - release 1.4's synthesis stages
     - the register's
     - undecided
     - about 1.5 min
   * - release 1.3's synthesis stages
     - the register's
     - undecided
     - under 2 min
   * - none
     - the register's
     - equivalent
     - 38 s
   * - none
     - its own
     - equivalent
     - 41 s

The hints decide it, not the name. The routed netlist is release 1.3.1's
netlist with the change mapped onto spares, so it comes from neither
synthesis whose stages were given. ``make pause-equivalence-final`` now runs
without hints and proved the netlist equivalent in 52 s at 3 threads, with
registers free as in every other equivalence job of the project. It joins
release 1.4's own checks. The register map that design review case
24j asked for is not kept, since it changes nothing.

``make pause-equivalence-final-selftest`` gives the same job a copy whose
bit takes ``D`` from ``spare_11_tielo_net``. The checker found no trace
and ended with no answer (exit 2), with the same report as PM1's undecided
run, in 1.5 minutes. That fails the check, so the selftest takes
it, but it does not show that the checker finds such a fault.

Directed tests of the request pause
-----------------------------------

Two directed tests of the project's own run on release 1.4's RTL in the
four-state simulator, from an all-X start (``tests/pause/pause_directed_tb.sv``,
``pause/tests.mk``). They read the request FIFO's write port, the request
manager's output register, the bit and the status unit's reply register
through the RTL hierarchy, and judge every core edge at the falling edge
after it. Each run takes about a second.

``make pause-directed-resume`` pauses, makes VOQ 7 eligible so that its
request waits in the output register, checks that nothing enters the
crossing from edge 0 of the pause reply on, and resumes. ``make
pause-directed-core-reset`` sets profile 0's off level to 100 bytes, holds
``stat_ready`` low, sends three enqueues of 200 bytes whose flow-change
records fill ``stat_`` and its skid register, and then a pause beat. Once
the bit is set and the reply waits in the status unit, a core reset comes,
``stat_ready`` stays low until the release, and a VOQ is made eligible
without a resume:

.. code-block:: text

   PAUSE-DIRECTED resume: held request for 7 written into the crossing at edge 0 of the resume's reply
   PAUSE-DIRECTED PASS resume
   PAUSE-DIRECTED core_reset: 5 requested after the reset without a resume
   PAUSE-DIRECTED PASS core_reset

``tests/pause/pause_faults.py`` writes three faulty copies, and each
selftest refuses its copies on their own failure lines:

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - refused by
   * - ``late_resume``
     - the bit is written on ``reply_sent``, when the reply has left
     - resume: held request written at edge 3 of the resume's reply
   * - ``reply_kept``
     - a waiting reply in the status unit survives a core reset
     - core_reset: a record of kind 1 for VOQ 0 after the reset
   * - ``bit_kept``
     - a set bit survives a core reset
     - core_reset: no request for VOQ 5 after the reset

The four targets are listed in ``PAUSE_DIRECTED_TESTS`` and in release
1.4's own checks, and are not yet in CI.

Misses and what was not checked
-------------------------------

- The equivalence selftest ends with no answer, not a difference, as above.
- The directed tests cover one scenario each, with no random input, in the
  four-state simulator only and on the RTL only. The resume test has the crossing always
  ready and no fabric reset. A pause beat in cycles 0 to 4 after
  ``core_rst_n`` falls (design review case 24b) is still not targeted.
- The mask comparison reads GDS only. The DEFs were not compared, and
  the M1 pads show as changed to any flow that compares shapes rather than
  merged drawings.
- ``make signoff`` was not run, and the new own checks have not run inside
  it.
