Release 1.4: the speed grade at 1.2 GHz
=======================================

Release 1.4 adds ``spurwing_dpd_1g2``, release 1.3's engine with the DAC mute at clk_dp 0.833 ns and clk_lb 1.666 ns.
Its arithmetic was restructured within the same stages and it has an outline, spare mix and clock roots of its own
(plan, section "Speed grade at 1.2 GHz"). This record gives the runs that decided the level and its release, and the
runs of the released levels at the release commit. The first commit named release 1.4, cd11621, left three mean
clock arrivals over the 5 ps rule; the ECO's clock trim then met it (section "Verdict run with the clock trim"), and
the release commit is the one whose README gives that run.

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

First verdict run
-----------------

A clean clone of commit 827f187 with an empty ``build/`` ran ``make signoff LEVEL=spurwing_dpd_1g2`` in 3,219 s:

.. code-block:: text

   SIGNOFF OPEN spurwing_dpd_1g2 (not signed off): 26 passed; open: coverage, mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   own checks: 7 passed, 0 failed
   XCHECK PASS
   MISS mean arrival of clk_lb in func at TT -5.2 ps from release 1.2 (234.2 ps), over 5.0 ps
   MISS mean arrival of clk_lb in func at FF -5.9 ps from release 1.2 (190.0 ps), over 5.0 ps
   MISS mean arrival of scan_clk in shift at SS -5.9 ps from release 1.2 (355.9 ps), over 5.0 ps
   hold report: build/spurwing_dpd_1g2/handoff/hold_report.txt, worst hold slack +9.7 ps, hold buffers 2.23%

The record check had no row of the level and wrote 17 figures to ``runs/signoff.csv``. The view check failed in that
run on 41 arcs of the ring outputs and reset pins: its flat side copied the level's constraints without following the
file that they source, and so kept the port budgets that a model leaves out. With that fixed (commit f6a2cf5), ``make
check-views`` on the same layout passed. The hold report is ``runs/hold_report_1g2.txt``. ``make hold-loss`` on the
same layout compared the flow's hold at FF with sign-off's at every endpoint under 40 ps::

   hold loss: largest loss: +4.89 ps at u_trainer.u_lane0.u_covariance.u_macro/wdata_in[49] in shift_FF
   hold loss: ECO hold floor: 9.00 ps (flow/level_spurwing_dpd_1g2.tcl:8)
   hold loss: the floor is 4.11 ps over the largest loss, against 2.0 ps: met

On the first verdict attempt's layout the largest loss was 6.89 ps, at a reference capture write-data pin.

.. list-table:: Figures of the verdict run (sign-off unless named)
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, TT, FF (func)
     - +23.4, +173.6, +206.5 ps
   * - hold at SS, TT, FF (func; shift)
     - +19.8, +14.9, +9.5 ps; +23.0, +14.9, +9.5 ps
   * - output hold at FF (func, shift)
     - +27.8, +30.0 ps
   * - power at the workload
     - 68.55 mW (goal 72.0): internal 29.97, switching 13.52, leakage 1.27; macros 31.90
   * - static IR drop
     - 1.11%
   * - SLVT share (own check)
     - 4.40%
   * - hold buffers (own check)
     - 2.23%: scan 1.76, macro pins 0.19, cross-domain 0.02, other 0.26
   * - skew of clk_dp at SS, TT, FF (own check)
     - 28.8, 24.6, 23.0 ps; insertion 331.4 ps, clk_lb matched within 4.8 ps
   * - scan chains (own check)
     - 1,218 to 1,221 flops, 0.25% apart, no fault in the shift simulation
   * - utilization (own check)
     - 52.93% at the start, 56.93% at the end
   * - die area
     - 23,045.5 um2 (goal 23,475)

