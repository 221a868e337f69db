source $::env(AOU_FLOW)/lib/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(AOU_FLOW)/lib/clock_taps.tcl

# slices against the top's own registers
# the tree builder clocks each slice pin early by about the latest sink
# inside the slice (the max_clock_tree_path of its view), and the top's
# registers hang on a branch of their own from the clock port. the flat run
# of T11 read the slices' trees 150.6 to 207.4 ps after their clock inputs
# (the view gives 129.8 to 189.8 ps, without the derate and the slew at the
# pin) and the top's flops at 292.2 to 360.3 ps, mean 313.1 ps. the middles
# of both meet with the slice inputs 166 ps before the top's flop mean, and
# this stage's estimate read the slice inputs 5 ps later against that mean
# than the flat run. the register branch is delayed while the slices stand
# late, and the slice pins while they stand early.
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == aou_slice" u_slice_*] -filter "name == clk"]
set slice_lead 171.0
set delay_buffer BUFx4_ASAP7_75t_R

proc slice_mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [clock_arrival [get_full_name $pin]] }]
  }
  return [expr { $total / [llength $pins] }]
}

# instances between the clock port and the slice pins
set slice_trunk [dict create]
foreach pin $slice_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while { [set driver [$net getFirstOutput]] ne "NULL" } {
    dict set slice_trunk [[$driver getInst] getName] 1
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set register_roots {}
foreach term [[$block findNet clk] getITerms] {
  if { ![dict exists $slice_trunk [[$term getInst] getName]] } {
    lappend register_roots [[$term getInst] getName]/[[$term getMTerm] getName]
  }
}

set tree_nets [clock_tree_nets clk]
set offset [expr { [slice_mean_arrival $slice_pins] - ($::clock_flop_mean - $slice_lead) }]
puts [format "clock: slice pins %.1f ps off their target, register branch at %s" $offset $register_roots]
set added 0
while { $offset > 8.0 && $added < 4 } {
  incr added
  set root [lindex [sta::sta_to_db_pin [get_pins [lindex $register_roots 0]]] 0]
  lassign [$root getAvgXY] found x y
  insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $register_roots] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) + 1.0 }]] \
    -buffer_name register_clock_delay_$added -net_name register_clock_$added
  estimate_parasitics -placement
  set register_roots [list register_clock_delay_$added/A]
  set tree_nets [clock_tree_nets clk]
  set offset [expr { [slice_mean_arrival $slice_pins] - ($::clock_flop_mean - $slice_lead) }]
  puts [format "clock: slice pins %.1f ps off their target after %d register delay buffers" $offset $added]
}
foreach pin $slice_pins {
  set name [get_full_name $pin]
  set term [sta::sta_to_db_pin $pin]
  set slice [$term getInst]
  lassign [$term getAvgXY] found x y
  set x [expr { $x / double($dbu) + ([$slice getOrient] eq "MY" ? -2.5 : 2.5) }]
  set y [expr { $y / double($dbu) }]
  set added 0
  while { $::clock_flop_mean - $slice_lead - [clock_arrival $name] > 8.0 && $added < 4 } {
    incr added
    insert_buffer -buffer_cell $delay_buffer -load_pins [list $pin] -location [list $x $y] \
      -buffer_name [$slice getName]_clock_delay_$added -net_name [$slice getName]_clock_$added
    estimate_parasitics -placement
  }
  puts [format "clock: %s at %.1f ps after %d delay buffers, target %.1f ps" $name [clock_arrival $name] \
    $added [expr { $::clock_flop_mean - $slice_lead }]]
}

