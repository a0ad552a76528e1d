set mode_per_corner 1
source [file join [file dirname [info script]] open_scenes.tcl]

open_stage 8_tree_repair 1
unset_dont_use $hold_cells

foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# an overflow stops the stage; the congestion report is written either way
set congestion_report [file join $layout_dir 9_global_route.congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose
# the router weighs nets by slack on the constraints as first read; the port budgets are taken again on its routes
read_constraints 1 {estimate_parasitics -global_routing}
report_scenes global_route_start

# repair on the routes' own parasitics, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin_routed
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_scenes global_route
report_cells global_route

save_stage 9_global_route
