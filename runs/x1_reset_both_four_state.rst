X1: release 1.1's four-state reset_both fault
=============================================

Run B1 left two seeds of ``reset_both`` failing in the four-state simulator on
release 1.1's RTL (seeds 1 and 15), with ``enq_ready`` unknown from the middle
of a round until the next core reset. Release 1.3 passed them, and Verilator
passed every seed on both. X1 traced both failures to their first unknown and
found a fault of the macro model, not of the design. The model is mended at
commit 930c425, and the runs below were made on commit 248c624 with the old
model (before) and on 930c425 (after).

Trace
-----

A probe bound into every ``vqm_bank`` (``bind``, in the build folder only,
not committed) printed each bank's A, R, D and W registers at every core
edge and stopped at the first op whose operand, ECC verdict or record
decision was unknown while its stage was valid. It ran with the bench's
file list for release 1.1 (``build/bench_reset/eco/four.f``), ``+test=reset_both``
and ``+seed=15``. Each line shows the registers as the core edge of that cycle
finds them, cycles being the probe's own count of core edges. The select is
``forward_select`` with the SRAM bit first, and the last three lines are
printed by the probe at that edge, in the order the simulator ran them:

.. code-block:: text

   cycle 19187: A ren 01 word 24 | R valid 0 word 7d select 00010 read_data f8090001630020a1 | W valid 0
   cycle 19188: A ren 01 word 7d | R valid 1 word 24 select 10000 read_data 6e01000000000000 | W valid 1 word 7d wen 01
   cycle 19189: A ren 00 word 7d | R valid 1 word 7d select 01000 read_data xxxxxxxxxxxxxxxx
                | D valid 1 word 24 d_far_word xxxxxxxxxxxxxxx ecc xx
   X1 bank 6 t=21337000 d_clk rises (cycle 19188): r_valid=1 r_index=24 fsel=10000
                read_data[0]=xxxxxxxxxxxxxxxx far_word=xxxxxxxxxxxxxxx
   X1 bank 6 t=21337000 read_data[0] changes to xxxxxxxxxxxxxxxx

In bank 6, an op on word 0x24 read macro 0 at the edge of cycle 19187 and
found a word without error (``6e01000000000000``, with both ECC verdicts 0
in R). It was in R with the SRAM as its operand. At the next edge an op on word 0x7d read the same
macro while the op in W wrote word 0x7d, a same-word collision. That younger
op took its operand from H2, as the design intends, and never used the
collided data. But the model turned ``rdata_out`` unknown in the active
region of that same edge, before ``d_clk`` (one clock gate behind ``clk``)
rose. The D register of the op on 0x24 therefore took an unknown
``d_far_word`` and unknown ECC flags. In C the unknown double-error flag made
``c_ecc_double`` unknown, and then ``rec_valid`` at W in cycle 19191 by the
same count, where B1's probe found it. From there the bank's record credits, its issue,
the enqueue pop, the crossbar's credit for bank 6 and ``enq_ready`` went
unknown. Seed 1 shows the same pattern in bank 2, macro 1, at cycle 11147:
an op on word 0x93 in R with a clean SRAM operand, and a collision on word
0xec behind it.

Cause
-----

The model set ``read_collided`` with a blocking assignment, and a read
whose edge came before the write's in one time step was marked by the write
port through ``collision_seen`` and ``collision_time``, also blocking. ``rdata_out`` is a continuous assignment
of these flags, so it went unknown at the collision edge itself, in the
active region, while ``read_value`` changes in the nonblocking region. On
release 1.1's free macro clocks ``rclk`` is ``clk`` itself, and the
pipeline's data registers are clocked one clock gate later, so the D
register saw the unknown in place of the previous read's word. The macro itself changes
``rdata_out`` 218 ps after ``rclk`` (its Liberty), so a chip takes the
previous word there. The design uses the read data only in R, right after
the read, and judges ECC only when the SRAM word is the operand, which is
what *DOWNY-VQM interface*, section "Uncorrectable errors", asks. In release
1.3 ``rclk`` also comes through a clock gate, level with ``d_clk``, which is
the likely reason it passed. We did not trace the simulator's order there.

Mend
----

The read port now updates ``read_collided`` and a new ``output_time`` with
nonblocking assignments, as it does ``read_value``, and ``rdata_out``
compares the write port's collision stamp with ``output_time``. The stamps
that find a collision are unchanged, so a read that meets a write of its
word still returns unknown data, in either order of the two edges, until
the next read. It now does so only after the edge.

The model bench (``tests/lp/macro_model_tb.sv``) samples ``rdata_out``
once more in the collision's time step, after both edges and before the
nonblocking updates, and wants the previous read's word there. With the old
model that check fails in both orders and both simulators:

