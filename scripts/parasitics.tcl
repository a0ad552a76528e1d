# sign-off's extraction when it is newer than the layout, the flow's extraction rules on a routed layout, else the
# flow's placement estimate
set spef [setting CHECK_SPEF ""]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [$net getWire] ne ""} {
    set routed 1
    break
  }
}
if {$spef ne "" && [file exists $spef] && [file mtime $spef] >= [file mtime $check_layout]} {
  read_spef $spef
  set parasitics_source "extracted by sign-off in $spef"
} elseif {$routed && [info exists extraction_rules]} {
  extract_parasitics -ext_model_file $extraction_rules
  set extracted [file join [file dirname $check_layout] [file rootname [file tail $check_layout]].check.spef]
  write_spef $extracted
  read_spef $extracted
  set parasitics_source "extracted with the flow's rules"
} else {
  source $rc_script
  if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
  set parasitics_source "placement estimate"
}
