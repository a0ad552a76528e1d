Sign-off verdict
================

The block was built and judged from a clean clone of the repository with an empty ``build/``, on 4 threads a tool.
``make finish`` ran at commit aee85e6 (10 min 7 s from synthesis to GDS), and ``make handoff check-views`` after it.
The checkout then moved to commit 35b93c6, whose changes touch only the bench (a case at a loop delay of zero and the
clock gate check), the sign-off configuration's second bench and run records, and ``make signoff`` ran there (30 min
22 s). It found the layout and the views up to date, ran ``signoff run signoff/spurwing_dpd.toml --record``, the
project's own checks, the four-state reset check, the view check and the hold report. The RTL is that of the freeze
(1bb1cc4), and the flow that of commit 09135e8 with comment changes since.

Verdict
-------

Every check of the sign-off command passed::

    PASS  slack        36 of 36 items passed, 521 s
    PASS  gatesim      16 of 16 items passed, 1008 s
    PASS  drc          3 of 3 items passed, 1044 s
    PASS  mutants      2 of 2 items passed, 1056 s
    PASS  ir           2 of 2 items passed, 1339 s
    PASS  rtl          7 of 7 items passed, 1718 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spurwing_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and so did the rest of ``make signoff``::

    own checks: 7 passed, 0 failed
    XCHECK PASS
    check views: PASS
    hold report: build/spurwing_dpd/handoff/hold_report.txt, worst hold slack +1.4 ps, hold buffers 2.25%

The hold report times one mode and corner a session with sign-off's parasitics. Its +1.4 ps at FF in shift mode is
0.5 ps below sign-off's own figure for the same end (``scan_in[7]`` to ``u_dac_out.dac_data[31]`` SI), a difference
of the two timers' port reference. ``runs/signoff.csv`` holds the figures of this run.

Against the third whole run
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - third whole run (1bb1cc4, flow afb0aa6)
     - verdict run (35b93c6)
   * - setup slack, func SS
     - +35.4 ps
     - +31.3 ps
   * - hold slack, func SS / TT / FF
     - +29.7 / +22.2 / +4.4 ps
     - +18.9 / +15.0 / +2.5 ps
   * - hold slack, shift SS / TT / FF
     - +22.2 / +22.2 / +4.4 ps
     - +9.2 / +6.3 / +1.9 ps
   * - hold buffers (own check)
     - 3.78% (6,034)
     - 2.25% (3,471): scan 1.78, macro pins 0.30, cross-domain 0.03, other 0.15
   * - clk_dp skew SS / TT / FF (own check)
     - not measured on that layout
     - 26.6 / 20.7 / 18.2 ps
   * - clk_dp insertion at SS, latest sink (own check)
     - 357.9 ps (SRAM clock pin)
     - 338.9 ps
   * - clk_lb to clk_dp, mean insertion at SS
     - 5.0 ps (layout_depth2_b)
     - 4.5 ps
   * - clock-pin slew at TT
     - 23.6 ps
     - 23.6 ps
   * - placed cells, standard-cell area
     - 70,969, 9,860.4 um2
     - 68,402, 9,689.3 um2
   * - SLVT share
     - 15.8%
     - 13.6%
   * - utilization at the end
     - 56.5%
     - 55.6%
   * - wire length
     - 379,161 um
     - 378,526 um
   * - power, static IR drop
     - 82.5 mW, 2.61%
     - 82.3 mW, 2.61%
   * - mutants caught (all, control)
     - 29 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - lines, branches covered
     - 98.8%, 96.9%
     - 98.8%, 97.0%

