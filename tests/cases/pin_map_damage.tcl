read_db $::env(PIN_MAP_GOOD_ODB)
set block [ord::get_db_block]
set bterm [$block findBTerm $::env(PIN_MAP_PORT)]
set die [$block getDieArea]

set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set y [$box yMin]
set width [expr { min([$box getDX], [$box getDY]) }]
set depth [expr { max([$box getDX], [$box getDY]) }]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}

switch $::env(PIN_MAP_DAMAGE) {
  strip {
    puts "[$bterm getName]: pin shapes removed"
  }
  move {
    set x [expr { ([$die xMin] + [$die xMax]) / 2 }]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x [$die yMin] [expr { $x + $width }] [expr { [$die yMin] + $depth }]
    $bpin setPlacementStatus PLACED
    puts "[$bterm getName]: moved to the south edge at x [ord::dbu_to_microns $x] um"
  }
  outside {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr { [$die xMin] - $depth }] $y [$die xMin] [expr { $y + $width }]
    $bpin setPlacementStatus PLACED
    puts "[$bterm getName]: moved west of the die"
  }
}
write_db $::env(PIN_MAP_BAD_ODB)
