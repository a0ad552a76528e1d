source [file join [file dirname [info script]] open.tcl]

open_stage 5_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# spare cells come after global placement, so that the starting utilization and the scan chains leave them out
source [file join [file dirname [info script]] spare_cells.tcl]

# port buffers, then slew, load and fanout, which builds the scan_en tree
buffer_ports
repair_design
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_worst_slack -max
report_tns
report_worst_slack -min

save_stage 6_detail_place
write_def [file join $layout_dir 6_detail_place.def]
# taps carry no logic, so the netlist for equivalence and simulation leaves them out
write_verilog -remove_cells [list $tap_master] [file join $layout_dir 6_detail_place.v]
