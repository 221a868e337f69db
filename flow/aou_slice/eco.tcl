source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extracted parasitics at each corner
# extraction drops the router's patches from the database, and a detailed
# route on such a database stops in pin access (a crash, seen on the slice).
# so the parasitics are extracted in a session of their own (ECO_PHASE =
# extract), and the repair session only reads them.
set spef $::env(OBJECTS_DIR)/5_4_eco.spef
if { [info exists ::env(ECO_PHASE)] && $::env(ECO_PHASE) == "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts "eco: routed worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps"
puts "eco: $slews slew and $loads capacitance violations"
report_tns -max
report_tns -min

# nothing to mend
# slews and loads are repaired after global routing with margin, and only
# reported here
if { $setup >= 0 && $hold >= 0 } {
  puts "eco: no violations, database unchanged"
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# cells and connections before repair
proc eco_connections { block } {
  set connections [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach term [$net getITerms] {
      lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections [eco_connections $block]

# repair on the extracted parasitics
# no margins here, because the port registers leave only a few ps between
# their hold and setup checks
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# the rebuffering move can stop on a net whose global route it cannot read
# (RSZ-0074, seen on the top's scan_en trunk); the repair then goes on
# without new setup buffers, and hold is repaired on its own
if { [catch { repair_timing -setup_margin 0 -hold_margin 0 -verbose } message] } {
  puts "eco: repair_timing stopped: $message"
  puts "eco: setup repair again without buffering, then hold repair"
  repair_timing -setup -skip_buffering -setup_margin 0 -verbose
  repair_timing -hold -hold_margin 0 -verbose
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName] } {
    incr resized
  }
}
if { $resized == 0 && [eco_connections $block] eq $connections } {
  puts "eco: repair changed nothing, database unchanged"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}
detailed_placement
check_placement -verbose

# the router keeps old wires, so every net whose pins changed, or that
# reaches a moved or resized cell, loses its wires and is routed again
set nets [dict create]
dict for {name pins} [eco_connections $block] {
  if { ![dict exists $connections $name] || [dict get $connections $name] != $pins } {
    dict set nets $name 1
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells $name]
       && [dict get $cells $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] 1
    }
  }
}
dict for {name flag} $nets {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, moved or resized, [dict size $nets] nets to route again"
if { [dict size $nets] == 0 } {
  puts "eco: repair changed nothing, database unchanged"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1
if { ![design_is_routed] } {
  error "eco: design has unrouted nets"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_4_eco.odb

# timing after the eco, on wires extracted again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
puts "eco: after repair, worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
  [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_tns -max
report_tns -min