The five worst setup paths at SS and hold paths at FF of each mode (``make worst-paths``, sign-off's parasitics):

.. code-block:: text

   func SS setup 23.3 ps u_trainer.u_scalar.scale_line[1] -> u_trainer.u_scalar.product_re[45] (unit u_trainer)
   func SS setup 28.2 ps u_trainer.u_scalar.scale_line[1] -> u_trainer.u_scalar.product_re[50] (unit u_trainer)
   func SS setup 30.2 ps u_trainer.u_scalar.scale_line[1] -> u_trainer.u_scalar.product_re[38] (unit u_trainer)
   func SS setup 31.1 ps u_trainer.u_scalar.scale_line[1] -> u_trainer.u_scalar.product_re[37] (unit u_trainer)
   func SS setup 31.8 ps u_trainer.u_refill.step_re[0] -> u_trainer.u_refill.total_re[47] (unit u_trainer)
   func FF hold 9.7 ps u_capture.lb_port_data[79] -> u_capture.u_lb_ram_1.u_macro/wdata_in[31] (unit u_capture)
   func FF hold 9.8 ps u_trainer.wt_rd_data[7] -> u_trainer.u_refill.total_im[46]/SI (unit u_trainer)
   func FF hold 10.1 ps u_trainer.u_regressor.head_index[4] -> u_capture.u_ref_ram.u_macro/addr_in[3] (unit u_capture)
   func FF hold 10.4 ps u_trainer.u_regressor.head_index[1] -> u_capture.u_ref_ram.u_macro/addr_in[0] (unit u_capture)
   func FF hold 10.4 ps u_capture.lb_port_data[11] -> u_capture.u_lb_ram_0.u_macro/wdata_in[11] (unit u_capture)
   shift SS setup 794.5 ps rst_lb_n -> u_lb_reset_sync.sync_stage_1 (unit u_lb_reset_sync)
   shift SS setup 794.7 ps rst_ring_n -> u_ring_reset_sync.sync_stage_1 (unit u_ring_reset_sync)
   shift SS setup 795.4 ps rst_dp_n -> u_dp_reset_sync.sync_stage_1 (unit u_dp_reset_sync)
   shift SS setup 4440.3 ps scan_lockup_0_clk_lb/Q -> u_capture.lb_port_data[0]/SI (unit u_capture)
   shift SS setup 4443.7 ps scan_lockup_6_clk_lb/Q -> u_capture.lb_port_data[79]/SI (unit u_capture)
   shift FF hold 4.4 ps u_reg_bridge.ring_held_addr[11] -> scan_out[2] (unit port)
   shift FF hold 4.4 ps u_reg_bridge.ring_rdata[19] -> scan_out[7] (unit port)
   shift FF hold 5.6 ps u_reg_bridge.ring_held_wdata[20] -> scan_out[3] (unit port)
   shift FF hold 9.7 ps u_reg_bridge.ring_held_wdata[11] -> scan_out[1] (unit port)
   shift FF hold 9.7 ps u_capture.lb_port_data[79] -> u_capture.u_lb_ram_1.u_macro/wdata_in[31] (unit u_capture)

Before the change the worst setup paths at SS were the scalar unit's 33 x 19 products (+0.4 ps with the tree built and
before repair, 31.4% SLVT); after it the worst is the scalar unit's complex-sum stage at +23.4 ps by sign-off with
4.4% SLVT. The shift-mode scan outputs at +4.4 ps are counted by this session from the scan_clk mean as the project's
sessions take an output's hold; sign-off's own output hold in shift mode at FF is +30.0 ps.

Three layouts led to it. The first verdict attempt (cf957b2) passed every check but ``electrical``: six inputs of the
scan enable tree's upper buffers had 0.44 ns of slew at SS against 0.32, on the one net that the port drove across the
die, which the flow's timer sees as a constant. The second (9644390) grouped the upper buffers by five and kept the
tree from repair, and passed ``electrical`` and every other check, but the hold report found scan_clk 5.8 ps early at
SS. The third, this one, moved scan_clk's aim 5 ps later and landed clk_lb and scan_clk early elsewhere (floorplan
document, section "Clock roots"). The power, slack and every other check stayed within a few picoseconds and a tenth
of a milliwatt over the three.

Verdict run with the clock trim
-------------------------------

The ECO stage of commit 2950ab5 trims the clock roots on the routed, extracted layout (floorplan document, section
"Clock roots"). Every stage before it is unchanged, and the layout up to the detailed route was the same as at
827f187. A clean clone of 2950ab5 with an empty ``build/`` ran ``make signoff LEVEL=spurwing_dpd_1g2`` with 4 threads
a tool in 3,943 s, beside the layouts of the released levels (section "Released levels"):

.. code-block:: text

   SIGNOFF OPEN spurwing_dpd_1g2 (not signed off): 26 passed; open: coverage, mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   own checks: 7 passed, 0 failed
   XCHECK PASS
   check views: PASS
   hold report: build/spurwing_dpd_1g2/handoff/hold_report.txt, worst hold slack +9.7 ps, hold buffers 2.23%

