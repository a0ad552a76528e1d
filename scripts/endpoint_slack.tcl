set mode_per_corner 1
source [file join [file dirname [info script]] .. flow open_scenes.tcl]

# one line for each endpoint, scene and side, with the slack that the parasitics of SLACK_PARASITICS give:
# placement, global_route (routes the database first) or extracted; SLACK_PATHS=ports keeps the paths from the
# inputs and to the outputs alone
set stage [setting SLACK_STAGE 12_finish]
set parasitics [setting SLACK_PARASITICS extracted]
set path_kind [setting SLACK_PATHS all]
if {$path_kind ni {all ports}} {
  error "endpoint slack: unknown paths $path_kind"
}
set table [setting SLACK_TABLE [file join $layout_dir $stage.$parasitics.slack]]
set slack_ceiling [setting SLACK_CEILING 40]

open_layout $stage
switch $parasitics {
  placement {
    set load {estimate_parasitics -placement}
  }
  global_route {
    # the router weighs nets by slack, as in the flow
    read_constraints 1
    foreach {layer adjustment} $layer_adjustment {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    set load {estimate_parasitics -global_routing}
  }
  extracted {
    set spef [setting SLACK_SPEF ""]
    if {$spef eq ""} {
      extract_parasitics -ext_model_file $extraction_rules
      set spef $table.spef
      write_spef $spef
    }
    set load [list read_spef $spef]
  }
  default {
    error "endpoint slack: unknown parasitics $parasitics"
  }
}
read_constraints 1 $load

set out [open $table w]
puts $out "scene,side,endpoint,startpoint,slack_ps"
set lines 0
foreach scene [scenes] {
  # each scene has a mode of its own, named as the scene, whose clock sources start no port path
  set_mode $scene
  set path_sets {{}}
  if {$path_kind eq "ports"} {
    set path_sets [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]]
  }
  foreach side {min max} {
    foreach path_set $path_sets {
      set paths [find_timing_paths -path_delay $side -scenes $scene {*}$path_set -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $slack_ceiling -sort_by_slack]
      foreach path $paths {
        puts $out [format "%s,%s,%s,%s,%.2f" $scene $side [get_full_name [get_property $path endpoint]] \
          [get_full_name [get_property $path startpoint]] [get_property $path slack]]
        incr lines
      }
    }
  }
}
close $out
puts "endpoint slack: $lines lines at or below $slack_ceiling ps in $table"
report_scenes endpoint_slack
