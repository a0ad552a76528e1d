source [file join [file dirname [info script]] .. flow open.tcl]

set check_db $::env(CHECK_DB)
set check_stage [setting CHECK_STAGE placed]
read_db $check_db
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set passes 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc verdict {ok what} {
  if {$ok} {
    incr ::passes
    puts "PASS $what"
  } else {
    incr ::failures
    puts "FAIL $what"
  }
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# targets of the floorplan and scan plan, which the flow's settings must meet as well
set target_utilization 53.0
set target_aspect 1.6
set target_channel_rows 14.0
set target_chains 8
set target_chain_spread 0.10
set target_top_layer M7
# each level's outline, fixed at its RTL freeze
set target_outlines {
  spurwing_dpd    {die {184.248 115.830} core {182.088 113.670}}
  spurwing_dpd_eco1 {die {184.248 115.830} core {182.088 113.670}}
  spurwing_dpd_m3 {die {192.672 121.230} core {190.512 119.070}}
  spurwing_dpd_1g2 {die {191.376 120.420} core {189.216 118.260}}
}
set target_die [dict get $target_outlines $design die]
set target_core [dict get $target_outlines $design core]
set target_margin 1.08

verdict [expr {abs(100 * $core_utilization - $target_utilization) < 0.01}] "setting: utilization [expr {100 * $core_utilization}]%"
verdict [expr {abs($core_aspect - $target_aspect) < 0.001}] "setting: aspect ratio $core_aspect"
verdict [expr {$channel_rows_min >= $target_channel_rows}] "setting: channel rows of $channel_rows_min um"
verdict [expr {$scan_chains == $target_chains}] "setting: $scan_chains scan chains"

set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# outline
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
verdict [expr {abs($width / $height - $target_aspect) < 0.01 && $width > $height}] \
  [format "outline %.2f x %.2f um, aspect %.3f, long edge south" $width $height [expr {$width / $height}]]
lassign $target_die die_width die_height
verdict [expr {$die_x0 == 0 && $die_y0 == 0 && abs($die_x1 - $die_width) < 0.0005 && abs($die_y1 - $die_height) < 0.0005}] \
  [format "die (%.3f %.3f) to (%.3f %.3f) um against 0 0 %s" $die_x0 $die_y0 $die_x1 $die_y1 $target_die]
lassign $target_core core_width core_height
verdict [expr {abs($core_x0 - $target_margin) < 0.0005 && abs($core_y0 - $target_margin) < 0.0005 \
  && abs($width - $core_width) < 0.0005 && abs($height - $core_height) < 0.0005}] \
  [format "core %.3f x %.3f um at (%.3f %.3f) against %s at a %.2f um margin" $width $height $core_x0 $core_y0 \
    $target_core $target_margin]

# utilization at the start counts cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $used / ($width * $height)}]
if {$check_stage eq "start"} {
  verdict [expr {abs($utilization - $target_utilization) <= 0.5}] \
    [format "utilization %.2f%% against %.0f%%" $utilization $target_utilization]
} else {
  puts [format "INFO utilization %.2f%% after placement" $utilization]
}

# macros: legal orientation, inside the core, flush or a full channel from every edge and every neighbour
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  verdict [expr {$orientation in {R0 MY MX R180}}] "macro $name orientation $orientation"
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set inside [expr {$x0 >= $die_x0 && $y0 >= $die_y0 && $x1 <= $die_x1 && $y1 <= $die_y1}]
  verdict $inside "macro $name inside the die"
  foreach {gap edge} [list [expr {$x0 - $core_x0}] west [expr {$core_x1 - $x1}] east \
                           [expr {$y0 - $core_y0}] south [expr {$core_y1 - $y1}] north] {
    set flush [expr {abs($gap) <= 0.05}]
    set open [expr {$gap - $macro_halo >= $target_channel_rows}]
    if {!$flush && !$open} {
      verdict 0 [format "macro %s is %.2f um from the %s core edge, neither flush nor a channel" $name $gap $edge]
    }
  }
}
set pairs 0
set bad_pairs 0
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} {
      continue
    }
    lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
    lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
    set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$x_gap > 0 && $y_gap > 0} {
      continue
    }
    set gap [expr {max($x_gap, $y_gap)}]
    if {$x_gap > 0} {
      set region [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
    } else {
      set region [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
    }
    lassign $region rx0 ry0 rx1 ry1
    set between 0
    foreach other $macros {
      if {$other eq $a || $other eq $b} {
        continue
      }
      lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
      if {$ox0 < $rx1 - 0.01 && $ox1 > $rx0 + 0.01 && $oy0 < $ry1 - 0.01 && $oy1 > $ry0 + 0.01} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    incr pairs
    # a gap lower than one row holds no cells, so it counts as abutting
    if {$gap >= 0.27 && $gap - 2 * $macro_halo < $target_channel_rows} {
      incr bad_pairs
      puts [format "  %s and %s leave a channel of %.2f um" [$a getName] [$b getName] $gap]
    }
  }
}
verdict [expr {$bad_pairs == 0}] \
  "$pairs facing macro pairs abut or leave at least $target_channel_rows um of rows between keep-outs of $macro_halo um"

# pin edges face the cells that they connect to
foreach inst $macros {
  set orientation [$inst getOrient]
  set faces [expr {$orientation in {MY R180} ? "east" : "west"}]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  # each net counts once, at the mean of its cells, so that wide fanouts do not outweigh the rest
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set net_sum 0.0
    set net_count 0
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock] || ![$cell isPlaced]} {
        continue
      }
      set box [$cell getBBox]
      set net_sum [expr {$net_sum + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      incr net_count
    }
    if {$net_count > 0} {
      set sum [expr {$sum + $net_sum / $net_count}]
      incr count
    }
  }
  if {$count == 0} {
    puts "INFO macro [$inst getName]: no placed cells on its pins yet"
    continue
  }
  # the logic may lie beside the macro, but never behind its back edge
  set mean [expr {$sum / $count}]
  set back [expr {$faces eq "east" ? $x0 : $x1}]
  set ok [expr {$faces eq "east" ? $mean > $back : $mean < $back}]
  verdict $ok [format "macro %s pins face %s, its %d nets centre at x = %.1f um, back edge at %.1f" \
    [$inst getName] $faces $count $mean $back]
}

