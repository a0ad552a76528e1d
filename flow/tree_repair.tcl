set mode_per_corner 1
source [file join [file dirname [info script]] open_scenes.tcl]

open_layout 7_clock_tree
# the delay cells are barred for placement with the other fractional drives, and serve hold here
unset_dont_use $hold_cells

read_constraints 1 {estimate_parasitics -placement}
report_scenes tree_repair_start

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_scenes tree_repair
report_cells tree_repair

save_stage 8_tree_repair
