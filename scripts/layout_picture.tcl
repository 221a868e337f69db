# lists the die and every placed instance of a level for the layout picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $out "[$master getName] [$master getType] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}
close $out
