source $::env(AOU_FLOW)/lib/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(AOU_FLOW)/lib/clock_taps.tcl

# memory clock gates onto the tree, each memory pin level with the mean flop
# arrival, as the slices' banks are with their flops
set tree_nets [clock_tree_nets clk]
set flop_mean $::clock_flop_mean
clock_hang_macro_gates $tree_nets $flop_mean

# slices onto the middle of their own spread
# the tree builder clocks each slice pin early by about the latest sink
# inside the slice (the max_clock_tree_path of its view), which leaves the
# top's flops late against most slice sinks. the slice pins are delayed here
# until the top's flops sit in the middle of the slice's earliest and latest
# sinks.
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == aou_slice" u_slice_*] -filter "name == clk"]
set slice_view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *aou_slice_slow.lib]
set stream [open $slice_view]
set view [read $stream]
close $stream
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> slice_earliest
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> slice_latest
set slice_middle [expr { ($slice_earliest + $slice_latest) / 2.0 }]
puts [format "clock: slice sinks %.1f to %.1f ps after the slice pin" $slice_earliest $slice_latest]

set delay_buffer BUFx4_ASAP7_75t_R
foreach pin $slice_pins {
  set name [get_full_name $pin]
  set term [sta::sta_to_db_pin $pin]
  set slice [$term getInst]
  lassign [$term getAvgXY] found x y
  set x [expr { $x / double($dbu) + ([$slice getOrient] eq "MY" ? -2.5 : 2.5) }]
  set y [expr { $y / double($dbu) }]
  set added 0
  while { $flop_mean - [clock_arrival $name] > $slice_middle + 10.0 && $added < 4 } {
    incr added
    insert_buffer -buffer_cell $delay_buffer -load_pins [list $pin] -location [list $x $y] \
      -buffer_name [$slice getName]_clock_delay_$added -net_name [$slice getName]_clock_$added
    estimate_parasitics -placement
  }
  puts [format "clock: %s at %.1f ps after %d delay buffers" $name [clock_arrival $name] $added]
}

# chain output buffers
# the stitcher moves the top's own scan_out ports onto the last flop of each
# chain, which then drives the port with no buffer between. a buffer goes in
# front of each such port, 2 um in from the south edge. the slices' chains
# leave through their own buffers.
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach port [get_ports scan_out*] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set chain_net [$bterm getNet]
  set driver [$chain_net getFirstOutput]
  if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]
       || [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  regexp {\[(\d+)\]} $name -> chain
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr { [$box yMax] + round(2.0 * $dbu) }]
  $buffer setPlacementStatus PLACED
  puts "clock: scan_out_buffer_$chain in front of $name"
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
clock_insertion_report $::env(REPORTS_DIR)/4_clock_insertion.rpt
foreach pin $slice_pins {
  puts [format "clock: %s at %.1f ps" [get_full_name $pin] [clock_arrival [get_full_name $pin]]]
}

# setup and hold repair
repair_timing_helper
# the port registers' window is narrower than the margins above, which
# leaves them unrepaired; they get a pass of their own with small margins
repair_timing -hold -hold_margin 2 -setup_margin 2 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