# rows: every row piece has a tap, and rows beside macros are wide enough to get them
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_WELLTAP" || [[$inst getMaster] getName] eq $tap_master} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict lappend taps_by_row [format %.3f $y0] [expr {($x0 + $x1) / 2}]
  }
}
set rows_beside 0
set bad_rows 0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set key [format %.3f $y0]
  set taps 0
  if {[dict exists $taps_by_row $key]} {
    foreach x [dict get $taps_by_row $key] {
      if {$x >= $x0 && $x <= $x1} {
        incr taps
      }
    }
  }
  set beside 0
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
    if {$y1 > $my0 - $macro_halo - 0.01 && $y0 < $my1 + $macro_halo + 0.01 &&
        (abs($x1 - ($mx0 - $macro_halo)) < 0.1 || abs($x0 - ($mx1 + $macro_halo)) < 0.1)} {
      set beside 1
    }
  }
  incr rows_beside $beside
  if {$taps == 0 || ($beside && $x1 - $x0 < $target_channel_rows)} {
    incr bad_rows
    if {$bad_rows <= 10} {
      puts [format "  row at y = %.3f from x = %.2f to %.2f has %d taps" $y0 $x0 $x1 $taps]
    }
  }
}
verdict [expr {$bad_rows == 0}] "taps in every row, $rows_beside rows beside macros at least $target_channel_rows um long"

# pins: every port on its edge, in the order of the pin order file
set order [dict create]
set pin_file [open $pin_order]
while {[gets $pin_file line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lassign $line edge pin
    dict lappend order $edge $pin
  }
}
close $pin_file
set listed 0
foreach edge [dict keys $order] {
  set previous -1e9
  set wrong_side {}
  set out_of_order {}
  foreach pin [dict get $order $edge] {
    incr listed
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL" || $bterm eq ""} {
      lappend wrong_side "$pin (no such port)"
      continue
    }
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    switch $edge {
      south { set ok [expr {abs($y0 - $die_y0) < 0.01}]; set along [expr {($x0 + $x1) / 2}] }
      north { set ok [expr {abs($y1 - $die_y1) < 0.01}]; set along [expr {($x0 + $x1) / 2}] }
      west  { set ok [expr {abs($x0 - $die_x0) < 0.01}]; set along [expr {($y0 + $y1) / 2}] }
      east  { set ok [expr {abs($x1 - $die_x1) < 0.01}]; set along [expr {($y0 + $y1) / 2}] }
      default { set ok 0; set along 0 }
    }
    if {!$ok} {
      lappend wrong_side $pin
    }
    if {$along <= $previous} {
      lappend out_of_order $pin
    }
    set previous $along
  }
  verdict [expr {[llength $wrong_side] == 0}] "$edge pins on the $edge edge [lrange $wrong_side 0 4]"
  verdict [expr {[llength $out_of_order] == 0}] "$edge pins in file order [lrange $out_of_order 0 4]"
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr ports
  }
}
verdict [expr {$ports == $listed}] "$listed ports in the pin order file, $ports signal ports in the design"