.. code-block:: text

   four-state: MACRO MODEL FAIL at 40000: read first: previous word not held at the edge, xxxxxxxxxxxxxxxx there, expected 0123456789abcdef
   four-state: MACRO MODEL FAIL at 110000: write first: previous word not held at the edge, xxxxxxxxxxxxxxxx there, expected 0123456789abcdef
   two-state: MACRO MODEL FAIL at 40000: read first: previous word not held at the edge, 0000000000000000 there, expected 0123456789abcdef
   two-state: MACRO MODEL FAIL at 110000: write first: previous word not held at the edge, 0000000000000000 there, expected 0123456789abcdef

``lp-macro-model-selftest`` now also builds that old behaviour as a copy
(``tests/lp/edge_collision.py`` makes the two updates blocking again), which
must fail both orders on the held word and nothing else. The copy without
the write port's stamp still fails read first, and only there.

Results
-------

``make -j2 bench-reset-seeds`` with four Verilator runs at a time and the
four-state runs on three threads took 6 minutes 13 seconds after and 6
minutes 50 before, of which the 1,260 runs took 229 and 245 s. Before is the
same target with ``BENCH_MACROS`` set to 248c624's model, in a folder of its
own (``BENCH_RESET_DIR=build/bench_reset_before``). Seeds that pass, of 150
in Verilator and of 15 in four states:

.. list-table::
   :header-rows: 1

   * - RTL
     - run
     - simulator
     - before (248c624's model)
     - after (930c425)
   * - release 1.1
     - ``reset_core``
     - Verilator
     - 150
     - 150
   * - release 1.1
     - ``reset_core``
     - four-state
     - 15
     - 15
   * - release 1.1
     - ``reset_both``
     - Verilator
     - 150
     - 150
   * - release 1.1
     - ``reset_both``
     - four-state
     - 13 (1, 15 fail)
     - 15
   * - release 1.3
     - ``reset_core``
     - Verilator
     - 150
     - 150
   * - release 1.3
     - ``reset_core``
     - four-state
     - 15
     - 15
   * - release 1.3
     - ``reset_both``
     - Verilator
     - 150
     - 150
   * - release 1.3
     - ``reset_both``
     - four-state
     - 15
     - 15

The model's own checks and the hazard run, before and after. Before, the
two model targets ran in an export of 248c624 (``git archive``), and the
hazard runs used the targets' file lists with 248c624's model put in by
hand:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``make lp-macro-model``
     - pass
     - pass, with the held-word check
   * - ``make lp-macro-model-selftest``
     - copy without the stamp caught on read first
     - the same, and the copy with the unknown at the edge caught in both
       orders
   * - ``make lp-collision-rtl`` (hazard run in four states, release 1.3)
     - ``BENCH PASS``, 109 collisions, 0 monitor failures
     - the same
   * - ``make lp-collision-selftest`` (copy without the H2 forward)
     - caught, first failure at core cycle 5120 on VOQ 0x2d8, 17
       collisions, 1,507 monitor failures
     - the same
   * - hazard run in four states on release 1.1's RTL (bench only)
     - ``BENCH PASS``
     - ``BENCH PASS``

The monitor of ``lp-collision-rtl`` wants every collision read unknown, and
it still finds 109 collisions and no failure, so a collision read is still
unknown wherever the monitor looks.

Every release's sign-off reads this model. Sign-off's lock, design and
bench checks (``--only lock,design,bench -j 4``) passed with it on all six
configurations, 16 of 16 bench items each (``make eco-function lp-function
pause-function grade-function``, then ``signoff/downy_vqm.toml`` and
``signoff/downy_vqm_lp-spares.toml`` by hand). The bench figures are
unchanged in every release (enqueues, dequeues and grants 1 a cycle,
status latency 9 cycles), so no row of ``runs/signoff.csv`` is recorded
again. Release 1.0.1's coverage and mutants also passed with it (``make
function``, 5 minutes 20 seconds), 30 of 30 mutants and 19 of 20 control
mutants caught, as in run S12, with mutant 97 the survivor as before.

With the committed model, seeds 1 and 15 of ``reset_both`` pass again in
four states on release 1.1's RTL, and the four-state reset runs of CI
passed with their bad cases caught (``make bench-reset-selftest four-state
four-state-selftest lp-four-state lp-four-state-selftest
pause-four-state-rtl pause-four-state-rtl-selftest``, 16 s).

Not checked
-----------

- The probe is not kept. The trace above is its output on seeds 15 and 1.
- Why release 1.3's order of the D register and the model's read process
  differs was not traced. The mend removes the dependence on it.
- Nothing that needs a layout was rerun: the collision and macro clock runs
  on the synthesized and final netlists (``lp-collision``,
  ``lp-macro-clocks``), the scan benches and sign-off's gate-level runs.
  They read the same model. The whole sign-off was not run either, so its
  power figure, which comes from a gate-level workload run with this model,
  was not measured again.
- Coverage and mutants ran for release 1.0.1 only. The other releases ran
  sign-off's lock, design and bench.
- ``make test`` was not run as a whole.
