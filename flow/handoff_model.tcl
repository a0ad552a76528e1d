source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

set handoff_dir [setting HANDOFF_DIR build/$design/handoff]
set work_dir [setting HANDOFF_WORK $handoff_dir/work]
set model_corner [setting MODEL_CORNER SS]
set model_mode [setting MODEL_MODE func]
if {$model_mode ni $timing_modes} {
  error "handoff: no mode $model_mode, only $timing_modes"
}
file mkdir $work_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach file $liberty_files {
  read_liberty [string map [list _${corner}_ _${model_corner}_] $file]
}

set ::clock_tree_built 1
read_db [file join $layout_dir 12_finish.odb]

# The model stands behind the top's own drivers, so the SDC's driving cell at the inputs stays out. A timer that
# counts it would add its delay to every arc, the clock's included.
set mode_sdc [expr {$model_mode eq "func" ? $sdc_file : $shift_sdc_file}]
set model_sdc [file join $work_dir model_${model_mode}_$model_corner.sdc]
# a speed grade's constraints set its periods and source the mode's own file, which is copied in its place
proc copy_without_driving_cell {path target} {
  set removed 0
  set source [open $path]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr removed
    } elseif {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
      incr removed [copy_without_driving_cell $included $target]
    } else {
      puts $target $line
    }
  }
  close $source
  return $removed
}
set target [open $model_sdc w]
set removed [copy_without_driving_cell $mode_sdc $target]
close $target
if {$removed == 0} {
  error "handoff: $mode_sdc sets no driving cell to leave out"
}
read_sdc $model_sdc
read_spef [file join $handoff_dir ${design}_$model_corner.spef]

# the cell is the layout's top, which a metal-only change keeps from its start
set model_name ${design}_${model_mode}_$model_corner
set model_cell [[ord::get_db_block] getName]
write_timing_model -library_name $model_name -cell_name $model_cell [file join $handoff_dir $model_name.lib]
