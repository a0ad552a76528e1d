# times in ps, loads in fF

# the functional clk_dp period bounds the reset pins, as in functional mode
if {![info exists clk_dp_period]} {
  set clk_dp_period 941
}

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# shift mode: every clock mux passes scan_clk, so all registers form one domain
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan enable held high, so every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: the converter and ring clocks are held low, as the clock muxes do not select them
set_case_analysis 0 [get_ports {clk_dp clk_lb clk_ring}]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM masters have a typical view only
set sram_masters [get_lib_cells {*/fakeram7_64x28 */fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports ring_out_*]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$scan_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# functional ports keep their own budgets against scan_clk, so port hold is judged alike in both modes
set_input_delay {*}$scan_outside -max 470 [get_ports {band_a_* band_b_*}]
set_input_delay {*}$scan_outside -min 60 [get_ports {band_a_* band_b_*}]
set_output_delay {*}$scan_outside -max 420 [get_ports dac_*]
set_output_delay {*}$scan_outside -min -30 [get_ports dac_*]
set_input_delay {*}$scan_outside -max 850 [get_ports lb_*]
set_input_delay {*}$scan_outside -min 60 [get_ports lb_*]
set_input_delay {*}$scan_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$scan_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$scan_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$scan_outside -min 0 [get_ports ring_out_*]

# resets
set_input_delay 0 -clock scan_clk [get_ports {rst_dp_n rst_lb_n rst_ring_n}]
# The reset pins are asynchronous and feed only the first stage of their reset synchronizers. They keep the bound of
# functional mode, one clk_dp period, because the tester may pulse them between shifts.
set_max_delay $clk_dp_period -ignore_clock_latency -from [get_ports {rst_dp_n rst_lb_n rst_ring_n}]
# no hold check on asynchronous pins that meet synchronizers
set_false_path -hold -from [get_ports {rst_dp_n rst_lb_n rst_ring_n}]