Hold has less margin than before because the repair no longer pads ends that meet the margin (run record "Hold
repair at its cause"). Every figure is met, and TNS is zero in every scene.

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of each mode, from ``make worst-paths`` (one mode and corner a
session, on sign-off's parasitics), with the unit of each endpoint:

.. list-table::
   :header-rows: 1

   * - mode, check
     - slack (ps)
     - from
     - to
     - unit
   * - func, setup SS
     - 31.3
     - ``u_trainer.u_scalar.factor_stage[1][3]``
     - ``u_trainer.u_scalar.g_product[2].u_product.product[49]``
     - trainer
   * -
     - 31.6
     - ``u_trainer.u_scalar.factor_stage[1][3]``
     - ``u_trainer.u_scalar.g_product[2].u_product.product[39]``
     - trainer
   * -
     - 31.7
     - ``u_trainer.u_lane0.u_multiplier.a_re_stage[1]``
     - ``u_trainer.u_lane0.u_multiplier.k2[32]``
     - trainer
   * -
     - 31.9
     - ``u_nco_b.cos_value[1]``
     - ``u_mixer_b.product_q_cos[18]``
     - mixer B
   * -
     - 32.1
     - ``u_trainer.u_scalar.factor_stage[1][3]``
     - ``u_trainer.u_scalar.g_product[2].u_product.product[45]``
     - trainer
   * - func, hold FF
     - 2.5
     - ``u_reg_file.tbl_wdata[2]``
     - ``u_predistorter.g_tap[0].u_table.g_set[1].u_sram.u_macro/wd_in[2]``
     - predistorter (SRAM, estimate)
   * -
     - 3.2
     - ``u_reg_file.tbl_wdata[2]``
     - ``u_predistorter.g_tap[1].u_table.g_set[1].u_sram.u_macro/wd_in[2]``
     - predistorter (SRAM, estimate)
   * -
     - 3.8
     - ``u_capture.lb_port_data[34]``
     - ``u_capture.u_lb_ram_0.u_macro/wdata_in[34]``
     - capture (SRAM, estimate)
   * -
     - 4.0
     - ``u_reg_file.tbl_wdata[2]``
     - ``u_predistorter.g_tap[0].u_table.g_set[0].u_sram.u_macro/wd_in[2]``
     - predistorter (SRAM, estimate)
   * -
     - 4.2
     - ``u_capture.sample_delayed[15]``
     - ``u_capture.u_ref_ram.u_macro/wd_in[47]``
     - capture (SRAM, estimate)
   * - shift, setup SS
     - 900.5
     - ``rst_lb_n``
     - ``u_lb_reset_sync.sync_stage_1``
     - loopback reset synchronizer
   * -
     - 902.5
     - ``rst_ring_n``
     - ``u_ring_reset_sync.sync_stage_1``
     - ring reset synchronizer
   * -
     - 903.1
     - ``rst_dp_n``
     - ``u_dp_reset_sync.sync_stage_1``
     - clk_dp reset synchronizer
   * -
     - 4,408.2
     - ``scan_lockup_7_clk_ring``
     - ``u_ring_node.result_data[0][19]`` (SI)
     - ring node
   * -
     - 4,475.6
     - ``scan_lockup_6_clk_ring``
     - ``u_ring_node.result_data[0][22]`` (SI)
     - ring node
   * - shift, hold FF
     - 1.4
     - ``scan_in[7]``
     - ``u_dac_out.dac_data[31]`` (SI)
     - DAC output
   * -
     - 2.5
     - ``u_reg_file.tbl_wdata[2]``
     - ``u_predistorter.g_tap[0].u_table.g_set[1].u_sram.u_macro/wd_in[2]``
     - predistorter (SRAM, estimate)
   * -
     - 3.2
     - ``u_reg_file.tbl_wdata[2]``
     - ``u_predistorter.g_tap[1].u_table.g_set[1].u_sram.u_macro/wd_in[2]``
     - predistorter (SRAM, estimate)
   * -
     - 3.8
     - ``u_capture.lb_port_data[34]``
     - ``u_capture.u_lb_ram_0.u_macro/wdata_in[34]``
     - capture (SRAM, estimate)
   * -
     - 4.0
     - ``u_reg_file.tbl_wdata[2]``
     - ``u_predistorter.g_tap[0].u_table.g_set[0].u_sram.u_macro/wd_in[2]``
     - predistorter (SRAM, estimate)

Setup at SS is bound by the trainer's scaler multipliers and one NCO-to-mixer path, all within 1 ps of each other.
Hold at FF is bound by write data into the SRAMs, whose 50 ps hold requirement comes from a typical-only model, and by
the scan input of chain 7. Shift-mode setup is not critical: its worst ends are the reset pins' 941 ps bound.

Burn-down
---------

Nothing failed, so no class needed a fix and the run was not repeated. The pending list is empty.

Not checked
-----------

The DRC deck ran on 46 of the die's 228 windows, as the sign-off command draws them, and 23,477 markers in 11 rules
that stock blocks also break were not judged. LVS traced metal and vias to the cells' pins, since the kit has no LVS
deck. Power and IR drop rest on the SRAMs' Liberty power only. Equivalence compared the outputs with ``scan_en`` at 0
and left the eight ``scan_out`` ports out. These are the sign-off command's own notes.
