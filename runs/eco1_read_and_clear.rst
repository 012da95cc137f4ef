ECO1: release 1.1, VOQ read and clear on release 1.0.1's layout
=================================================================

Release 1.1 adds configuration opcode 5, the VOQ read and clear
(*DOWNY-VQM interface*, section "Configuration"). It was made as a
functional ECO on release 1.0.1's routed database, whose RTL, scripts and
settings stay as they are. The change is ``eco/rtl.patch``, which make
applies to a copy of the sources under ``build/eco/src``, and
``eco/opcode5.tcl``, which builds the same logic by hand on a copy of the
release's final database. The release's own ECO stage, finish and views then
run unchanged in ``build/eco/flow`` (*DOWNY-VQM design plan*, sections "Read
and clear" and "The ECO on the layout").

The figures below are those of run S9, a clean clone of commit
de60483 built with ``make signoff SIGNOFF_FLAGS=--record``, which built
release 1.0.1 and the ECO and signed off both.

The patch
---------

The patch adds no register. The crossbar and the configuration unit decode
opcode 5 as a VOQ access. In each bank, the W register keeps the word as the
op found it, which the reply shows, and the word that later ops take has
its sticky flags cleared: the C register source of the op one behind, the W
source of the ops two and three behind, the H1 history register and the
macro write data, whose check bits follow the cleared flags.

The first version of the patch cleared only the W sources. Both the design
review (*DOWNY-VQM design review*, case 19a) and the bench patch, written
from the specification by another hand, found that an op one slot behind a
read and clear took the C register with the flags still set and wrote them
back: the patched bench failed its hazard and backpressure runs on the
patched RTL, every failure an op at distance 1. The C mask (``c_clear``)
closed it, and all twelve runs pass.

The patched bench fails on the release's RTL, as it must. ``make
eco-bench-release-rtl`` (in CI) builds it against the release's RTL files
and passes only if every run with read-and-clear cases fails on one of
them. The first failure of each, as recorded:

.. code-block:: text

   config        BENCH FAIL: 7936.900 ns, core cycle 7138: read and clear (op 5) at 0x4ea: reply kind 3, expected 1
   ecc           BENCH FAIL: 49940.476 ns, core cycle 44911: read and clear (op 5) at 0x080: reply kind 3, expected 1
   hazard        BENCH FAIL: 19990.980 ns, core cycle 17978: read and clear (op 5) at 0x22f: reply kind 3, expected 1
   sweep         BENCH FAIL: 11084.972 ns, core cycle 9969: read and clear (op 5) at 0x000: reply kind 3, expected 1
   backpressure  BENCH FAIL: 12321.516 ns, core cycle 11081: read and clear (op 5) at 0x576: reply kind 3, expected 1
   reset_core    BENCH FAIL: 2395.804 ns, core cycle 2155: read and clear (op 5) at 0x5a6: reply kind 3, expected 1
   reset_both    BENCH FAIL: 2400.252 ns, core cycle 2159: read and clear (op 5) at 0x5a6: reply kind 3, expected 1
   random        BENCH FAIL: 2851.724 ns, core cycle 2565: read and clear (op 5) at 0x5a6: reply kind 3, expected 1

The script
----------

The script finds every object by a register name: the crossbar's and the
configuration unit's opcode registers, and each bank's ``reply_show``,
``rec_kind``, ``c_cfg``, ``c_cfg_raw``, ``c_ecc_double``, ``c_word`` and
``w_code`` registers. For each register net that the patch changes, it
follows every load to the register, macro and port pins that it reaches and
moves the load to the new net when all of them are the patch's (the C, D
and H1 registers and the macro write data), leaves it when all are kept
(the status unit's reply register, scan inputs), and copies a buffer,
inverter or delay cell that reaches both. Any other pin stops the script.
New cells start at the mean of the cells that they join and are legalized
with the DFM padding while every start cell is locked. Only the nets whose
pins changed lose their wires, and they are routed again incrementally.

.. code-block:: text

   start: 528077 instances, 457138 of them fill, removed for the finish stage to place again
   netlist: 369 cells added (59 copies of buffers and inverters), 615 nets with changed pins
   placement: 369 cells placed, no start cell moved
   routing: 615 nets routed again, 0 router violations

The plan's estimate was 350 cells. The 369 hold 310 logic gates, as
estimated, and 59 copies where 40 were expected, because the C flags and
two opcode bits also had shared buffers. The release's ECO stage then found
setup missed by the new paths (-433.9 ps on its extraction, from the held
opcode's net to all eight banks) and repaired it with two buffers, and added
two hold buffers:

.. code-block:: text

   routed database: setup -433.9 ps at SS, hold 9.1 ps at SS and FF, 19 slew and 1 capacitance violations
   timing repair: 4 cells new, resized or moved, 7 nets routed again
   after repair: setup 113.7 ps at SS, hold 9.1 ps at SS and FF, 0 slew and 0 capacitance violations
   router violations after the ECO: 0

A first build of the script computed the check bits from the cleared flags,
after the clear, so the late clear passed six gates before the macro write
data, and the flow's setup after repair was +85.1 ps on that path. Taking
the parities from the flags ahead of the clear leaves one gate after it,
and the flow's setup returned to +113.7 ps, against the release's +114.5 ps
on the same extraction.

The layout picture (``make eco-picture``, ``runs/eco1_layout.png``) marks the
369 cells in white. They sit in each bank's W-stage logic by its macros,
with the decode in the hub.

.. image:: eco1_layout.png
   :width: 480
   :alt: ECO layout of run S9 with the ECO's cells marked in white

Sign-off
--------

Both sign-offs of S9 passed, and ``make signoff`` ended with exit 0 after
64 minutes:

.. code-block:: text

   SIGNOFF PASS downy_vqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS downy_vqm-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   tests: 21 passed, 0 failed

The ECO's configuration (``signoff/downy_vqm_eco.toml``) includes the same
limits file as the release's. Its synthesized netlist is the patched copy's,
which equivalence proved equal to the ECO's final netlist (15,354 registers'
next states, 94 outputs and 2,336 macro inputs, with ``scan_en`` 0). Its
frozen check starts from a copy of release 1.0.1's final DEF:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           ports 0 changes, pins 0 changes, pin_order 0 changes,
           outline 0 changes, placement 0 changes, clock_tree 0 changes
   PASS  goals        8 of 8 items passed
           cells_moved 0 (at most 0), cells_added 373 (at most 566)

Sign-off counts 373 cells added (the script's 369 and the ECO stage's 4),
none removed, resized or moved, and 647 nets routed again.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, S9)
     - release 1.0.1
     - release 1.1 (ECO)
   * - setup, every mode and corner
     - +127.49 ps
     - +127.55 ps
   * - hold, every mode and corner
     - +8.868 ps
     - +8.867 ps
   * - static drop VDD / VSS
     - 0.87% / 0.68%
     - 0.87% / 0.68%
   * - power on the workload (TT)
     - 139.03 mW
     - 139.04 mW
   * - cell area
     - 10,897.8 um2
     - 10,937.7 um2
   * - placed cells, taps included
     - 66,713
     - 67,086
   * - wire length
     - 548,669 um
     - 551,512 um
   * - ``core_clk`` skew
     - 31.6 ps
     - 31.6 ps
   * - lines, branches covered
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, control mutants caught
     - 100%, 95%
     - 100%, 95%
   * - DRC markers in stock rules (not judged), judged
     - 65,278, 0
     - 65,601, 0

