set mode_per_corner 1
source [file join [file dirname [info script]] open_scenes.tcl]

open_layout 10_detail_route
unset_dont_use $hold_cells

# the timer takes extracted parasitics through a SPEF file
extract_parasitics -ext_model_file $extraction_rules
set extracted [file join $layout_dir 11_eco_start.spef]
write_spef $extracted
read_constraints 1 [list read_spef $extracted]
report_scenes eco_start

# scan_en is a constant under both modes' case analysis, so the timer sees no slew on the scan enable nets, while
# sign-off reads it there; its slew is counted and repaired with scan_en free, and the case analysis is then put back
proc free_scan_enable {free} {
  foreach mode [dict keys $::constraint_modes] {
    set_mode $mode
    if {$free} {
      unset_case_analysis [get_ports scan_en]
    } else {
      set_case_analysis [expr {[dict get $::constraint_modes $mode] eq "shift" ? 1 : 0}] [get_ports scan_en]
    }
  }
  set_mode [lindex [dict keys $::constraint_modes] 0]
}

proc slew_violations {} {
  free_scan_enable 1
  set count [sta::max_slew_violation_count]
  free_scan_enable 0
  return $count
}

proc failing_scenes {} {
  set failing {}
  foreach scene [scenes] {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
      set floor [expr {$side eq "min" ? $::eco_hold_floor : 0}]
      if {$path ne "" && [get_property $path slack] < $floor} {
        lappend failing $scene/$side
      }
    }
  }
  # hold cells drive weakly, and a long route behind one can break the slew limit
  if {[slew_violations] > 0} {
    lappend failing slew
  }
  return $failing
}

# A round repairs on extracted parasitics, places the new and resized cells, and lets the router redo only the
# nets that changed. Only an endpoint under the floor starts one.
set round 0
set failing [failing_scenes]
# A level that trims its clock roots to a reference also starts a round for a mean over its goal (clock_trim.tcl).
set trim_pending {}
if {[info exists clock_trim_reference]} {
  source [file join [file dirname [info script]] clock_trim.tcl]
  set trim_table [trim_reference $clock_trim_reference]
  set trim_pending [trim_needed $trim_table]
  set trim_passes 0
}
# A level with a target on its latest clock arrival trims the branches of its latest sinks in the first round
# (clock_insertion.tcl).
set insertion_target [setting CLOCK_INSERTION_TARGET ""]
set insertion_pending [expr {$insertion_target ne ""}]
if {$insertion_pending} {
  source [file join [file dirname [info script]] clock_insertion.tcl]
}
while {([llength $failing] > 0 || [llength $trim_pending] > 0 || $insertion_pending) && $round < $eco_rounds} {
  incr round
  if {[llength $failing] > 0} {
    puts "eco: round $round, failing in [join $failing {, }]"
  } elseif {[llength $trim_pending] > 0} {
    puts "eco: round $round, clock trim of [join $trim_pending {, }]"
  } else {
    puts "eco: round $round, insertion trim"
  }
  global_route -start_incremental
  # the incremental session drops the extracted parasitics, and repair would fall back on placement estimates
  read_spef $extracted
  # The first trim changes sizes, and the router's new wires to the changed cells move the means again; a second
  # changes only threshold voltages, which keeps the cells' outlines and pins and so the wires.
  if {[llength $trim_pending] > 0} {
    set kind [expr {$trim_passes == 0 ? "sizes" : "flavours"}]
    set trimmed [trim_clocks $trim_table $trim_pending $kind]
    puts "eco: clock trim changed [llength $trimmed] cells ($kind)"
    incr trim_passes
  }
  if {$insertion_pending} {
    foreach clock {clk_dp clk_lb} {
      set trimmed [trim_insertion $clock [lindex $timing_modes 0] [lindex $repair_corners 0] $insertion_target \
        $clock_insertion_sizes $clock_insertion_steps]
      puts "eco: insertion trim changed [llength $trimmed] cells of $clock"
    }
    set insertion_pending 0
  }
  # Design repair goes first, since a cell it resizes after the hold repair loses hold that the repair counted. The
  # hold repair is the last edit of a round, and a slew that its buffers break starts the next round.
  free_scan_enable 1
  repair_design
  free_scan_enable 0
  repair_timing -setup -setup_margin 0
  repair_hold $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  check_placement

  set violations_report [file join $layout_dir 11_eco.drc.rpt]
  detailed_route -output_drc $violations_report -or_seed $route_seed -droute_end_iter $route_iterations \
    -droute_time_limit $route_time_limit -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
  set violations [count_violations $violations_report]
  puts "eco: $violations violations left by the router"
  if {$violations > 0} {
    error "eco: the route is not clean"
  }
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $extracted
  # the new wires move the clock arrivals a little, and with them the register that a port budget counts from
  read_constraints 1 [list read_spef $extracted]
  report_scenes eco_round_$round
  set failing [failing_scenes]
  if {[info exists trim_table]} {
    set trim_pending [trim_needed $trim_table]
    if {$trim_passes >= $clock_trim_passes} {
      set trim_pending {}
    }
  }
}
if {[llength $failing] == 0} {
  puts "eco: nothing left to repair after $round rounds"
} else {
  puts "eco: still failing in [join $failing {, }] after $round rounds"
}
if {[info exists slvt_share_max]} {
  source [file join [file dirname [info script]] vt_recovery.tcl]
  recover_vt $slvt_share_max $setup_margin $eco_hold_margin
}

report_scenes eco
puts "eco: [slew_violations] pins over their slew limit, scan enable nets included"
report_cells eco

save_stage 11_eco