# memory clock gates onto the tree
# each memory pin level with the mean flop arrival, as the slices' banks are
# with their flops. the choice of tap reckons wire at 0.5 ps a micron, which
# left u_desc_ram_0 50 ps early in T11, its gate 113 um from the tap, so
# each gate is delayed afterwards while its memory pin is still early.
set flop_mean $::clock_flop_mean
clock_hang_macro_gates $tree_nets $flop_mean
foreach gate $::macro_gates {
  set inst [$block findInst [lindex $gate 0]]
  set memory_pin ""
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    set load [$term getInst]
    if { [$term isInputSignal] && [string match BUF* [[$load getMaster] getName]] } {
      foreach sink [[[$load findITerm Y] getNet] getITerms] {
        if { [[[$sink getInst] getMaster] isBlock] } {
          set memory_pin [[$sink getInst] getName]/[[$sink getMTerm] getName]
        }
      }
    }
  }
  if { $memory_pin eq "" } {
    error "clock: no memory pin behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set added 0
  while { $flop_mean - [clock_arrival $memory_pin] > 8.0 && $added < 4 } {
    incr added
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$inst getName]/CLK] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) + 1.0 }]] \
      -buffer_name [regsub {u_icg$} [$inst getName] clock_delay_$added] \
      -net_name [regsub {u_icg$} [$inst getName] delayed_clock_$added]
    estimate_parasitics -placement
  }
  puts [format "clock: %s at %.1f ps after %d delay buffers, target %.1f ps" $memory_pin \
    [clock_arrival $memory_pin] $added $flop_mean]
}

# port register leaves toward the mean
# the host output registers stand at the east pins, 60 to 100 um from the
# column, and the tree builder left their leaves up to 51 ps after the mean
# flop arrival at this stage (48 ps at sign-off in M2, against a port window
# of 45 ps). every leaf that clocks a port register more than 15 ps after the
# mean is hung again on the tree net that brings it nearest the mean.
set tree_nets [clock_tree_nets clk]
set flop_mean $::clock_flop_mean
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if { [get_full_name $port] ni {clk pclk} } {
    lappend data_inputs $port
  }
}
set port_registers [clock_port_registers $data_inputs]
foreach port [get_ports -filter "direction == output" *] {
  set nets [list [list [[$block findBTerm [get_full_name $port]] getNet] 0]]
  while { [llength $nets] } {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    } elseif { [[$inst getMaster] isSequential] } {
      lappend port_registers $inst
    } elseif { $level < 4 } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend nets [list [$input getNet] [expr { $level + 1 }]]
        }
      }
    }
  }
}
set late_leaves [dict create]
foreach inst $port_registers {
  set net [[$inst findITerm CLK] getNet]
  set late [expr { [clock_arrival [$inst getName]/CLK] - $flop_mean }]
  if { [dict exists $tree_nets [$net getName]] && $late > 15.0 } {
    if { ![dict exists $late_leaves [$net getName]] || [dict get $late_leaves [$net getName]] < $late } {
      dict set late_leaves [$net getName] $late
    }
  }
}
# a leaf goes only behind a branch net, since behind another leaf it would
# add a stage
set branch_nets $tree_nets
foreach pin [all_registers -clock clk -clock_pins] {
  set branch_nets [dict remove $branch_nets [[[sta::sta_to_db_pin $pin] getNet] getName]]
}
foreach name [lsort [dict keys $late_leaves]] {
  set leaf [[dict get $tree_nets $name] getInst]
  lassign [$leaf getLocation] x y
  lassign [clock_best_tap $branch_nets $x $y 30.0 $flop_mean] tap arrival distance
  set input [$leaf findITerm A]
  $input disconnect
  $input connect [$block findNet $tap]
  puts [format "clock: %s %.1f ps after the mean, hung on %s, driven at %.1f ps from %.1f um away" \
    [$leaf getName] [dict get $late_leaves $name] $tap $arrival $distance]
}
estimate_parasitics -placement
foreach name [lsort [dict keys $late_leaves]] {
  set latest 0.0
  foreach term [[$block findNet $name] getITerms] {
    if { [$term isInputSignal] } {
      set latest [expr { max($latest, [clock_arrival [[$term getInst] getName]/[[$term getMTerm] getName]]) }]
    }
  }
  puts [format "clock: %s now %.1f ps after the mean" $name [expr { $latest - $flop_mean }]]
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
