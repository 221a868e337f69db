read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core [$block getCoreArea]
for { set i 0 } { $i < 2000 } { incr i } {
  set inst [odb::dbInst_create $block $master crowd_$i]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "2000 BUFx24 added"
write_db $::env(BAD_ODB)