# routing layers
set top_layer [[ord::get_db_tech] findLayer $target_top_layer]
set top_level [$top_layer getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  set ok [expr {[[[ord::get_db_tech] findLayer $low] getRoutingLevel] >= 1 &&
                [[[ord::get_db_tech] findLayer $high] getRoutingLevel] <= $top_level}]
  verdict $ok "routing layers $range within M1 to M7"
}
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && $layer ne "" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
verdict [expr {$high_shapes == 0}] "no grid shape or pin above M7 ($high_shapes found)"

# port registers beside their pins, once placed
if {$check_stage eq "placed"} {
  set far {}
  set worst 0.0
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [string match "scan_*" [$bterm getName]]} {
      continue
    }
    lassign [box_um [$bterm getBBox]] px0 py0 px1 py1
    set found [port_register [$bterm getNet] [$bterm getIoType]]
    if {$found eq ""} {
      continue
    }
    lassign [box_um [$found getBBox]] fx0 fy0 fx1 fy1
    set distance [expr {abs(($fx0 + $fx1) / 2 - ($px0 + $px1) / 2) + abs(($fy0 + $fy1) / 2 - ($py0 + $py1) / 2)}]
    set worst [expr {max($worst, $distance)}]
    incr counted
    if {$distance > $port_register_reach} {
      lappend far [$bterm getName]
    }
  }
  verdict [expr {[llength $far] == 0}] [format "%d port registers within %.0f um of their pins, farthest %.1f um %s" \
    $counted $port_register_reach $worst [lrange $far 0 4]]
}

# scan chains, traced from each scan input through buffers and inverters, once they are stitched
if {$check_stage eq "placed"} {
  set domain_of [dict create]
  foreach clock $scan_domains {
    foreach cell [all_registers -clock $clock -cells] {
      dict set domain_of [string map {\\ ""} [get_full_name $cell]] $clock
    }
  }
  proc domain {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $::domain_of $name]} {
      return [dict get $::domain_of $name]
    }
    return none
  }

  proc next_element {net} {
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
          return [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([string match "DLL*" [$master getName]] && $pin eq "D")} {
          return [list cell $inst]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    return {}
  }

  proc output_net {inst} {
    foreach pin {QN Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  set rank [dict create]
  set index 0
  foreach clock $scan_domains {
    dict set rank $clock $index
    incr index
  }
  set lengths {}
  set on_chain [dict create]
  set chain_faults {}
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set previous_domain ""
    set previous_kind ""
    set last_flop ""
    set steps 0
    while {1} {
      if {$net eq "NULL" || $net eq ""} {
        lappend chain_faults "chain $chain breaks after $flops flops"
        break
      }
      set next [next_element $net]
      if {[llength $next] == 0} {
        lappend chain_faults "chain $chain breaks after $flops flops"
        break
      }
      lassign $next kind object
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          lappend chain_faults "chain $chain ends on [$object getName]"
        }
        break
      }
      set inst $object
      set this_domain [domain $inst]
      if {[string match "DLL*" [[$inst getMaster] getName]]} {
        if {$this_domain ne $previous_domain} {
          lappend chain_faults "chain $chain: lockup [$inst getName] is not clocked by $previous_domain"
        }
        set previous_kind lockup
      } else {
        if {[dict exists $on_chain [$inst getName]]} {
          lappend chain_faults "chain $chain: [$inst getName] is on a chain twice"
          break
        }
        dict set on_chain [$inst getName] $chain
        if {$previous_domain ne "" && $this_domain ne $previous_domain} {
          if {$previous_kind ne "lockup"} {
            lappend chain_faults "chain $chain: $previous_domain to $this_domain at [$inst getName] without a lockup"
          }
          if {![dict exists $rank $this_domain] || [dict get $rank $this_domain] < [dict get $rank $previous_domain]} {
            lappend chain_faults "chain $chain: $this_domain after $previous_domain"
          }
        }
        set previous_domain $this_domain
        set previous_kind flop
        set last_flop $inst
        incr flops
      }
      set net [output_net $inst]
      if {[incr steps] > 100000} {
        lappend chain_faults "chain $chain loops"
        break
      }
    }
    lappend lengths $flops
    if {$last_flop ne ""} {
      set d_net [[$last_flop findITerm D] getNet]
      set first_stage [string match $sync_first_stage [$last_flop getName]]
      if {$d_net ne "NULL" && $d_net ne ""} {
        if {[llength [$d_net getBTerms]] > 0} {
          set first_stage 1
        }
        set driver [$d_net getFirstDriverInst]
        if {$driver ne "NULL" && $driver ne "" && [domain $driver] ne "none" && [domain $driver] ne $previous_domain} {
          set first_stage 1
        }
      }
      if {$first_stage} {
        lappend chain_faults "chain $chain ends on the first synchronizer stage [$last_flop getName]"
      }
    }
  }
  foreach fault [lrange $chain_faults 0 19] {
    puts "  $fault"
  }
  verdict [expr {[llength $chain_faults] == 0}] "$target_chains chains traced from scan_in to scan_out"

  set scan_flops 0
  foreach inst [$block getInsts] {
    set si [[$inst getMaster] findMTerm SI]
    if {$si ne "NULL" && $si ne ""} {
      incr scan_flops
    }
  }
  verdict [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops scan flops on a chain"
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict [expr {$longest > 0 && ($longest - $shortest) <= $target_chain_spread * $longest}] "chain lengths $lengths within 10%"

  set enable_net [[$block findBTerm scan_en] getNet]
  set enable_loads [llength [$enable_net getITerms]]
  verdict [expr {$enable_loads <= 64}] "scan_en drives $enable_loads pins from its port, a buffer tree"
}

