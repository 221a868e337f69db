# timing of the cells that the north-edge eco moves, on one database
# (NORTH_TIMING_STAGE: 6_start before the eco, 6_1_fill after it). the
# parasitics are extracted from its routing, read at every corner that the
# flow loads, and the worst setup and hold slack through each pin of those
# cells is written to the report NORTH_TIMING_REPORT.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(NORTH_TIMING_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set cells_file $::env(REPORTS_DIR)/north_cells.rpt
if { ![file isfile $cells_file] } {
  utl::error FLW 975 "north timing: no list of moved cells in $cells_file"
}
set stream [open $cells_file]
set cells [split [string trim [read $stream]] \n]
close $stream
if { [llength $cells] == 0 } {
  utl::error FLW 976 "north timing: the list of moved cells is empty"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/north_timing_$stage.spef
write_spef $spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef
}
set out [open $::env(NORTH_TIMING_REPORT) w]
puts $out "# worst slack through each pin of the moved cells, $stage, scenes [sta::scenes]"
foreach name $cells {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 977 "north timing: cell $name is not in $stage"
  }
  set location [$inst getLocation]
  foreach term [$inst getITerms] {
    if { [$term getNet] eq "NULL" || [[$term getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin $name/[[$term getMTerm] getName]
    set line [format "%-50s at %8.3f %8.3f um  setup %8.2f ps  hold %8.2f ps" $pin \
      [expr [lindex $location 0] / 1000.0] [expr [lindex $location 1] / 1000.0] \
      [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
    puts $out $line
    puts "north timing $stage: $line"
  }
}
close $out
