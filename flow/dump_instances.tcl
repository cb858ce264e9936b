read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getType]"
}
close $out