The hold report (``runs/hold_report_1g2.txt``) met every figure, the nine mean arrivals among them:

.. code-block:: text

   mode   clock     corner  this layout  release 1.2  difference  limit  result
   func   clk_dp    SS      306.4        308.3        -1.9        5.0    met
   func   clk_dp    TT      229.6        228.7        +0.9        5.0    met
   func   clk_dp    FF      186.5        184.0        +2.5        5.0    met
   func   clk_lb    SS      312.9        311.0        +1.9        5.0    met
   func   clk_lb    TT      232.3        234.2        -1.9        5.0    met
   func   clk_lb    FF      186.9        190.0        -3.1        5.0    met
   shift  scan_clk  SS      356.4        355.9        +0.5        5.0    met
   shift  scan_clk  TT      264.0        265.0        -1.0        5.0    met
   shift  scan_clk  FF      212.2        214.0        -1.8        5.0    met

The ECO's log gave the trim: clk_lb's first delay buffer became HB2xp67 and its root BUFx8 in the first round, and
its second delay buffer SLVT in the second; scan_clk's root became BUFx5; clk_dp's root became SLVT in the second
round. The ECO took two rounds and ended with setup +19.0 ps at SS and hold +10.2 ps at FF on the router's
extraction, 73,460 cells, SLVT 4.6% and hold buffers 2.34% of cell area.

Sign-off's figures moved only where the tree did: power 68.56 mW against 68.55, wire length 393,129 um against
393,123 (``runs/signoff.csv``); setup at SS +23.4 ps, hold at FF +9.5 ps in both modes, die area, cells and endpoints
as before. The own checks gave hold buffers 2.23%, SLVT 4.41%, clk_dp skew 28.9 / 24.6 / 23.0 ps at SS / TT / FF,
insertion 335.3 ps matched within 4.2 ps, chains of 1,218 to 1,221 flops, utilization 52.93% to 56.93%. ``make
hold-loss`` on this layout:

.. code-block:: text

   hold loss: largest loss: +4.89 ps at u_trainer.u_lane0.u_covariance.u_macro/wdata_in[49] in shift_FF
   hold loss: ECO hold floor: 9.00 ps (flow/level_spurwing_dpd_1g2.tcl:8)
   hold loss: the floor is 4.11 ps over the largest loss, against 2.0 ps: met

