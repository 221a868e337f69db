source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set die [$block getDieArea]

proc eco_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 951 "eco: net $name is not in the start database"
  }
  return $net
}

proc eco_driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  utl::error FLW 952 "eco: net [$net getName] has no driver"
}

proc eco_master { term } {
  return [[[$term getInst] getMaster] getName]
}

# the 1.0 cells stay where they are
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# anchors in the 1.0 netlist
# the rx_ready register's input gate takes the inverted stop register, the
# free-tail term and the core-ready term. the admit term is the AOI221 that
# feeds the tail's next state and the tag map's write enable; its buffered
# copies are taken as well, so that the nearest one can drive the counter.
# the names are those of the frozen 1.0 database, and sign-off's
# equivalence check against the patched rtl confirms the choice.
set ready_flop [$block findInst {u_receive.rx_ready$_SDFF_PP0_}]
set ready_gate [[eco_driver [[$ready_flop findITerm D] getNet]] getInst]
set stop_term [$ready_gate findITerm A]
set stop_net [$stop_term getNet]
set stop_driver [eco_driver $stop_net]
if { [[$stop_driver getInst] getName] ne {u_core_regs.u_stop_sync.q$_DFF_P_} || [[$stop_driver getMTerm] getName] ne "QN" } {
  utl::error FLW 953 "eco: [$ready_gate getName]/A is not driven by the stop register's QN"
}
set admit_root [eco_net _16170_]
if { ![string match AOI221* [eco_master [eco_driver $admit_root]]] } {
  utl::error FLW 954 "eco: the admit term _16170_ is not an AOI221 output"
}
set reset_net [[[[eco_driver [[$ready_gate findITerm C] getNet]] getInst] findITerm B] getNet]
if { [[[eco_driver $reset_net] getInst] getName] ne "place2722" } {
  utl::error FLW 955 "eco: the core-ready gate's B input is not the buffered functional reset"
}
set clock_net [[$ready_flop findITerm CLK] getNet]
set enable_net [[$ready_flop findITerm SE] getNet]
set chain_term [$ready_flop findITerm SI]
set chain_net [$chain_term getNet]
set anchor [$ready_flop getLocation]
puts "eco: rx_ready register at [expr [lindex $anchor 0] / 1000.0] [expr [lindex $anchor 1] / 1000.0] um,\
  clock [$clock_net getName], scan enable [$enable_net getName]"

# nearest copy of the admit term
set admit_net $admit_root
set best 1e12
set copies [list $admit_root]
while { [llength $copies] > 0 } {
  set net [lindex $copies 0]
  set copies [lrange $copies 1 end]
  set location [[[eco_driver $net] getInst] getLocation]
  set distance [expr abs([lindex $location 0] - [lindex $anchor 0]) + abs([lindex $location 1] - [lindex $anchor 1])]
  if { $distance < $best } {
    set best $distance
    set admit_net $net
  }
  foreach term [$net getITerms] {
    if { [$term isInputSignal] && [string match BUF* [eco_master $term]] } {
      lappend copies [[[$term getInst] findITerm Y] getNet]
    }
  }
}
puts "eco: admit taken from [$admit_net getName]"

# fill near the receive stage
# only fill and decap cells in a window around the anchor are removed, so
# that the rest of the die keeps its 1.0 fill
set window 6000
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match FILLER* $master] && ![string match DECAP* $master] } {
    continue
  }
  set location [$inst getLocation]
  if { abs([lindex $location 0] - [lindex $anchor 0]) < $window && abs([lindex $location 1] - [lindex $anchor 1]) < $window } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco: $removed fill cells removed"

foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}

# new cells
proc eco_cell { name master } {
  global anchor
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [lindex $anchor 0] [lindex $anchor 1]
  $inst setPlacementStatus PLACED
  return $inst
}

