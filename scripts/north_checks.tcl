# outline and tap checks on a database (NORTH_ODB): every
# shape inside the die, and the tap rule in every row. NORTH_DAMAGE=tap
# deletes one tap of the top row first, to show the tap rule failing.
if { ![info exists ::env(NORTH_ODB)] || ![file isfile $::env(NORTH_ODB)] } {
  puts "north checks: no database in NORTH_ODB"
  exit 1
}
read_db $::env(NORTH_ODB)
source [file join [file dirname [info script]] .. flow lib north_checks.tcl]
set block [ord::get_db_block]
if { [info exists ::env(NORTH_DAMAGE)] && $::env(NORTH_DAMAGE) eq "tap" } {
  # of the taps that stand between two others in their row, the one whose
  # neighbours are farthest apart
  set taps [dict create]
  foreach inst [$block getInsts] {
    if { [string match TAPCELL* [[$inst getMaster] getName]] } {
      dict lappend taps [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
    }
  }
  set victim ""
  set widest 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set inside {}
    if { [dict exists $taps [$box yMin]] } {
      foreach tap [dict get $taps [$box yMin]] {
        if { [lindex $tap 0] >= [$box xMin] && [lindex $tap 0] < [$box xMax] } {
          lappend inside $tap
        }
      }
    }
    set inside [lsort -integer -index 0 $inside]
    for { set i 1 } { $i < [llength $inside] - 1 } { incr i } {
      set span [expr [lindex $inside [expr $i + 1] 0] - [lindex $inside [expr $i - 1] 0]]
      if { $span > $widest } {
        set widest $span
        set victim [lindex $inside $i 1]
        set victim_row [$row getName]
      }
    }
  }
  if { $victim eq "" } {
    puts "north checks: no row has three taps"
    exit 1
  }
  puts "north checks: tap [$victim getName] of row $victim_row deleted, its neighbours\
    [expr $widest / double([$block getDbUnitsPerMicron])] um apart"
  odb::dbInst_destroy $victim
}
set status 0
foreach check [list "outline_shapes_check \$block [file tail $::env(NORTH_ODB)]" "tap_rule_check \$block 25.0"] {
  if { [catch $check message] } {
    puts $message
    set status 1
  }
}
exit $status
