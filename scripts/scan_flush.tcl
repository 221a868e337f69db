# physical-only cells have no simulation model
read_db $::env(SCAN_ODB)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    lappend physical [$master getName]
  }
}
puts "scan_flush: physical-only masters left out: $physical"
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