# spare cells, once placed: clusters of the settings' mix over the whole placeable core
if {$check_stage eq "placed"} {
  set target_spare_reach 16.0
  set target_spare_share {0.8 1.5}
  set target_cluster_size 5.0
  # levels whose mix gains a tie on every spare input and these cells
  set target_spare_gains {
    spurwing_dpd_1g2 {DFFHQx4_ASAP7_75t_L OR2x2_ASAP7_75t_L}
  }

  set clusters [dict create]
  set stray {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getName] eq $tap_master} {
      continue
    }
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
      dict lappend clusters $cluster $inst
    } elseif {[string match "spare*" [$inst getName]]} {
      lappend stray [$inst getName]
    } else {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }

  # mix: every cluster holds the settings' cells and one tie of each kind, and nothing else
  set expected [dict create]
  foreach {master_name count} $spare_mix {
    dict incr expected $master_name $count
  }
  dict incr expected $spare_tie_low
  dict incr expected $spare_tie_high

  # with a tie on every input, one more TIELO for each input of the mix
  set tie_each_input [expr {[info exists spare_tie_each_input] && $spare_tie_each_input}]
  set gains [expr {[dict exists $target_spare_gains $design] ? [dict get $target_spare_gains $design] : {}}]
  set gains_missing {}
  foreach master_name $gains {
    if {![dict exists $expected $master_name]} {
      lappend gains_missing $master_name
    }
  }
  verdict [expr {$tie_each_input == ([llength $gains] > 0) && [llength $gains_missing] == 0}] \
    "setting: spare mix [expr {$tie_each_input ? "with a tie on every input" : "on one tie net a cluster"}] $gains_missing"
  if {$tie_each_input} {
    foreach {master_name count} $spare_mix {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL" || $master eq ""} {
        continue
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
          dict incr expected $spare_tie_low $count
        }
      }
    }
  }
  set wrong_mix {}
  set spare_count 0
  set spare_area 0.0
  set tie_area 0.0
  set centres {}
  set widest 0.0
  dict for {cluster insts} $clusters {
    set found [dict create]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      set master [$inst getMaster]
      dict incr found [$master getName]
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      if {[string match "TIE*" [$master getName]]} {
        set tie_area [expr {$tie_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
      set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
      incr spare_count
    }
    if {[lsort -stride 2 [dict get $found]] ne [lsort -stride 2 [dict get $expected]]} {
      lappend wrong_mix spare_$cluster
    }
    set centre_x [expr {$sum_x / [llength $insts]}]
    set centre_y [expr {$sum_y / [llength $insts]}]
    lappend centres [list $centre_x $centre_y]
    foreach inst $insts {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set widest [expr {max($widest, hypot(($x0 + $x1) / 2 - $centre_x, ($y0 + $y1) / 2 - $centre_y))}]
    }
  }
  set clusters_found [dict size $clusters]
  verdict [expr {$clusters_found > 0 && [llength $wrong_mix] == 0 && [llength $stray] == 0}] \
    "$clusters_found spare clusters of the settings' mix [lrange $wrong_mix 0 4] [lrange $stray 0 4]"
  set share [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}]
  lassign $target_spare_share share_low share_high
  set share_figure [format "%d spare cells, %.2f um2, %.2f%% of the other standard cells' %.1f um2" $spare_count \
    $spare_area $share $cell_area]
  if {$tie_each_input} {
    append share_figure [format " (ties %.2f um2, %.2f%%)" $tie_area \
      [expr {$cell_area > 0 ? 100 * $tie_area / $cell_area : 0}]]
  }
  # With a tie on every input the ties are wiring, not spare logic, so the window holds the gates and flops alone.
  set held_share $share
  if {$tie_each_input} {
    set held_share [expr {$cell_area > 0 ? 100 * ($spare_area - $tie_area) / $cell_area : 0}]
    append share_figure [format ", gates and flops %.2f%%" $held_share]
  }
  verdict [expr {$held_share >= $share_low && $held_share <= $share_high}] \
    [format "%s, against %.1f to %.1f%%" $share_figure $share_low $share_high]
  verdict [expr {$clusters_found > 0 && $widest <= $target_cluster_size}] \
    [format "spare cells within %.2f um of their cluster's centre, against %.1f um" $widest $target_cluster_size]

  # inputs on a tie of their own cluster, outputs unloaded; gates and ties dont_touch, flops free for the tree
  set untied {}
  set shared {}
  set loaded {}
  set touchable {}
  set fixed_flops {}
  dict for {cluster insts} $clusters {
    foreach inst $insts {
      set master [$inst getMaster]
      set tie [string match "TIE*" [$master getName]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set name "[$inst getName]/[$mterm getName]"
        if {[$mterm getIoType] eq "INPUT"} {
          set drivers {}
          if {$net ne "NULL" && $net ne ""} {
            foreach other [$net getITerms] {
              if {[$other isOutputSignal]} {
                lappend drivers [$other getInst]
              }
            }
            if {[llength [$net getBTerms]] > 0} {
              lappend drivers port
            }
          }
          if {[llength $drivers] != 1 || [lindex $drivers 0] eq "port"
              || ![string match "TIE*" [[[lindex $drivers 0] getMaster] getName]]
              || ![string match "spare_${cluster}_*" [[lindex $drivers 0] getName]]} {
            lappend untied $name
          } elseif {$tie_each_input && [llength [$net getITerms]] != 2} {
            lappend shared $name
          }
        } elseif {!$tie && $net ne "NULL" && $net ne ""
                  && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend loaded $name
        }
      }
      if {[$master isSequential]} {
        if {[$inst isDoNotTouch]} {
          lappend fixed_flops [$inst getName]
        }
      } elseif {![$inst isDoNotTouch]} {
        lappend touchable [$inst getName]
      }
    }
  }
  verdict [expr {[llength $untied] == 0 && [llength $loaded] == 0}] \
    "spare inputs tied in their own cluster, outputs unloaded [lrange $untied 0 4] [lrange $loaded 0 4]"
  if {$tie_each_input} {
    verdict [expr {[llength $shared] == 0}] "spare inputs each on a tie net of their own [lrange $shared 0 4]"
  }
  verdict [expr {[llength $touchable] == 0 && [llength $fixed_flops] == 0}] \
    "spare gates and ties dont_touch, spare flops free [lrange $touchable 0 4] [lrange $fixed_flops 0 4]"

  # reach: row sites every 1.08 um of height and 1 um along each row, and every row end, outside the channels'
  # soft blockages
  set channels {}
  foreach blockage [$block getBlockages] {
    lappend channels [box_um [$blockage getBBox]]
  }
  set worst 0.0
  set worst_at {}
  set samples 0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    if {round(($y0 - $core_y0) / $row_height) % 4 != 0 && $y1 < $core_y1 - 0.01} {
      continue
    }
    set y [expr {($y0 + $y1) / 2}]
    set points [list $x0 $x1]
    for {set x [expr {$x0 + 1.0}]} {$x < $x1} {set x [expr {$x + 1.0}]} {
      lappend points $x
    }
    foreach x $points {
      set in_channel 0
      foreach box $channels {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          set in_channel 1
          break
        }
      }
      if {$in_channel} {
        continue
      }
      incr samples
      set nearest 1e9
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [format "(%.1f %.1f)" $x $y]
      }
    }
  }
  verdict [expr {$clusters_found > 0 && $worst <= $target_spare_reach}] [format \
    "%d points of the placeable core within %.1f um of a spare cluster, farthest %.2f um at %s" \
    $samples $target_spare_reach $worst $worst_at]
  verdict [expr {$spare_reach <= $target_spare_reach}] "setting: spare reach $spare_reach um"
}

puts "floorplan check: $passes passed, $failures failed"
if {$failures > 0} {
  error "floorplan check failed"
}
