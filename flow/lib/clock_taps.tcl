# taps on the built clock tree, shared by both levels
# the tree builder balances every register leaf to one arrival. the memory
# clock gates and the input port registers are moved afterwards onto the tree
# net whose arrival suits them, and the flow sdc is read again before repair.

proc clock_arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# tree nets from the flop leaves up to the root
# only buffers may lie between a candidate net and the clock port, so that no
# tap ends up behind a clock gate. sets ::clock_flop_mean, the mean slow-corner
# arrival at the flops' clock pins.
proc clock_tree_nets { clock } {
  set tree_nets [dict create]
  set gated_nets [dict create]
  set flop_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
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
      if { $reached } {
        dict set tree_nets $name $driver
      } else {
        dict set gated_nets $name $driver
      }
    }
  }
  set ::clock_flop_mean [expr { [tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals] }]
  puts [format "clock: flops at %.1f ps on average, %d tree nets" $::clock_flop_mean [dict size $tree_nets]]
  return $tree_nets
}

# the tree net that brings a sink at (x, y) nearest the target arrival
# a sink behind a tap arrives after the tap's driver by its own delay and
# about 0.5 ps a micron of wire; each micron also costs weight ps in the
# choice, so that a near net wins over a far one of the same arrival.
proc clock_best_tap { tree_nets x y delay target { weight 0.2 } } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 0
  dict for {name driver} $tree_nets {
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr { (abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu) }]
    set arrival [clock_arrival [[$driver getInst] getName]/Y]
    set cost [expr { abs($arrival + $delay + 0.5 * $distance - $target) + $weight * $distance }]
    if { $best eq "" || $cost < $best_cost } {
      set best [list $name $arrival $distance]
      set best_cost $cost
    }
  }
  return $best
}

# memory clock gates onto the tree
# macro_clocks.tcl took every memory gate off the tree before it was built;
# each gate now hangs on the tree net that brings its memory pin nearest the
# target. the gate and the buffer at the memory pin add about 85 ps.
proc clock_hang_macro_gates { tree_nets target } {
  set block [ord::get_db_block]
  set gate_delay 85.0
  foreach gate $::macro_gates {
    set inst [$block findInst [lindex $gate 0]]
    lassign [$inst getLocation] gate_x gate_y
    lassign [clock_best_tap $tree_nets $gate_x $gate_y $gate_delay $target] name arrival distance
    [$inst findITerm CLK] connect [$block findNet $name]
    puts [format "clock: %s on %s, driven at %.1f ps from %.1f um away" \
      [$inst getName] $name $arrival $distance]
  }
  estimate_parasitics -placement
}

# registers whose data pin an input port reaches through at most a few
# combinational cells. every input of either level is registered at its port,
# so the walk ends on the port registers.
proc clock_port_registers { ports { depth 4 } } {
  set registers {}
  foreach port $ports {
    set nets [list [list [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] 0]]
    set seen [dict create]
    while { [llength $nets] } {
      lassign [lindex $nets 0] net level
      set nets [lrange $nets 1 end]
      if { [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach term [$net getITerms] {
        if { ![$term isInputSignal] } {
          continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if { [$master isBlock] } {
          continue
        } elseif { [$master isSequential] } {
          if { [[$term getMTerm] getName] eq "D" } {
            lappend registers $inst
          }
        } elseif { $level < $depth } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend nets [list [$output getNet] [expr { $level + 1 }]]
            }
          }
        }
      }
    }
  }
  # sorted by name, since the handles sort by address, which changes from
  # run to run and with it the order of the leaves' pins
  set block [ord::get_db_block]
  set names [lsort -unique [lmap inst $registers { $inst getName }]]
  return [lmap name $names { $block findInst $name }]
}

# input port registers on early leaves of their own
# an input port's minimum delay counts from the mean register arrival, with
# no common-path credit between that reference and the capturing register.
# the 5% derates on both clock paths, the uncertainties and the flop's own
# setup and hold times then leave a window of only a few ps between the hold
# check at the fast corner and the setup check at the slow one, and the
# smallest hold buffer costs about 27 ps at the slow corner for 12 ps at the
# fast one, more than the window. a capture clock ahead of the mean moves the
# window onto the hold side: the port registers are grouped by location, and
# each group gets a leaf buffer of its own, placed among them and hung on the
# tree net that brings it nearest the target arrival. a long clock wire
# would narrow the window, since wire delay is the same at both corners while
# the tree's cell delays halve at the fast one, so the leaf sits among its
# registers and only its input wire is long.
proc clock_groups { items size } {
  if { [llength $items] <= $size } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set items [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $items]
  set half [expr { [llength $items] / 2 }]
  return [concat [clock_groups [lrange $items 0 [expr { $half - 1 }]] $size] \
    [clock_groups [lrange $items $half end] $size]]
}

# a register whose data comes through a gate has a longer path at both
# corners, so it gets a later target of its own
proc clock_register_gated { inst } {
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  return [expr { $driver ne "NULL" && ![string match BUF* [[[$driver getInst] getMaster] getName]] }]
}

proc clock_hang_port_registers { tree_nets ports target gated_target } {
  set block [ord::get_db_block]
  set registers [clock_port_registers $ports]

  # the largest scan flop has the shortest hold time (about 1 ps at the fast
  # corner against 5 ps for the smallest), for 3 to 4 ps more setup time
  set swapped 0
  foreach inst $registers {
    if { [regexp {^SDFHx[123]_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> vt] } {
      $inst swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_$vt]
      incr swapped
    }
  }
  puts "clock: $swapped input port registers swapped to SDFHx4"

  # a BUFx8 leaf with up to 12 nearby loads takes about 30 ps at the slow corner
  set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set leaf_delay 30.0
  set buffered {}
  set gated {}
  foreach inst $registers {
    if { [clock_register_gated $inst] } {
      lappend gated [concat [$inst getLocation] [list $inst]]
    } else {
      lappend buffered [concat [$inst getLocation] [list $inst]]
    }
  }
  # the few gated ones hang straight on the nearest tree net of about their
  # target, since a leaf's own delay is the larger error at their later target
  foreach item $gated {
    lassign $item x y inst
    lassign [clock_best_tap $tree_nets $x $y 0.0 $gated_target 1.0] name arrival distance
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [$block findNet $name]
    puts [format "clock: %s on %s, driven at %.1f ps from %.1f um away, target %.1f ps" \
      [$inst getName] $name $arrival $distance $gated_target]
  }

  set index 0
  foreach group [clock_groups $buffered 12] {
    set x [expr { round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group])) }]
    lassign [clock_best_tap $tree_nets $x $y $leaf_delay $target] name arrival distance
    set leaf [odb::dbInst_create $block $leaf_master port_clock_leaf_$index]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    set net [odb::dbNet_create $block port_clock_$index]
    $net setSigType CLOCK
    [$leaf findITerm A] connect [$block findNet $name]
    [$leaf findITerm Y] connect $net
    foreach item $group {
      set clock_pin [[lindex $item 2] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    puts [format "clock: port_clock_leaf_%d with %d registers on %s, driven at %.1f ps from %.1f um away, target %.1f ps" \
      $index [llength $group] $name $arrival $distance $target]
    incr index
  }
  estimate_parasitics -placement
  set arrivals [lmap inst $registers { clock_arrival [$inst getName]/CLK }]
  puts [format "clock: %d input port registers (%d gated) at %.1f to %.1f ps" [llength $registers] \
    [llength $gated] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