proc eco_wire { name } {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# the scan-enable tree and the clock nets are dont_touch for the router's
# repairs; the eco connects to them all the same and keeps the mark
proc eco_connect { inst pin net } {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  odb::dbITerm_connect [$inst findITerm $pin] $net
  $net setDoNotTouch $kept
}

global_route -start_incremental

# flop names as synthesis gives them, with the brackets escaped as in the
# rest of the database, so that the netlist and spef writers name them alike
set flop_master SDFHx1_ASAP7_75t_L
set flops {}
for { set bit 0 } { $bit < 5 } { incr bit } {
  lappend flops [eco_cell "u_receive.run_count\\\[$bit\\\]\$_SDFF_PP0_" $flop_master]
}
lappend flops [eco_cell {u_receive.run_hold$_SDFF_PP0_} $flop_master]
set count_n {}
foreach flop $flops {
  set net [eco_wire "u_receive.eco_[lsearch $flops $flop]_qn"]
  eco_connect $flop QN $net
  eco_connect $flop CLK $clock_net
  eco_connect $flop SE $enable_net
  lappend count_n $net
}
lassign $count_n q0 q1 q2 q3 q4 hold_n

# count enable, admit and out of reset
set enable [eco_wire u_receive.eco_count_enable]
set gate [eco_cell u_receive.eco_count_enable_gate AND2x2_ASAP7_75t_R]
eco_connect $gate A $admit_net
eco_connect $gate B $reset_net
eco_connect $gate Y $enable

# incrementer on the inverted outputs
# bit i flips when bits below it are all ones, that is when the or of their
# inverted outputs is 0, so each next bit is qn(i) xor or(qn(i-1) .. qn(0))
set carry(1) $q0
set carry_master(2) OR2x2_ASAP7_75t_R
set carry_master(3) OR3x1_ASAP7_75t_R
set carry_master(4) OR4x1_ASAP7_75t_R
foreach bit {2 3 4} {
  set carry($bit) [eco_wire u_receive.eco_carry_$bit]
  set gate [eco_cell u_receive.eco_carry_${bit}_gate $carry_master($bit)]
  foreach pin {A B C D} index {0 1 2 3} {
    if { $index < $bit } {
      eco_connect $gate $pin [lindex $count_n $index]
    }
  }
  eco_connect $gate Y $carry($bit)
}
set next(0) $q0
foreach bit {1 2 3 4} {
  set next($bit) [eco_wire u_receive.eco_sum_$bit]
  set gate [eco_cell u_receive.eco_sum_${bit}_gate XOR2x2_ASAP7_75t_R]
  eco_connect $gate A [lindex $count_n $bit]
  eco_connect $gate B $carry($bit)
  eco_connect $gate Y $next($bit)
}
foreach bit {0 1 2 3 4} {
  set net [eco_wire u_receive.eco_count_d_$bit]
  set gate [eco_cell u_receive.eco_count_d_${bit}_gate AND2x2_ASAP7_75t_R]
  eco_connect $gate A $enable
  eco_connect $gate B $next($bit)
  eco_connect $gate Y $net
  eco_connect [lindex $flops $bit] D $net
}

# hold when the count reaches PROGRESS_RUN - 3 = 17 (10001) while admitting
set ends [eco_wire u_receive.eco_count_ends]
set gate [eco_cell u_receive.eco_count_ends_gate NOR2x1_ASAP7_75t_R]
eco_connect $gate A $q4
eco_connect $gate B $q0
eco_connect $gate Y $ends
set hold_d [eco_wire u_receive.eco_hold_d]
set gate [eco_cell u_receive.eco_hold_d_gate AND5x1_ASAP7_75t_R]
eco_connect $gate A $enable
eco_connect $gate B $ends
eco_connect $gate C $q3
eco_connect $gate D $q2
eco_connect $gate E $q1
eco_connect $gate Y $hold_d
eco_connect [lindex $flops 5] D $hold_d

# the hold joins the stop term ahead of the rx_ready gate
set ready_stop [eco_wire u_receive.eco_ready_stop_n]
set gate [eco_cell u_receive.eco_ready_stop_gate AND2x2_ASAP7_75t_R]
eco_connect $gate A $stop_net
eco_connect $gate B $hold_n
eco_connect $gate Y $ready_stop
odb::dbITerm_disconnect $stop_term
eco_connect $ready_gate A $ready_stop

# scan: the new flops go ahead of the rx_ready register on its chain
set previous $chain_net
odb::dbITerm_disconnect $chain_term
foreach flop $flops net $count_n {
  eco_connect $flop SI $previous
  set previous $net
}
eco_connect $ready_flop SI $previous

# legal places for the new cells
detailed_placement
check_placement -verbose
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    lappend new_cells $inst
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] && [dict get $start_cells $name] != [list [[$inst getMaster] getName] [$inst getLocation]] } {
    utl::error FLW 956 "eco: start cell $name moved"
  }
}
puts "eco: [llength $new_cells] cells added"

# nets to route again: the new ones and every net that gained or lost a pin
set touched [list $clock_net $enable_net $chain_net $stop_net $admit_net $reset_net]
foreach inst $new_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch $touched $net] < 0 } {
      lappend touched $net
    }
  }
}
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

