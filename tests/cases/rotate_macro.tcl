read_db $::env(FLOORPLAN_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus $status
    puts "[$inst getName] turned to R180"
    break
  }
}
write_db $::env(BAD_ODB)
