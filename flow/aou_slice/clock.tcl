source $::env(AOU_FLOW)/lib/clock_taps.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# memory clock gates onto the tree, each bank pin level with the mean flop
# arrival. on the nearest register leaf, the gate and its buffer put the
# banks about 75 ps after the flops, which the top cannot balance within
# 100 ps of skew.
set tree_nets [clock_tree_nets clk]
set flop_mean $::clock_flop_mean
clock_hang_macro_gates $tree_nets $flop_mean

# input port registers 37 ps before the mean (18 ps behind a gate), for hold
# at their ports
set top_inputs [get_ports {rst_n disp_valid disp_tag* disp_bucket* cmp_valid cmp_bucket* iss_credit iss_fast_credit mbist_mode mbist_cmd*}]
clock_hang_port_registers $tree_nets $top_inputs [expr { $flop_mean - 37.0 }] [expr { $flop_mean - 18.0 }]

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
# the port registers' window is narrower than the margins above, which
# leaves them unrepaired; they get a pass of their own with small margins
repair_timing -hold -hold_margin 2 -setup_margin 2 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
