source [file join [file dirname [info script]] open.tcl]

read_def [file join $layout_dir 1_held.def]

# only the change's nets are regular nets here; they are routed without timing, and antennas are mended by
# metal alone, because the change adds no cell
set_routing_layers -signal $eco_routing_layers
global_route -critical_nets_percentage 0 -allow_congestion
set violations_report [file join $layout_dir 2_route.drc.rpt]
detailed_route -no_timing -bridge_antennas -output_drc $violations_report -verbose 1

set file [open $violations_report]
set violations 0
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $file
puts "eco route: $violations violations"
if {$violations > 0} {
  error "eco route: the change's nets are not routed clean"
}
write_def [file join $layout_dir 2_route_held.def]
