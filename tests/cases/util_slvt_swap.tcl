# a copy of a placed level with 40% of its cells moved to SLVT, or with a
# quarter of its cells removed
read_db $::env(UTIL_ODB)
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] == "CORE" } {
    lappend cells $inst
  }
}

if { $::env(UTIL_BAD) == "slvt" } {
  set target [expr { int(0.4 * [llength $cells]) + 1 }]
  set swapped 0
  foreach inst $cells {
    if { ![regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin_name] } {
      continue
    }
    set twin [$db findMaster $twin_name]
    if { $twin != "NULL" && [$inst swapMaster $twin] } {
      incr swapped
    }
    if { $swapped >= $target } {
      break
    }
  }
  puts "swapped $swapped of [llength $cells] cells to SLVT"
} else {
  set removed 0
  foreach inst $cells {
    if { [incr index] % 4 == 0 } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "removed $removed of [llength $cells] cells"
}
write_db $::env(UTIL_BAD_ODB)
