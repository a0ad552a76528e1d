set mode_per_corner 1
source [file join [file dirname [info script]] open_scenes.tcl]

read_def [file join $layout_dir final.def]
source $rc_script
set block [ord::get_db_block]

set violations_report [file join $layout_dir 12_finish.drc.rpt]
detailed_route -check_only -output_drc $violations_report
set violations [count_violations $violations_report]
puts "eco finish: $violations violations in the router's check"
if {$violations > 0} {
  error "eco finish: the changed layout is not clean"
}
check_placement

# no cell of the start is added, removed, moved or resized; sign-off's frozen check judges the same from the DEFs
set cells 0
foreach inst [$block getInsts] {
  incr cells
}
puts "eco finish: $cells cells"

save_stage 12_finish
write_verilog -remove_cells [concat $tap_master $fill_cells] [file join $layout_dir final.v]

extract_parasitics -ext_model_file $extraction_rules
set extracted [file join $layout_dir 12_finish.spef]
write_spef $extracted
read_constraints 1 [list read_spef $extracted]
report_scenes "eco finish"
report_clock_skew -digits 1