The flow's own timing at the finish stage's extraction was +113.7 ps of
setup for the ECO against +114.5 ps for the release. The ECO's worst path
runs from the held opcode through a bank's clear to the macro write data.
In both mutant draws the one survivor is mutant 97 of the release's logic
(``'~fab_flush'`` stuck at 1 in ``vqm_request.sv``, which the patch does
not touch), covered by the project's proof for it. The resynthesized
patched netlist, which serves only as equivalence's reference, has 56,220
cells against the release's 56,653, since synthesis runs afresh on the
whole design.

The project's own checks passed on the ECO layout as on the release's: DFM
(no padding, trunk-layer or reserved-track violation), skew (31.8 ps at SS
for ``core_clk``), SLVT share 4.77% and hold buffers 1.52% of cell area,
outline, the abstract check, scan shift through all 16 chains, the
four-state reset simulation on the patched RTL, the trunk coupling report
(11.5% for the clock trunk rule, 11.2% in the release), the pin comparison
with release 1.0.1 and the timing models' changes (*DOWNY-VQM integration
notes*, section "Release 1.1"), with each new check's bad cases.

The ECO stage's two hold buffers
--------------------------------

The ECO stage repairs timing only when the routed database misses one of its
limits, and the repair then works on the whole design. On release 1.0.1 it
never ran. On release 1.1's route database the held-opcode net missed setup,
slew and capacitance, so the repair ran, and besides the two load buffers on
that net it put a hold buffer before ``u_crossbar.enq_op_q[2]`` (fed by
``enq_op[2]``) and one before the scan input of
``g_bank[2].u_bank.d_far_word[38]`` (fed by ``scan_in[14]``). Neither path
is one that the ECO changed, and the stage's hold figure was the same before
and after, as its timing reports of release 1.1's ECO build show:

