source $::env(AOU_FLOW)/lib/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# tree nets from the flop leaves up to the root
# only buffers may lie between a candidate net and the clock port, so that no
# memory gate ends up behind another clock gate
set tree_nets [dict create]
set gated_nets [dict create]
set flop_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if { [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  lappend flop_arrivals [get_property $pin arrival_max_rise]
  set net [[$inst findITerm CLK] getNet]
  set path {}
  set reached 0
  while { $net ne "NULL" } {
    if { [dict exists $tree_nets [$net getName]] || [$net getBTerms] ne "" } {
      set reached 1
      break
    }
    if { [dict exists $gated_nets [$net getName]] } {
      break
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    lappend path [$net getName] $driver
    set net [[[$driver getInst] findITerm A] getNet]
  }
  foreach {name driver} $path {
    dict set [expr { $reached ? "tree_nets" : "gated_nets" }] $name $driver
  }
}
set flop_mean [expr { [tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals] }]
puts "clock: top flops at [format %.1f $flop_mean] ps on average, [dict size $tree_nets] tree nets"

# memory clock gates onto the tree
# the gate and the buffer at the memory pin add about 85 ps, and the wire to
# the gate about 0.5 ps a micron. each gate hangs on the tree net that brings
# its memory pin nearest 20 ps after the mean flop arrival, which is the
# middle of the slices' own spread from flops to banks.
set gate_delay 85.0
set macro_target [expr { $flop_mean + 20.0 }]
foreach gate $::macro_gates {
  set inst [$block findInst [lindex $gate 0]]
  lassign [$inst getLocation] gate_x gate_y
  set best ""
  set best_cost 0
  dict for {name driver} $tree_nets {
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu) }]
    set arrival [clock_arrival [[$driver getInst] getName]/Y]
    set cost [expr { abs($arrival + $gate_delay + 0.5 * $distance - $macro_target) + 0.2 * $distance }]
    if { $best eq "" || $cost < $best_cost } {
      set best $name
      set best_cost $cost
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  [$inst findITerm CLK] connect [$block findNet $best]
  puts [format "clock: %s on %s, driven at %.1f ps from %.1f um away" \
    [$inst getName] $best $best_arrival $best_distance]
}
estimate_parasitics -placement

# slices onto the middle of their own spread
# the tree builder clocks each slice pin early by about the latest sink
# inside the slice (the max_clock_tree_path of its view), which puts the
# top's flops level with the slice banks and late against the slice flops. the slice pins
# are delayed here until the top's flops sit in the middle of the slice's
# earliest and latest sinks.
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
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
