source [file join [file dirname [info script]] .. flow open_scenes.tcl]

# one line for each endpoint, scene and side, with the slack that the parasitics of SLACK_PARASITICS give:
# placement, global_route (routes the database first) or extracted
set stage [setting SLACK_STAGE 12_finish]
set parasitics [setting SLACK_PARASITICS extracted]
set table [setting SLACK_TABLE [file join $layout_dir $stage.$parasitics.slack]]
set slack_ceiling [setting SLACK_CEILING 40]

open_stage $stage 1
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    foreach {layer adjustment} $layer_adjustment {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
    estimate_parasitics -global_routing
  }
  extracted {
    set spef [setting SLACK_SPEF ""]
    if {$spef eq ""} {
      extract_parasitics -ext_model_file $extraction_rules
      write_spef $table.spef
      read_spef $table.spef
    } else {
      read_spef $spef
    }
  }
  default {
    error "endpoint slack: unknown parasitics $parasitics"
  }
}

set out [open $table w]
puts $out "scene,side,endpoint,slack_ps"
set lines 0
foreach scene [scenes] {
  foreach side {min max} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $slack_ceiling -sort_by_slack]
    foreach path $paths {
      puts $out [format "%s,%s,%s,%.2f" $scene $side [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
      incr lines
    }
  }
}
close $out
puts "endpoint slack: $lines lines at or below $slack_ceiling ps in $table"
report_scenes endpoint_slack
