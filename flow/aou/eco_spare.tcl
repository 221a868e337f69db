# release 1.3: spare clusters on the routed 1.2 top
# the top's standard cells stand in the strip between the west and east
# slices and in the two channels between each pair. the strip is cut into
# three columns by seven rows (at most 29.1 by 23.0 um, 26.1 um from a
# cell's centre) and each channel into three columns (38.0 by 10.2 um,
# 24.1 um), which leaves about 3 um of the 30 um rule for legalization.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc

set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set west 0
set east [$die xMax]
set south 0
set north [$die yMax]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "aou_slice" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$die xMax] / 2 } {
    set west [expr { max($west, [$box xMax]) }]
  } else {
    set east [expr { min($east, [$box xMin]) }]
  }
  if { [$box yMin] < [$die yMax] / 2 } {
    set south [expr { max($south, [$box yMax]) }]
  } else {
    set north [expr { min($north, [$box yMin]) }]
  }
}
foreach name {west east south north} {
  set $name [expr { [set $name] / double($units) }]
}
set low [expr { [$core yMin] / double($units) }]
set high [expr { [$core yMax] / double($units) }]
set right [expr { [$die xMax] / double($units) }]
puts "spares: strip $west to $east um, channels $south to $north um"
set spare_regions [list \
  [list $west $low $east $high 3 7] \
  [list 0 $south $west $north 3 1] \
  [list $east $south $right $north 3 1]]

set spare_keep_off {}

source $::env(AOU_FLOW)/lib/spare_stage.tcl
