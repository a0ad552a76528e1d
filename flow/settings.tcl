proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design       [setting DESIGN_NAME spurwing_dpd]
# the mute's level keeps the top module of spurwing_dpd
set top_module   [setting TOP_MODULE $design]
set netlist      [setting NETLIST build/$design/synth/$design.v]
set sdc_file     [setting SDC_FILE constraints/func.sdc]
set layout_dir   [setting LAYOUT_DIR build/$design/layout]
set pin_order    [setting PIN_ORDER constraints/converter_edge.pins]
# results repeat exactly only at one thread count, so it is fixed here and not taken from the environment
set thread_count 4
file mkdir $layout_dir

# kit
set platform [file join $::env(FLOW_HOME) platforms asap7]
set tech_lef [file join $platform lef asap7_tech_1x_201209.lef]
set vt_tags {L SL}
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
set macro_masters {fakeram7_64x28 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs [file join $platform lef $master.lef]
}

# slow corner only; the fast corner joins at clock tree and routing
set corner SS
set liberty_files {}
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend liberty_files [file join $platform lib NLDM asap7sc7p5t_[format $group $vt $corner]]
  }
}
foreach master $macro_masters {
  lappend liberty_files [file join $platform lib NLDM $master.lib]
}
set rc_script [file join $platform setRC.tcl]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# floorplan
# Each level's outline is fixed at its RTL freeze in its own file: 53% of the scan-swapped netlist with taps and
# macros, at 1.6:1. The utilization and aspect stay as the targets that the floorplan check holds the outline to.
set core_utilization 0.53
set core_aspect 1.6
set core_margin 1.08
set macro_halo 2.0
set channel_rows_min 14.0
# half a micron more than the rows need, for the macros' snap to tracks and the rows' snap to sites
set channel_width [expr {$channel_rows_min + 2 * $macro_halo + 0.5}]
set table_channel_width 20.0
set table_band_bottom 0.30
# two M4 tracks between stacked tables
set table_stack_gap 0.096
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_pitch_max 2.16
set port_register_reach 10.0

# power grid
set rail_width 0.018
set strap_m5 {width 0.120 pitch 4.32 offset 1.08}
set strap_m6 {width 0.288 pitch 4.32 offset 2.16}
set strap_m7 {width 0.544 pitch 8.64 offset 4.32}
set pin_edge_clearance 2.0
set macro_strap_m5 {width 0.120 pitch 2.16 offset 1.08}
set macro_strap_m6 {width 0.288 pitch 2.16 offset 0.54}

# scan swap, which keeps only LVT scan flops
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4  SDFHx4
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
  DFFLQx4  SDFLx4
}
set scan_vt L
set scan_inverter INVx2_ASAP7_75t_L
set lockup_master DLLx1_ASAP7_75t_L

# placement
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DHL*}

# scan stitch
set scan_chains 8
set scan_domains {clk_dp clk_lb clk_ring}
set sync_first_stage {*sync_stage_1*}
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24

# spare cells, added at the start of detailed placement
# one cluster: master and count, all inputs on the cluster's TIELO; AO22x1 stands in for a 2:1 mux, which the kit
# lacks, with a spare inverter on its select
set spare_mix {
  INVx1_ASAP7_75t_L    4
  NAND2x1_ASAP7_75t_L  2
  NOR2x1_ASAP7_75t_L   2
  AOI21x1_ASAP7_75t_L  1
  AOI22x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  OAI22x1_ASAP7_75t_L  1
  XOR2x1_ASAP7_75t_L   1
  AO22x1_ASAP7_75t_L   1
  DFFHQNx1_ASAP7_75t_L 2
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
# Clusters stand on a grid of at most spare_pitch, so a grid cell's corner lies at most 14.85 um from its centre.
# Every point of the placeable core must lie within spare_reach of a cluster, which leaves about a micron for the
# legalizer and for clusters moved out of keep-outs.
set spare_pitch 21.0
set spare_reach 16.0
set spare_row_width 2.7

# timing from the clock tree on: both modes at the slow and fast corners, the typical one added for the final
# report; the macros' single view serves every corner
set shift_sdc_file [setting SHIFT_SDC_FILE constraints/shift.sdc]
set timing_modes {func shift}
set repair_corners {SS FF}
set report_corners {SS TT FF}
set extraction_rules [file join $platform rcx_patterns.rules]

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_leaf_buffer BUFx4_ASAP7_75t_L
# An SRAM clock pin loads 25 fF. Behind a BUFx4 of its own it was clocked 40 ps after the registers at FF and up to
# 358 ps at SS, over the 350 ps insertion limit, and its write data then needed hold buffers.
set macro_clock_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 60
set clock_sink_cluster 24
set macro_clock_pins {clk wclk rclk}
# every SRAM clock pin gets a buffer of its own: a table macro hung on a register leaf loaded it to 78 ps of
# clock-pin slew at TT, against the kit's 60
set macro_clock_reach 0.0
set clock_pair {clk_dp clk_lb}
set mux_clocks {clk_dp clk_lb clk_ring}
set clock_pair_aim 20
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_buffers_max 12

# repair after the tree
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 15
# Behind the global routes only a small margin is kept: the routes take little more hold, and the ECO stage
# repairs what extraction shows, where a full margin here cost about four buffers a pin.
set hold_margin_routed 5
# The ECO repairs hold to 8 ps on the flow's extraction, and starts another round while an end is under 7 ps. On the
# five layouts of releases 1.0 and 1.1 sign-off read hold at FF up to 5.0 ps lower than the flow, and on the release
# 1.2 layout of the derivative 6.8 ps lower at a covariance write-data pin, so the floor keeps 0.2 ps over the largest
# loss seen (run record "Hold repair at its cause").
set eco_hold_margin 8
set eco_hold_floor 7
set eco_rounds 3
set setup_margin 10

# routing
set layer_adjustment {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.15 M7 0.15}
set route_seed 7
set route_iterations 64
# a route that has not closed by then will not close; it stops with its violations
set route_time_limit 1800

# finishing
# each threshold flavour has its own implant, so its rows take its own fillers
set fill_cells {}
foreach vt $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set cell_gds_files {}
foreach vt $vt_tags {
  lappend cell_gds_files [file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds]
}
set layer_map [file join $platform KLayout asap7.lyt]
set empty_gds_masters {fake.*}

# the level's own outline and floorplan
source [file join [file dirname [info script]] level_$design.tcl]
