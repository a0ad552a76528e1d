source [file join [file dirname [info script]] open.tcl]

read_def $eco_start_def
set block [ord::get_db_block]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the start layout"
  }
  return $net
}

proc pin_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name in the start layout"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
}

# Each pin is checked against the net that it must leave, so that a start with other names stops here.
set changed {}
proc move_pin {inst_name pin from to} {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "none" : [$old getName]}]
  if {$old_name ne $from} {
    error "eco: $inst_name/$pin is on $old_name, not on $from"
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::changed $old
  }
  $iterm connect $to
  lappend ::changed $to
}

# nets of the frozen design that the change reads
set valid_n [pin_net {u_predistorter.valid_line[8]$_SDFF_PP0_} QN]
set wdata_3_n [pin_net {u_reg_bridge.dp_wdata[3]$_SDFFE_PP0P_} QN]
set wdata_4_n [pin_net {u_reg_bridge.dp_wdata[4]$_SDFFE_PP0P_} QN]
set dac_leaf [pin_net {u_dac_out.dac_data[11]$_SDFF_PP0_} CLK]
# the valid branch into the DAC output registers: OR of reset and not valid
set valid_branch _089669_
if {[[pin_net $valid_branch B] getName] ne [$valid_n getName]} {
  error "eco: $valid_branch/B is not on the predistorter's valid"
}
set reset [pin_net $valid_branch A]
# not a COMMAND write, refused writes included (the NAND that feeds P_REINIT)
set command_write_n [find_net _064464_]
# not STATUS, and not a read request out of reset
set status_n [find_net _039542_]
set read_n [find_net _039919_]
# the read data of STATUS[9], before its inverter into pending_data[9]
set pending_9 {u_reg_file.pending_data[9]$_SDFFE_PP0P_}
set pending_9_old [pin_net $pending_9 D]
set pending_9_low [find_net _061985_]

# new nets of the change
foreach name {mute_next mute_next_n mute_n mute mute_held mute_load mute_load_n valid_clear status_read
              status_read_n pending_9_next} {
  set $name [odb::dbNet_create $block eco_$name]
}

# DAC_MUTED and the valid gate, by the DAC output registers
set south $eco_south_cluster
set low ${south}_low
move_pin ${south}_dffhqnx1_0 CLK $low $dac_leaf
move_pin ${south}_dffhqnx1_0 D $low $mute_next
move_pin ${south}_dffhqnx1_0 QN none $mute_n
move_pin ${south}_nor2x1_0 A $low $reset
move_pin ${south}_nor2x1_0 B $low $mute_next_n
move_pin ${south}_nor2x1_0 Y none $mute_next
move_pin ${south}_invx1_0 A $low $mute_n
move_pin ${south}_invx1_0 Y none $mute
foreach pin {A1 A2} {
  move_pin ${south}_ao22x1_0 $pin $low $valid_n
}
foreach pin {B1 B2} {
  move_pin ${south}_ao22x1_0 $pin $low $mute
}
move_pin ${south}_ao22x1_0 Y none $valid_clear
move_pin $valid_branch B [$valid_n getName] $valid_clear

# write decode and STATUS[9], by the register file
set north $eco_register_cluster
set low ${north}_low
move_pin ${north}_aoi21x1_0 A1 $low $wdata_3_n
move_pin ${north}_aoi21x1_0 A2 $low $wdata_4_n
move_pin ${north}_aoi21x1_0 B $low $command_write_n
move_pin ${north}_aoi21x1_0 Y none $mute_load
move_pin ${north}_invx1_0 A $low $mute_load
move_pin ${north}_invx1_0 Y none $mute_load_n
move_pin ${north}_invx1_1 A $low $mute_n
move_pin ${north}_invx1_1 Y none $mute_held
move_pin ${north}_aoi22x1_0 A1 $low $mute_load
move_pin ${north}_aoi22x1_0 A2 $low $wdata_4_n
move_pin ${north}_aoi22x1_0 B1 $low $mute_load_n
move_pin ${north}_aoi22x1_0 B2 $low $mute_held
move_pin ${north}_aoi22x1_0 Y none $mute_next_n
move_pin ${north}_nor2x1_0 A $low $read_n
move_pin ${north}_nor2x1_0 B $low $status_n
move_pin ${north}_nor2x1_0 Y none $status_read
move_pin ${north}_nand2x1_0 A $low $status_read
move_pin ${north}_nand2x1_0 B $low $mute_held
move_pin ${north}_nand2x1_0 Y none $status_read_n
move_pin ${north}_nand2x1_1 A $low $pending_9_low
move_pin ${north}_nand2x1_1 B $low $status_read_n
move_pin ${north}_nand2x1_1 Y none $pending_9_next
move_pin $pending_9 D [$pending_9_old getName] $pending_9_next

# A net that lost a pin loses its wiring, which still reaches that pin. Nets that only gained pins keep theirs, and
# the router adds the branches.
set names {}
foreach net $changed {
  set name [$net getName]
  if {[lsearch -exact $names $name] < 0} {
    lappend names $name
  }
}
set rerouted 0
foreach name $names {
  set net [find_net $name]
  set lost [expr {$name in [list ${south}_low ${north}_low [$valid_n getName] [$pending_9_old getName]]}]
  if {$lost && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set stream [open [file join $layout_dir eco_nets.txt] w]
puts $stream [join [lsort $names] \n]
close $stream
puts "eco: [llength $names] nets changed, $rerouted of them lose their wiring"
write_def [file join $layout_dir 1_edit.def]

# Every other net is held: its wiring becomes special wiring of the same shapes, which the router neither moves nor
# rips up, so only the changed nets are routed in the next stage.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $names [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "eco: net [$net getName] has a via that is not the technology's"
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held"
write_def [file join $layout_dir 1_held.def]
