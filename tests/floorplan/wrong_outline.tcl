source [file join [file dirname [info script]] .. .. flow open.tcl]

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# widen the die by one site on the east side, core unchanged
set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site}] [$die yMax]]
puts "die widened by $site database units"

write_db $::env(BAD_DB)