.. code-block:: text

   # routed database
   ss     hold         27.2          0.0        0
   ff     hold          9.1          0.0        0
   # after repair
   ss     hold         27.2          0.0        0
   ff     hold          9.1          0.0        0

The stage's log, which would hold the repair's own account, is missing from
that build. The make rule writes it into ``build/eco/flow/eco``, and
``flow/eco.tcl`` deletes and makes that folder again as it starts, so the
log is unlinked while the stage still writes to it. Only ``eco.rpt`` and
``eco.time`` remain. This was read from the rule and the script, not tried.

To see what the repair did, the stage's set-up was repeated in scratch
sessions of the router at commit bdf987f, on a copy of the ECO build's route
database, with the flow's scripts and constraints unchanged and 4 threads.
Each session loaded the corners and extracted as the stage does and ran the
stage's repair calls inside trials that were taken back. The stage's
sequence added the same two hold cells as the stage, by name
(``hold39276``, ``hold39277``) and by pin. The load buffers cleared the slew
and capacitance misses, and the setup repair that followed found nothing to
do, so the -433.9 ps was the overloaded net's alone. The hold repair found
no end that missed hold. It padded the two ends because, at a hold margin of
exactly 0 (its default and the stage's setting), it keeps slack in hand at
ends that meet hold by less than an allowance of its own for coupling and
variation. Run alone, without the repairs before it, it padded the same two
ends. With a hold margin of -0.01 ps, or with the repair's option that pads
only ends that miss, it added nothing. The repair's lines are kept in
*DOWNY-VQM tools*, section "Log excerpts". All sessions together took under
4 minutes, and their script and reports stay outside the repository. The
rest of this section was read from the stage's script, procedures and
settings, its report and its two timing reports.

The two ends fell inside that allowance because of the port reference. Port
budgets count from one register near the mean clock arrival, and the stage
reads the constraints before the extraction, over both corners. It picked
``g_bank[7].u_bank.rec_kind[0]``, which on the extracted wires sits 2.8 ps
before the mean at FF (2.4 ps at SS), so every ``core_clk`` input has a few
ps less hold in the stage than where the reference is picked on extracted
wires. Sign-off reads its own extraction first and picks one register for
each corner. Given the registers that the partial sign-off of the ECO layout
in the release build names (``build/signoff/eco_trial``), the router's
extraction gives both ends 3.3 ps more hold at FF and 0.9 ps more at SS than
the stage saw. The timer itself mixes no corners. A session at FF alone
gives both ends exactly the two-corner figures once it is given the same
reference, and the two-corner session pads nothing once it is given the FF
session's reference. The allowance is not a fixed floor, because the worst
hold end, ``u_fabric.port_data[9]`` from ``grant_credits[9]`` at +9.1 ps on
the short ``fab_clk`` tree, was left alone. The repair's help does not give
the rule.

Hold slack at the two ends before the repair, in ps, on the router's
extraction, with the hold buffers that the stage's repair calls added in
each session. A reference that is "given" was named in a scratch copy of the
constraints. The offset from the mean is on the extracted wires.

.. list-table::
   :header-rows: 1

   * - session
     - reference register, off the mean
     - ``enq_op_q[2]`` SS / FF
     - ``d_far_word[38]`` SI SS / FF
     - hold buffers
   * - SS and FF, constraints before extraction (the stage)
     - ``g_bank[7].u_bank.rec_kind[0]``, -2.8 at FF
     - +55.09 / +17.73
     - +40.48 / +19.82
     - 2
   * - FF alone, constraints before extraction
     - ``u_req_fifo.u_rd_to_wr.q[2]``, +1.4 at FF
     - \- / +21.36
     - \- / +23.45
     - 0
   * - SS alone, constraints before extraction
     - ``u_profiles_u.g_profile[4].g_level[0].value_q[0]``, +3.2 at SS
     - +59.71 / \-
     - +45.10 / \-
     - 0
   * - SS and FF, extraction before constraints
     - ``u_request.g_bank[1].g_word[4].eligible_word_q[9]``, +0.0 at FF
     - +56.88 / +19.90
     - +42.27 / +21.99
     - 0
   * - FF alone, sign-off's FF reference given
     - ``g_bank[2].u_bank.g_deq_slot[0].len[5]``, +1.4 at FF
     - \- / +20.99
     - \- / +23.08
     - 0
   * - SS alone, sign-off's SS reference given
     - ``u_request.g_bank[6].g_word[4].eligible_word_q[2]``, -0.9 at SS
     - +56.03 / \-
     - +41.42 / \-
     - 0
   * - FF alone, the stage's reference given
     - ``g_bank[7].u_bank.rec_kind[0]``, -2.8 at FF
     - \- / +17.73
     - \- / +19.82
     - 2
   * - SS and FF, the FF session's reference given
     - ``u_req_fifo.u_rd_to_wr.q[2]``, +1.4 at FF
     - +58.72 / +21.36
     - +44.11 / +23.45
     - 0

So the cause is the repair's padding at a zero margin, let in by a setup
miss that starts a repair of the whole design, and drawn to these two ends
by a port reference picked before the extraction. The margin that the stage
passes adds nothing to the 8 ps hold uncertainty, and the repair's own worst
hold slack was the stage's +9.1 ps. The repair counted no input port as a
hold miss, and it times the ports as sign-off does, only against another
register.

The buffers are harmless for release 1.1. After them the two ends hold
+30.1 and +35.0 ps at FF. Their setup slack at SS falls from +484.6 to
+455.6 ps and from +472.4 to +438.8 ps, and the ECO's sign-off in run S9
passed with the release's port budgets. Their cost is the change of two
ports' timing models (*DOWNY-VQM integration notes*, section "Release
1.1"), in a release that was meant to change only the read and clear.

We recommend confining the stage's repair in a future ECO. Hold repair
should run only when the stage's own hold figure misses
``eco_hold_margin``, since the setup and design repairs already act only on
failing ends and nets. OpenROAD's ``repair_timing`` takes no list of
endpoints, so where hold does miss, a hold margin just under zero (such as
-0.01 ps) keeps the padding off and confines the repair to the ends that
miss. The stage should also read the constraints after its extraction, so
that the port reference is the one that sign-off picks, and keep its log
outside the folder that it deletes. Release 1.1 stays as built.

Unchecked and weak points
-------------------------

- Equivalence and the RTL check compare functional mode only (``scan_en``
  0). The scan chains are checked by the own scan shift simulation.
- Sign-off's DRC drew 87 of the die's 435 windows, as in every run.
- The sweep cases never brought a sweep op within 6 cycles of a read and
  clear, and a core reset meets only a read and clear whose reply waits,
  because the port stops accepting within 4 cycles of the reset.
- The script depends on the register names and on the structure it checks
  (a load that reaches an unnamed pin stops it). It was written for this
  patch and is not a general ECO tool. Its result is proved equal to the
  resynthesized patched RTL by sign-off's equivalence, not by the script.
- The ECO stage's hold repair added two hold buffers at ``enq_op_q[2]`` and
  at a scan input of chain 14, although its own hold figure stayed at
  +9.1 ps. They change those ports' timing models by about 30 ps
  (*DOWNY-VQM integration notes*, section "Release 1.1"). Section "The ECO
  stage's two hold buffers" gives the cause. The repair's allowance for
  coupling and variation is not documented, so the slack at which it pads
  an end is known only from the ends that were and were not padded.
- The ECO stage's log is deleted by the stage as it starts, so no stage log
  of the ECO build exists. The repair's messages were seen only in the
  scratch repeat.
- The stage picks the port reference register before its extraction, which
  moves every ``core_clk`` input's hold and setup slack in the stage by a
  few ps against sign-off's pick (3.3 ps at FF and 0.9 ps at SS at the two
  ends). Sign-off was not run for this section. Its reference registers
  were taken from the release build's partial ECO sign-off and timed on the
  router's extraction, not on sign-off's own.
- The fill is removed and placed again in full by the finish stage.
  Sign-off's frozen placement check found no start cell moved or removed,
  so it leaves fill out of its comparison.
