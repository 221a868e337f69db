# memory clock gates onto the nearest register leaf
set block [ord::get_db_block]
set leaves [dict create]
foreach flop [all_registers -cells] {
  set inst [sta::sta_to_db_inst $flop]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net eq "NULL" } {
    continue
  }
  foreach term [$clock_net getITerms] {
    if { [$term isOutputSignal] } {
      dict set leaves [$clock_net getName] [[$term getInst] getLocation]
    }
  }
}
foreach gate $::macro_gates {
  set inst [$block findInst [lindex $gate 0]]
  lassign [$inst getLocation] gate_x gate_y
  set nearest ""
  set best 0
  dict for {net location} $leaves {
    lassign $location x y
    set distance [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest $net
      set best $distance
    }
  }
  [$inst findITerm CLK] connect [$block findNet $nearest]
  puts "clock: [$inst getName] on $nearest, [format %.1f [expr { $best / 1000.0 }]] um from its driver"
}

# chain output buffers
# the stitcher moves every scan_out port onto the last flop of its chain,
# which then drives the port with no buffer between. the buffer goes in
# front of the port alone, so that the flop's own loads keep their wires.
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach port [get_ports scan_out*] {
  set name [get_full_name $port]
  regexp {\[(\d+)\]} $name -> chain
  set bterm [$block findBTerm $name]
  set chain_net [$bterm getNet]
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [expr { [$box xMin] - round(2.0 * $dbu) }] [$box yMin]
  $buffer setPlacementStatus PLACED
}
detailed_placement

# port budgets against the built tree
# the port delays of the flow sdc count from the mean register arrival once
# ::clock_tree_built is set, so the sdc is read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(AOU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree as built
report_clock_skew -setup
report_clock_skew -hold
source $::env(AOU_FLOW)/lib/clock_report.tcl
clock_insertion_report $::env(REPORTS_DIR)/4_clock_insertion.rpt

# setup and hold repair
# the bank clock pins sit a gate and a buffer after the flops, so the bank
# input pins need hold buffers here.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
