# times in ps, loads in fF

# converter clocks, at the periods of a speed grade's own constraints where it sets them first
if {![info exists clk_dp_period]} {
  set clk_dp_period 941
  set clk_lb_period 1882
  set clk_dp_setup_uncertainty 28.3
  set clk_lb_setup_uncertainty 56.5
}
create_clock -name clk_dp -period $clk_dp_period [get_ports clk_dp]
create_clock -name clk_lb -period $clk_lb_period [get_ports clk_lb]

# ring clock
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# functional mode: the clock muxes pass the functional clocks and scan is off
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan enable held low, so the scan flops capture their D pins and the clock gates follow ENA
set_case_analysis 0 [get_ports scan_en]
# functional mode: scan_clk is held low, as the clock muxes do not select it
set_case_analysis 0 [get_ports scan_clk]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup $clk_dp_setup_uncertainty [get_clocks clk_dp]
set_clock_uncertainty -setup $clk_lb_setup_uncertainty [get_clocks clk_lb]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [all_clocks]

# clk_dp and clk_lb edges meet at the ports only within 40 ps, so 40 ps is added to the capture clock's figure
set_clock_uncertainty -setup [expr {$clk_dp_setup_uncertainty + 40}] -from [get_clocks clk_lb] -to [get_clocks clk_dp]
set_clock_uncertainty -setup [expr {$clk_lb_setup_uncertainty + 40}] -from [get_clocks clk_dp] -to [get_clocks clk_lb]
set_clock_uncertainty -hold 50 -from [get_clocks clk_lb] -to [get_clocks clk_dp]
set_clock_uncertainty -hold 50 -from [get_clocks clk_dp] -to [get_clocks clk_lb]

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

# band inputs
set dp_outside [at_mean_arrival clk_dp]
set_input_delay {*}$dp_outside -max 470 [get_ports {band_a_* band_b_*}]
set_input_delay {*}$dp_outside -min 60 [get_ports {band_a_* band_b_*}]

# dac output
set_output_delay {*}$dp_outside -max 420 [get_ports dac_*]
set_output_delay {*}$dp_outside -min -30 [get_ports dac_*]

# loopback input
set lb_outside [at_mean_arrival clk_lb]
set_input_delay {*}$lb_outside -max 850 [get_ports lb_*]
set_input_delay {*}$lb_outside -min 60 [get_ports lb_*]

# ring
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# The register bridge holds its words stable while its request is up, and the request and acknowledge pass
# two-stage synchronizers. A bound of one clk_dp period keeps every bit well inside the synchronizer latency.
set_max_delay $clk_dp_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_dp]
# no hold check between asynchronous clocks, since the handshake never samples a word as it changes
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_dp]
# the same bound for the acknowledge, the read data and the reset status going back to the ring
set_max_delay $clk_dp_period -ignore_clock_latency -from [get_clocks clk_dp] -to [get_clocks clk_ring]
# no hold check between asynchronous clocks, since the ring side reads the data only after the acknowledge
set_false_path -hold -from [get_clocks clk_dp] -to [get_clocks clk_ring]

# clk_lb and clk_ring meet only at the scan lockup latches, whose SI pins are not selected in functional mode. One
# clk_lb period bounds them, so that the lockups hold nothing longer than their own clock does.
set_max_delay $clk_lb_period -ignore_clock_latency -from [get_clocks clk_lb] -to [get_clocks clk_ring]
# no hold check between asynchronous clocks, for the same lockups
set_false_path -hold -from [get_clocks clk_lb] -to [get_clocks clk_ring]

# resets
set_input_delay 0 -clock clk_dp [get_ports rst_dp_n]
set_input_delay 0 -clock clk_lb [get_ports rst_lb_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
# The reset pins are asynchronous and feed only the first stage of their reset synchronizers. Each is bounded by one
# clk_dp period, as the ring crossing is, so that a reset edge reaches its synchronizer within a cycle.
set_max_delay $clk_dp_period -ignore_clock_latency -from [get_ports {rst_dp_n rst_lb_n rst_ring_n}]
# no hold check on asynchronous pins that meet synchronizers
set_false_path -hold -from [get_ports {rst_dp_n rst_lb_n rst_ring_n}]

# scan ports
# functional mode: scan_in is held low, and with scan_en at 0 no flop captures it anyway
set_case_analysis 0 [get_ports scan_in*]
# every chain ends in the clk_ring domain
set_output_delay {*}$ring_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_out*]
