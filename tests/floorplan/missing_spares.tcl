source [file join [file dirname [info script]] .. .. flow open.tcl]

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# remove the spare cluster nearest the core's south-west corner, with its tie nets
set core [$block getCoreArea]
set corner_x [$core xMin]
set corner_y [$core yMin]
set nearest ""
set nearest_distance 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_tie_low$} [$inst getName] -> cluster]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $corner_x, $y - $corner_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $cluster
    set nearest_distance $distance
  }
}
set nets {}
foreach net [$block getNets] {
  if {[string match "spare_${nearest}_*" [$net getName]]} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match "spare_${nearest}_*" [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts "removed spare cluster $nearest, $removed cells"

write_db $::env(BAD_DB)
