read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set test_mode [[$block findBTerm test_mode] getNet]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set enable [$inst findITerm SE]
    # the scan_en tree's leaf nets are kept from rebuffering
    [$enable getNet] setDoNotTouch 0
    $enable disconnect
    $enable connect $test_mode
    puts "[$inst getName] test enable moved to test_mode"
    break
  }
}
write_db $::env(BAD_ODB)