The five worst setup paths at SS and hold paths at FF of each mode (``make worst-paths``, sign-off's parasitics):

.. code-block:: text

   func SS setup 23.3 ps u_trainer.u_scalar.scale_line[1] -> u_trainer.u_scalar.product_re[45] (unit u_trainer)
   func SS setup 28.2 ps u_trainer.u_scalar.scale_line[1] -> u_trainer.u_scalar.product_re[50] (unit u_trainer)
   func SS setup 30.2 ps u_trainer.u_scalar.scale_line[1] -> u_trainer.u_scalar.product_re[38] (unit u_trainer)
   func SS setup 31.1 ps u_trainer.u_scalar.scale_line[1] -> u_trainer.u_scalar.product_re[37] (unit u_trainer)
   func SS setup 31.8 ps u_trainer.u_refill.step_re[0] -> u_trainer.u_refill.total_re[47] (unit u_trainer)
   func FF hold 9.7 ps u_capture.lb_port_data[79] -> u_capture.u_lb_ram_1.u_macro/wdata_in[31] (unit u_capture)
   func FF hold 9.8 ps u_trainer.wt_rd_data[7] -> u_trainer.u_refill.total_im[46]/SI (unit u_trainer)
   func FF hold 10.1 ps u_trainer.u_regressor.head_index[4] -> u_capture.u_ref_ram.u_macro/addr_in[3] (unit u_capture)
   func FF hold 10.3 ps u_capture.capture_request -> u_capture.lb_request (unit u_capture)
   func FF hold 10.4 ps u_trainer.u_regressor.head_index[1] -> u_capture.u_ref_ram.u_macro/addr_in[0] (unit u_capture)
   shift SS setup 794.5 ps rst_lb_n -> u_lb_reset_sync.sync_stage_1 (unit u_lb_reset_sync)
   shift SS setup 794.7 ps rst_ring_n -> u_ring_reset_sync.sync_stage_1 (unit u_ring_reset_sync)
   shift SS setup 795.4 ps rst_dp_n -> u_dp_reset_sync.sync_stage_1 (unit u_dp_reset_sync)
   shift SS setup 4440.0 ps scan_lockup_0_clk_lb/Q -> u_capture.lb_port_data[0]/SI (unit u_capture)
   shift SS setup 4443.4 ps scan_lockup_6_clk_lb/Q -> u_capture.lb_port_data[79]/SI (unit u_capture)
   shift FF hold 1.2 ps u_reg_bridge.ring_rdata[24] -> scan_out[6] (unit port)
   shift FF hold 3.8 ps u_reg_bridge.ring_held_addr[11] -> scan_out[2] (unit port)
   shift FF hold 4.1 ps u_reg_bridge.ring_rdata[19] -> scan_out[7] (unit port)
   shift FF hold 5.0 ps u_reg_bridge.ring_held_wdata[20] -> scan_out[3] (unit port)
   shift FF hold 9.5 ps u_reg_bridge.ring_held_wdata[23] -> scan_out[4] (unit port)

The scan outputs are counted here from the scan_clk mean, as the flow restates an output's hold; scan_clk's mean at
FF is 1.9 ps later than on the layout of 827f187, and the worst scan output fell from +4.4 to +1.2 ps. They are the
tester's ports, not the converter's, and the hold report's table of converter ports does not list them; sign-off's
own output hold in shift mode counts from its reference register. The layout picture ``doc/layout_1g2.png`` is this
run's (``make final-picture``).

Release run
-----------

``signoff run signoff/spurwing_dpd_1g2.toml --release --out build/signoff/release_1g2`` on the layout of the verdict
run with the clock trim, in the same clone of 2950ab5, took 1,743 s and gave the same lines as the run on the first
verdict layout below: "SIGNOFF FAIL spurwing_dpd_1g2 (not signed off): 27 passed; failed: coverage, mutants; not
applicable: frozen, antenna, rebuilt, levels, faults", coverage 98.92% of lines and 97.43% of branches, mutants 29 of
30 and 17 of 20, the same four survivors, each pending row failing over nothing, and the record check 19 of 19.

On the first verdict layout, from the clone moved to commit f6a2cf5 (scripts only), the same run took 1,798 s:

.. code-block:: text

   SIGNOFF FAIL spurwing_dpd_1g2 (not signed off): 27 passed; failed: coverage, mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults
   coverage lines pass 98.92 % (at least 90), 1465 of 1481 covered
   coverage branches pass 97.432 % (at least 90), 607 of 623 covered
   coverage pending/* fail nothing fails under the pending row spurwing_dpd_1g2:coverage: remove the row
   mutants all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   mutants control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   mutants pending/* fail nothing fails under the pending row spurwing_dpd_1g2:mutants: remove the row

A release counts the design's own bench alone, so the locked bench's ``workload`` run, which makes coverage and
mutants fail in a whole run, is not run, and both checks meet their bars. Their pending rows, which the whole run and
CI need, then stand over nothing and fail instead. The rows stay, because CI runs the extra bench. The record check
passed 19 of 19 against the verdict run's figures. Survivors at the release are 25 (a clock gate's test enable, caught
only by the clock gate check, an extra bench), 94, 96 and 97.

Runs at the release commit
--------------------------

The release commit is bd2d46a, whose README gives the verdict run with the clock trim at 2950ab5. A clean clone of
bd2d46a with an empty ``build/`` ran ``make signoff LEVEL=spurwing_dpd_1g2`` with 4 threads a tool in 4,682 s, with
the layout of ``spurwing_dpd_m3``, CI and the start of the run of ``spurwing_dpd_eco1`` beside it:

.. code-block:: text

   SIGNOFF OPEN spurwing_dpd_1g2 (not signed off): 26 passed; open: coverage, mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   own checks: 7 passed, 0 failed
   XCHECK PASS
   check views: PASS
   hold report: build/spurwing_dpd_1g2/handoff/hold_report.txt, worst hold slack +9.7 ps, hold buffers 2.23%

Compared with the README of bd2d46a: the verdict line, the open checks and the passing own checks, four-state check,
views and hold report are the same. The final DEF is byte-identical to the verdict run's at 2950ab5 (sha256
05762f0e...), the hold report is identical to ``runs/hold_report_1g2.txt`` (every mean within 3.1 ps of release
1.2's), the record check left ``runs/signoff.csv`` unchanged, and sign-off's and the own checks' figures are the
README's: setup 23.353 ps, hold 9.487 ps, power 68.556 mW, die 23,045 um2, hold buffers 2.23%, SLVT 4.41%, skew 28.9
ps, insertion 335.3 ps matched within 4.2 ps, chains of 1,218 to 1,221 flops, utilization 52.93% to 56.93%.

A second clean clone of bd2d46a laid out ``spurwing_dpd_m3`` again (``make finish``, 1,062 s, then ``make
check-layout-digest``):

.. code-block:: text

   PASS layout digest: build/spurwing_dpd_m3/layout/final.def equals releases/spurwing_dpd_m3_release_1_2.digest

A fourth clean clone of bd2d46a ran ``make signoff LEVEL=spurwing_dpd_eco1`` (3,651 s, its start beside the end of
the runs above), which laid out ``spurwing_dpd`` again as the change's start, then ``make check-layout-digest`` for
both:

.. code-block:: text

   PASS layout digest: build/spurwing_dpd/layout/final.def equals eco/spurwing_dpd_release_1_2.digest
   SIGNOFF PASS spurwing_dpd_eco1: 30 passed; not applicable: antenna, levels, faults, record
   own checks: 7 passed, 0 failed
   XCHECK PASS
   check views: PASS
   hold report: build/spurwing_dpd_eco1/handoff/hold_report.txt, worst hold slack +7.6 ps, hold buffers 2.23%
   PASS test-eco-start: the start check stops on a layout with one cell moved
   netlist bench: 0 of 8 runs failed
   PASS layout digest: build/spurwing_dpd_eco1/layout/final.def equals releases/spurwing_dpd_eco1_release_1_3.digest
   PASS layout digest: build/spurwing_dpd/layout/final.def equals eco/spurwing_dpd_release_1_2.digest

``.ci/run`` on a third clean clone of bd2d46a, with ``HOME`` empty, passed in 1,645 s beside the sign-off above
(``==== spurwing_dpd``, ``spurwing_dpd_m3``, ``spurwing_dpd_eco1``, ``spurwing_dpd_1g2`` and the unit tests, exit
0). A first attempt with the whole environment cleared stopped at synthesis, which needs ``FLOW_HOME`` from the
machine, as CI has it.

Run at the first release commit
-------------------------------

After the first release commit cd11621, a clean clone of that commit with an empty ``build/`` ran ``make signoff
LEVEL=spurwing_dpd_1g2`` with 4 threads a tool, alone on the machine apart from the router's work on its own copies,
in 3,051 s:

.. code-block:: text

   SIGNOFF OPEN spurwing_dpd_1g2 (not signed off): 26 passed; open: coverage, mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   own checks: 7 passed, 0 failed
   XCHECK PASS
   check views: PASS
   MISS mean arrival of clk_lb in func at TT -5.2 ps from release 1.2 (234.2 ps), over 5.0 ps
   MISS mean arrival of clk_lb in func at FF -5.9 ps from release 1.2 (190.0 ps), over 5.0 ps
   MISS mean arrival of scan_clk in shift at SS -5.9 ps from release 1.2 (355.9 ps), over 5.0 ps
   hold report: build/spurwing_dpd_1g2/handoff/hold_report.txt, worst hold slack +9.7 ps, hold buffers 2.23%

Compared with the README of the release commit, which gives the verdict run at 827f187: the verdict line, the open
checks and the three clock means over 5 ps are the same, and the view check, which failed in the verdict run before
the fix of f6a2cf5, passed. The final DEF is byte-identical to the verdict run's (sha256 ad81dfd1...). Sign-off's
figures are the same to the last digit: setup slack 23.353 ps, hold slack 9.487 ps, power 68.554 mW, die area
23,045 um2, 65,277 synthesized cells, 40,128 timed endpoints; the record check wrote its 17 figures to
``runs/signoff.csv`` and left the committed rows unchanged. The own checks gave the README's hold buffers 2.23%, SLVT
4.40%, skew 28.8 ps, insertion 331.4 ps matched within 4.8 ps, chains of 1,218 to 1,221 flops, utilization 52.93%
to 56.93%. ``make`` stopped with the hold report's exit status, as the three means are over the limit.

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

CI with four levels
-------------------

A clean clone of commit 83dfa9a ran ``.ci/run`` with an empty home folder and passed in 1,084 s (18 min 4 s), while
the layout of the release 1.4 verdict run shared the machine. The mute's patched copy is made once, then the four
levels and the unit tests run side by side:

.. list-table::
   :header-rows: 1

   * - part
     - time
     - what it ran
   * - ``spurwing_dpd``
     - 16 min 7 s
     - sources' checks, synthesis against the netlist digest (PASS), placement, equivalence, early sign-off, floorplan
       check
   * - ``spurwing_dpd_m3``
     - 18 min 3 s
     - the same
   * - ``spurwing_dpd_eco1``
     - 12 min 2 s
     - the change's netlist against its digest (PASS) and the sources' checks on the patched copy
   * - ``spurwing_dpd_1g2``
     - 13 min 54 s
     - sources' checks (coverage and mutants open on the locked bench's workload run), placement, equivalence, early
       sign-off, floorplan check (62 of 62)
   * - unit tests
     - 10 min 27 s
     - 13 tests, all passing; the update interval at three taps is 120 cycles in the released trainer, the speed
       grade's trainer and the locked bench on the speed grade's depth-three top

The aim of 30 minutes alone on the machine holds; the slowest part, the derivative's, took 18 minutes. A clean clone
of commit 29430b1, after the release commit, passed ``.ci/run`` again in 1,430 s (23 min 50 s) while the release
commit's sign-off of ``spurwing_dpd_eco1`` shared the machine.

Released levels
---------------

A clean clone of commit c6a10b7, whose flow scripts and released RTL are those of the release for the released
levels, laid out ``spurwing_dpd_m3`` and ``spurwing_dpd`` again (``make finish``, then ``make check-layout-digest``),
each with 4 threads a tool:

.. code-block:: text

   PASS layout digest: build/spurwing_dpd_m3/layout/final.def equals releases/spurwing_dpd_m3_release_1_2.digest
   PASS layout digest: build/spurwing_dpd/layout/final.def equals eco/spurwing_dpd_release_1_2.digest

Every part of both digests (outline, cells, fill, pins, blockages, vias, supply and signal wiring) was the same. The
changes to shared flow scripts since then (scan stitch, clock tree, timing models and the view check) act only on a
level that sets the speed grade's settings; the stitch and the tree of ``spurwing_dpd`` were rerun on its own
databases with the changed scripts and gave byte-identical databases. CI compares the three released levels'
synthesized netlists with their digests and passed (section "CI with four levels"). ``spurwing_dpd_m3`` was not laid
out again at the release commit itself.

With the ECO's clock trim, which changes ``flow/eco.tcl``, ``flow/layout.mk`` and the ``Makefile`` for every level
and acts only where a level file names a reference, a clean clone of commit 2950ab5 laid out ``spurwing_dpd`` and
``spurwing_dpd_m3`` again (``make finish``, then ``make check-layout-digest``, 4 threads a tool, beside the verdict
run above):

.. code-block:: text

   PASS layout digest: build/spurwing_dpd/layout/final.def equals eco/spurwing_dpd_release_1_2.digest
   PASS layout digest: build/spurwing_dpd_m3/layout/final.def equals releases/spurwing_dpd_m3_release_1_2.digest

The ECO of both took one round, as released, and no trim line stands in their logs.

At the release commit cd11621, a clean clone with an empty ``build/`` ran ``make signoff LEVEL=spurwing_dpd_eco1``
(5,209 s), which laid out ``spurwing_dpd`` again as the change's start, then ``make check-layout-digest`` for both:

.. code-block:: text

   PASS layout digest: build/spurwing_dpd/layout/final.def equals eco/spurwing_dpd_release_1_2.digest
   SIGNOFF PASS spurwing_dpd_eco1: 30 passed; not applicable: antenna, levels, faults, record
   own checks: 7 passed, 0 failed
   XCHECK PASS
   check views: PASS
   hold report: build/spurwing_dpd_eco1/handoff/hold_report.txt, worst hold slack +7.6 ps, hold buffers 2.23%
   PASS test-eco-start: the start check stops on a layout with one cell moved
   netlist bench: 0 of 8 runs failed
   PASS layout digest: build/spurwing_dpd_eco1/layout/final.def equals releases/spurwing_dpd_eco1_release_1_3.digest
   PASS layout digest: build/spurwing_dpd/layout/final.def equals eco/spurwing_dpd_release_1_2.digest
