source [file join [file dirname [info script]] open_scenes.tcl]

set handoff_dir [setting HANDOFF_DIR build/$design/handoff]
file mkdir $handoff_dir

set ::clock_tree_built 1
read_db [file join $layout_dir 12_finish.odb]

# netlists, without taps and fillers as the final netlist is written
set physical_cells [concat $tap_master $fill_cells]
write_verilog -remove_cells $physical_cells [file join $handoff_dir $design.v]
write_verilog -include_pwr_gnd -remove_cells $physical_cells [file join $handoff_dir ${design}_pg.v]

# abstract: pins as routed, every layer that the block uses closed over the whole outline
write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $design.lef]

# The kit has one set of extraction rules, so the corners' files hold the same extraction.
extract_parasitics -ext_model_file $extraction_rules
foreach timing_corner $report_corners {
  write_spef [file join $handoff_dir ${design}_$timing_corner.spef]
}
read_spef [file join $handoff_dir ${design}_[lindex $report_corners 0].spef]

# The constraints are read on the extracted design, so that each port budget takes as its reference the
# register nearest the mean clock arrival over the three corners.
foreach mode $timing_modes {
  read_sdc -mode $mode [mode_sdc $mode]
  write_sdc -mode $mode [file join $handoff_dir ${design}_$mode.sdc]
}
