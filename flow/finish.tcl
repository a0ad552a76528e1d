set mode_per_corner 1
source [file join [file dirname [info script]] open_scenes.tcl]

open_layout 11_eco

filler_placement $fill_cells
global_connect
check_placement

set violations_report [file join $layout_dir 12_finish.drc.rpt]
detailed_route -check_only -output_drc $violations_report
set violations [count_violations $violations_report]
puts "finish: $violations violations in the router's check"
if {$violations > 0} {
  error "finish: the routed design is not clean"
}

# the DEF goes out before extraction, which drops the router's patches
save_stage 12_finish
write_def [file join $layout_dir final.def]
write_verilog -remove_cells [concat $tap_master $fill_cells] [file join $layout_dir final.v]

extract_parasitics -ext_model_file $extraction_rules
set extracted [file join $layout_dir 12_finish.spef]
write_spef $extracted
read_constraints 1 [list read_spef $extracted]
report_scenes finish
report_cells finish
report_clock_skew -digits 1
report_clock_latency -digits 1
foreach scene [scenes] {
  if {![string match [lindex $timing_modes 0]_* $scene]} {
    continue
  }
  set line "finish: $scene mean insertion"
  foreach clock $clock_pair {
    append line [format " %s %.1f ps" $clock [mean_clock_arrival $clock $scene]]
  }
  puts $line
}