# hold on the new paths only
# each endpoint that the eco added or rewired is mended with buffers ahead of
# it, one at a time, until it has 25 ps at the fast corner. the margin is
# above the flow's 15 ps because these slacks are read on global-route
# estimates before detailed routing. no other path is repaired, so the 1.0
# cells keep their sizes.
# the rx_ready register's D input is only reported: a buffer there would
# sit on the path from rx_valid through the take, which the eco must not
# spend
set endpoints {}
foreach inst $flops {
  foreach pin {D SI} {
    lappend endpoints [$inst getName]/$pin
  }
}
lappend endpoints [$ready_flop getName]/SI
set margin 25.0
set buffers 0
foreach endpoint $endpoints {
  for { set round 0 } { $round < 4 } { incr round } {
    set pin [get_pins $endpoint]
    set slack [get_property $pin slack_min]
    if { $slack >= $margin } {
      break
    }
    set term [$block findITerm $endpoint]
    set name u_receive.eco_hold_$buffers
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $endpoint] \
      -buffer_name $name -net_name ${name}_net]
    set buffer [$block findInst [get_full_name $buffer]]
    $buffer setLocation [lindex [[$term getInst] getLocation] 0] [lindex [[$term getInst] getLocation] 1]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    lappend touched [[$buffer findITerm Y] getNet]
    incr buffers
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  puts "eco: hold at $endpoint [format %.1f [get_property [get_pins $endpoint] slack_min]] ps"
}
puts "eco: $buffers hold buffers"
puts "eco: hold at [$ready_flop getName]/D [format %.1f [get_property [get_pins [$ready_flop getName]/D] slack_min]] ps"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] && [dict get $start_cells $name] != [list [[$inst getMaster] getName] [$inst getLocation]] } {
    utl::error FLW 957 "eco: start cell $name moved or resized in hold repair"
  }
}

# detailed route of the touched nets
# the router keeps every other wire, so only these lose theirs
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again"
set nets_file [open $::env(REPORTS_DIR)/eco_nets.rpt w]
foreach net $touched {
  puts $nets_file [$net getName]
}
close $nets_file
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 958 "eco: design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_0_eco_route.odb

# supply shapes at the die edge
# strap ends that reach past the die are cut back to its edge. the rail on
# the north row boundary and its via stacks to the M5 straps are centred on
# the edge by the grid's construction, and the M5 ends enclose those vias, so
# a shape that meets a via outside the die, or is centred on the edge, stays
# as it is
proc eco_overlaps { box boxes } {
  foreach other $boxes {
    lassign $other x1 y1 x2 y2
    if { [$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax] } {
      return 1
    }
  }
  return 0
}
set cut 0
set kept 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    set vias {}
    foreach box [$swire getWires] {
      if { [$box isVia] && ([$box yMax] > [$die yMax] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box xMin] < [$die xMin]) } {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set x1 [expr max([$box xMin], [$die xMin])]
      set y1 [expr max([$box yMin], [$die yMin])]
      set x2 [expr min([$box xMax], [$die xMax])]
      set y2 [expr min([$box yMax], [$die yMax])]
      if { $x1 == [$box xMin] && $y1 == [$box yMin] && $x2 == [$box xMax] && $y2 == [$box yMax] } {
        continue
      }
      set width [expr min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])]
      set outside [expr max([$box yMax] - [$die yMax], [$die yMin] - [$box yMin], [$box xMax] - [$die xMax], [$die xMin] - [$box xMin])]
      if { [eco_overlaps $box $vias] || 2 * $outside >= $width } {
        incr kept
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape
      incr cut
    }
  }
}
puts "eco: $cut supply shapes cut at the die edge, $kept kept where they meet a via outside it"

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# chains after the eco
# the new flops sit inside one chain, found by walking back from them to its
# scan_in port; only that chain's length changes
proc eco_chain_of { term } {
  while { 1 } {
    set net [$term getNet]
    foreach bterm [$net getBTerms] {
      if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
        return $chain
      }
    }
    set driver [eco_driver $net]
    set inst [$driver getInst]
    set term [$inst findITerm [expr { [string match *DFF* [eco_master $driver]] || [string match SDF* [eco_master $driver]] ? "SI" : "A" }]]
    if { $term eq "NULL" } {
      utl::error FLW 960 "eco: chain walk stopped at [$inst getName]"
    }
  }
}
set eco_chain [eco_chain_of [[lindex $flops 0] findITerm SI]]
set old [open $::env(ECO_CHAINS) r]
set lines [split [string trim [read $old]] \n]
close $old
set out [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $out [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  regexp {^(\S+)\s+(\S+)\s+(\d+)\s+(.*)$} $line -> chain clock count ends
  if { $chain == $eco_chain } {
    incr count [llength $flops]
  }
  if { $count > 800 } {
    utl::error FLW 959 "eco: chain $chain has $count flops"
  }
  puts $out [format "%-6s %-6s %6s  %s" $chain $clock $count $ends]
}
close $out
puts "eco: [llength $flops] flops on chain $eco_chain"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: [llength $new_cells] cells added, $removed fill cells removed before fill, [llength $touched] nets routed again"
