source [file join [file dirname [info script]] .. .. flow open.tcl]

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

if {![info exists spare_tie_each_input] || !$spare_tie_each_input} {
  puts "no tie on each spare input at this level"
  exit 0
}

# put input B of cluster 0's first NAND2 on the tie net of its input A, leaving B's own tie unloaded
set inst [$block findInst spare_0_nand2x1_0]
set net_a [$block findNet spare_0_nand2x1_0_a_low]
set net_b [$block findNet spare_0_nand2x1_0_b_low]
foreach object [list $inst $net_a $net_b] {
  if {$object eq "NULL" || $object eq ""} {
    error "shared tie: spare_0_nand2x1_0 or its tie nets not found"
  }
  $object setDoNotTouch 0
}
set pin_b [$inst findITerm B]
$pin_b disconnect
$pin_b connect $net_a
foreach object [list $inst $net_a $net_b] {
  $object setDoNotTouch 1
}
puts "spare_0_nand2x1_0/B moved from [$net_b getName] to [$net_a getName]"

write_db $::env(BAD_DB)
