source [file join [file dirname [info script]] open.tcl]

open_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer values} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $values width] \
    -pitch [dict get $values pitch] -offset [dict get $values offset]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# pin edge of each macro, and the side on which its body lies
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      lappend pin_edges [list [expr {[$box xMin] / double($dbu)}] 1]
    } else {
      lappend pin_edges [list [expr {[$box xMax] / double($dbu)}] -1]
    }
    break
  }
}

# M7 straps, VDD and VSS in turn every half pitch. A strap that would stand within the clearance of a pin edge is
# moved onto that macro's body instead, because the straps and the vias that reach them over a pin edge leave the
# router no way out of the pins.
set m7_width [dict get $strap_m7 width]
set m7_half_pitch [expr {[dict get $strap_m7 pitch] / 2}]
set m7_reach [expr {$pin_edge_clearance + $m7_width / 2}]
set m7_straps {}
set x [expr {$core_x0 + [dict get $strap_m7 offset]}]
set index 0
# the grid generator takes a strap's offset to its west edge, so the whole strap must fit in the core
while {$x + $m7_width < $core_x1} {
  set centre $x
  foreach edge $pin_edges {
    lassign $edge edge_x body_side
    if {abs($centre - $edge_x) < $m7_reach} {
      set centre [expr {$edge_x + $body_side * $m7_reach}]
      puts [format "pdn: M7 strap at %.3f um moved to %.3f um, off the pin edge at %.3f um" $x $centre $edge_x]
    }
  }
  # a site-width grid keeps the strap on the manufacturing grid
  set centre [expr {$site_width * round($centre / $site_width)}]
  lappend m7_straps [list [lindex {VDD VSS} [expr {$index % 2}]] $centre]
  set x [expr {$x + $m7_half_pitch}]
  incr index
}

# rails, straps and the block's supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $strap_m5
strap core M6 $strap_m6
foreach strap $m7_straps {
  lassign $strap net centre
  add_pdn_stripe -grid core -layer M7 -width $m7_width -nets $net -number_of_straps 1 \
    -pitch [dict get $strap_m7 pitch] -offset [expr {$centre - $core_x0}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stacked default cuts stand closer than the V6 spacing rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macro grid: M5 over the M4 supply stripes, and M6 up to the core's M7, because the core grid stops at the
# grid halo; that halo is half the rows' keep-out so that the last rail beside a macro still meets a strap
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY MX R180} -halo [lrepeat 4 [expr {$macro_halo / 2}]]
strap macros M5 $macro_strap_m5
strap macros M6 $macro_strap_m6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Where a core M6 strap passes just outside a macro grid, pdngen can put a partial M6-M7 via array of the macro grid
# over the core grid's full one at the same crossing, and the two break the V6 cut spacing. The partial one goes.
set vias_removed 0
foreach net_name {VDD VSS} {
  set crossings [dict create]
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via6_7_* [[$box getBlockVia] getName]]} {
        dict lappend crossings [list [$box xMin] [$box xMax]] [list $box [$box yMin] [$box yMax]]
      }
    }
  }
  dict for {key vias} $crossings {
    foreach inner $vias {
      lassign $inner box y0 y1
      foreach outer $vias {
        lassign $outer other outer_y0 outer_y1
        if {$other ne $box && $outer_y0 <= $y0 && $outer_y1 >= $y1 && $outer_y1 - $outer_y0 > $y1 - $y0} {
          odb::dbSBox_destroy $box
          incr vias_removed
          break
        }
      }
    }
  }
}
puts "pdn: $vias_removed partial M6-M7 via arrays removed under full ones"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
