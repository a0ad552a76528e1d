Release 1.4: the speed grade at 1.2 GHz
=======================================

Release 1.4 adds ``spurwing_dpd_1g2``, release 1.3's engine with the DAC mute at clk_dp 0.833 ns and clk_lb 1.666 ns.
Its arithmetic was restructured within the same stages and it has an outline, spare mix and clock roots of its own
(plan, section "Speed grade at 1.2 GHz"). This record gives the runs that decided the level and its release, and the
runs of the released levels at the release commit.

How the level got there
-----------------------

The released engine at 0.833 ns met setup at placement and with the tree built, but only with 31.4% SLVT after the
tree repair (run record "Speed grade at 1.2 GHz: the released paths at 0.833 ns"). The product stages of the scalar
unit, the MAC lanes, the mixers and the predistorter then took recoded partial products and carry-save pairs, with
each carry-propagate adder moved into the complex-sum or rounding stage after it. No stage boundary moved and no
stage was added. The outline was taken again on the changed netlist, and each clock's root was sized to bring its
mean arrival to release 1.2's.

.. list-table:: First layouts at 0.833 ns (flow's own figures; run table)
   :header-rows: 1

   * - figure
     - released engine (9f8a98c)
     - speed grade units (0ea9f1a)
   * - synthesis
     - 62,400 cells, 8,820 registers, 10,297.9 um2
     - 65,286 cells, 9,756 registers, 10,957.2 um2
   * - SLVT in synthesis, logic cells
     - 28.6%
     - about 10%
   * - setup at SS, placed with ideal clocks
     - +25.1 ps
     - +54.5 ps
   * - setup at SS after the tree repair
     - +20.4 ps
     - +37.9 ps
   * - SLVT after the tree repair
     - 31.4%
     - 5.2%
   * - detailed route
     - 8 V6 faults of the power grid
     - clean
   * - setup at SS / hold at FF after the ECO, flow's extraction
     - not reached
     - +40.0 ps / +10.2 ps

Update interval at three taps
-----------------------------

The trainer's pipeline was not deepened, so an update takes the cycles of release 1.3.

.. list-table::
   :header-rows: 1

   * - run
     - update interval
   * - trainer unit test with ``dpd_trainer_1g2`` (``make unit-test-trainer TRAINER=dpd_trainer_1g2``)
     - 120 cycles at three taps, against 128
   * - locked bench on ``spurwing_dpd_1g2_m3`` at 0.833 ns (unit test ``depth3_1g2``, commit f91553d), all eight
       runs passing
     - 120 cycles at three taps, against 128
   * - sign-off's bench at two taps (``bench_rls_update_cycles``)
     - 76 cycles

Coverage and mutants
--------------------

Sign-off's coverage and mutants checks run the locked bench as an extra bench, and its ``workload`` run fails at
0.833 ns with 3,999 samples in its window (run record "Benches at 0.833 ns"). Both checks stop on that run and are on
the pending list. To see the bars, the two checks were run on a copy of the configuration whose extra bench leaves
that one run out (``build/diag``, commit 92012f5, not a sign-off result):

.. code-block:: text

   note: lines: 98.9% by the design's own bench alone, which is what binds at a release
   note: branches: 97.4% by the design's own bench alone, which is what binds at a release
   note: all: 96.7% by the design's own bench alone, which is what binds at a release
   note: control: 85.0% by the design's own bench alone, which is what binds at a release
   note: survivor 94 (control): rtl/dpd_trainer_1g2.sv:204: u_dp_reset_sync.sync_stage_2 stuck at 1 in
         'if (rst) begin', in the logic of u_trainer.p_ready
   note: survivor 96 (control): rtl/dpd_capture.sv:98: bit 0 of a constant inverted in 'capture_number + 2'd1'
   note: survivor 97 (control): rtl/dpd_regressor.sv:295: 'reference_wait == 2'd1' stuck at 1

The three survivors are those of the released levels (run record "Surviving mutants and a loop delay of zero").
Survivor 94 now stands in the speed grade's own trainer file, a copy of the released trainer's sequencer. Its change
was made in a scratch copy of ``rtl/dpd_trainer_1g2.sv`` (``p_ready`` never set), and the trainer unit test with
``TRAINER=dpd_trainer_1g2`` failed on it (watchdog, training never started). Survivors 96 and 97 lie in released units
and keep their earlier answers.

Review of release 1.3
---------------------

* The locked bench's ``workload`` count: a race of the bench, no sample lost (run record "Benches at 0.833 ns"). The
  patched copy that is the level's main bench opens its window at a rising clk_dp edge.
* Sign-off's ``rtl`` check on ``spurwing_dpd_eco1`` left 1,127 registers to random runs, all arithmetic, none of the 35
  changed registers (run record "Review of release 1.3"). No proof of those registers was needed.
* The shift-mode port hold moves of release 1.3 came from the register that sign-off's port budgets count from, not
  from a port path (run record "Review of release 1.3").
