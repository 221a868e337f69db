# spare clusters as a base-layer eco of a routed level. the level's script
# loads the database, sets spare_regions (the grid) and spare_keep_off
# (register patterns whose leaves take no spare flop), then sources this file.
source $::env(AOU_FLOW)/lib/spares.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# every existing cell stays where it is
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc spare_check_unmoved { context } {
  global start_cells block
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start_cells $name] && [dict get $start_cells $name] != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
      utl::error FLW 984 "spares: existing cell $name moved or changed in $context"
    }
  }
}

# cluster contents
set spare_kinds [dict create inv {INVx[0-9]+} buf {BUFx[0-9]+f?} nand2 {NAND2x[0-9]+} nor2 {NOR2x[0-9]+} \
  xor2 {XOR2x[0-9]+} andor {(AO22|OA22)x[0-9]+} andor_inverted {(AOI22|OAI22)x[0-9]+}]
set spare_counts [dict create inv 3 buf 2 nand2 2 nor2 2 xor2 1 andor 1 andor_inverted 1]
lassign [spare_masters $block $spare_kinds] threshold masters
set flop_counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp "^SDFHx\[0-9\]+_ASAP7_75t_${threshold}\$" $name] } {
    dict incr flop_counts $name
  }
}
if { [dict size $flop_counts] == 0 } {
  utl::error FLW 985 "spares: the level has no scan flop in $threshold"
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]
set tie_master TIELOx1_ASAP7_75t_$threshold
set hold_master BUFx2_ASAP7_75t_$threshold
puts "spares: flop $flop_master, tie $tie_master, hold buffer $hold_master"

# grid
# the rule is 30 um; 27 um leaves room for legalization
set points [spare_grid $block $spare_regions 27.0]
puts "spares: [llength $points] clusters"

# leaves that may clock a spare flop
# a spare flop takes its chain successor's leaf. the successor must sit on an
# ordinary leaf: port registers are clocked early on purpose, and the leaves
# of the level's worst hold endpoints keep their load. arrivals come from the
# timing session on the start database.
set arrivals [dict create]
set barred_leaves [dict create]
set stream [open $::env(REPORTS_DIR)/spare_leaves.rpt]
foreach line [split [string trim [read $stream]] \n] {
  if { [regexp {^flop (\S+) (\S+)$} $line -> name arrival] } {
    dict set arrivals $name $arrival
  } elseif { [regexp {^worst_hold (\S+)$} $line -> name] } {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && [$inst findITerm CLK] ne "NULL" } {
      dict set barred_leaves [[[$inst findITerm CLK] getNet] getName] "worst hold $name"
    }
  } else {
    utl::error FLW 991 "spares: unparsed line '$line' in spare_leaves.rpt"
  }
}
close $stream
if { [dict size $arrivals] == 0 } {
  utl::error FLW 992 "spares: no flop arrivals in spare_leaves.rpt"
}
set median [spare_median [dict values $arrivals]]
foreach pattern $spare_keep_off {
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL" } {
      dict set barred_leaves [[[$inst findITerm CLK] getNet] getName] $pattern
    }
  }
}
puts [format "spares: flops arrive at %.1f ps (median, slow, extracted); leaves barred: %s" $median $barred_leaves]

# fill out of the cluster windows, then every existing cell locked
set fill_removed 0
foreach point $points {
  incr fill_removed [spare_clear $block $point [expr { 5 * $units }] [expr { 2 * $units }]]
}
foreach name [dict keys $start_cells] {
  if { [$block findInst $name] eq "NULL" } {
    dict unset start_cells $name
  }
}
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
puts "spares: $fill_removed fill cells removed in the cluster windows"

global_route -start_incremental

# clusters
set clusters {}
set taken [dict create]
set touched {}
set number 0
foreach point $points {
  set prefix [format spare_c%02d $number]
  set cells {}
  set inputs {}
  dict for { kind count } $spare_counts {
    lassign [dict get $masters $kind] family master_name
    for { set index 0 } { $index < $count } { incr index } {
      set inst [spare_cell $block ${prefix}_${family}_$index $master_name $point]
      lappend cells $inst
      foreach term [$inst getITerms] {
        if { [$term isInputSignal] } {
          lappend inputs $term
        }
      }
    }
  }
  set flop [spare_cell $block ${prefix}_flop_0 $flop_master $point]
  lappend cells $flop
  lappend inputs [$flop findITerm D]

  # ties, eight inputs each
  set ties [expr { ([llength $inputs] + 7) / 8 }]
  for { set index 0 } { $index < $ties } { incr index } {
    set tie [spare_cell $block ${prefix}_tie_$index $tie_master $point]
    set net [odb::dbNet_create $block ${prefix}_tie_${index}_net]
    odb::dbITerm_connect [$tie findITerm L] $net
    foreach term [lrange $inputs [expr { 8 * $index }] [expr { 8 * $index + 7 }]] {
      odb::dbITerm_connect $term $net
    }
    lappend cells $tie
    lappend touched $net
  }

  # chain successor: a flop on an ordinary leaf whose scan input comes from
  # another flop, the pair nearest the cluster
  lassign $point x y
  set successor ""
  set best ""
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
      continue
    }
    lassign [spare_centre $inst] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best ne "" && $distance >= $best } {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if { [dict exists $barred_leaves [$leaf getName]] || abs([dict get $arrivals [$inst getName]] - $median) > 10.0 } {
      continue
    }
    set source [spare_chain_source $inst]
    if { $source eq "" || $source eq "port" || [dict exists $taken [$inst getName]] || [dict exists $taken [$source getName]] } {
      continue
    }
    lassign [spare_centre $source] px py
    set distance [expr { $distance + abs($px - $x) + abs($py - $y) }]
    if { $best ne "" && $distance >= $best } {
      continue
    }
    set successor $inst
    set best $distance
  }
  if { $successor eq "" } {
    utl::error FLW 986 "spares: no chain flop on an ordinary leaf for cluster $prefix"
  }
  set predecessor [spare_chain_source $successor]
  dict set taken [$successor getName] 1
  dict set taken [$predecessor getName] 1
  set chain [spare_chain_of $successor]
  set leaf [[$successor findITerm CLK] getNet]
  set enable [[$successor findITerm SE] getNet]
  set hop [[$successor findITerm SI] getNet]
  odb::dbITerm_disconnect [$successor findITerm SI]
  spare_connect $flop SI $hop
  set output [odb::dbNet_create $block ${prefix}_flop_0_qn]
  spare_connect $flop QN $output
  spare_connect $successor SI $output
  spare_connect $flop CLK $leaf
  spare_connect $flop SE $enable
  lappend touched $hop $output $leaf $enable
  puts "spares: $prefix at [spare_um $x] [spare_um $y] um, [llength $cells] cells, $ties ties;\
    flop on chain $chain between [$predecessor getName] and [$successor getName], leaf [$leaf getName]\
    ([format %.1f [dict get $arrivals [$successor getName]]] ps)"
  lappend clusters [dict create prefix $prefix cells $cells flop $flop chain $chain \
    predecessor $predecessor successor $successor leaf $leaf]
  incr number
}

# legal places
detailed_placement
check_placement -verbose
spare_check_unmoved "placement"
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

# long hops
# a spare flop far from its chain neighbours would hang a long wire on the
# predecessor's output, which also drives functional logic, and drive a long
# wire from its own output. a buffer beside the driver takes each such wire.
# the global router's incremental window is opened before any edit, since
# it routes again only the nets that change while it is open (a clock net
# made before it was opened got no guides in a first try, and stayed
# unrouted)
set hop_reach [expr { 15 * $units }]
set hop_master BUFx4_ASAP7_75t_$threshold
set long_hops 0
global_route -start_incremental
foreach cluster $clusters {
  set prefix [dict get $cluster prefix]
  set flop [dict get $cluster flop]
  set index 0
  foreach endpoint [list [$flop getName]/SI [[dict get $cluster successor] getName]/SI] {
    set term [$block findITerm $endpoint]
    set driver [[spare_driver [$term getNet]] getInst]
    lassign [spare_centre $driver] dx dy
    lassign [spare_centre [$term getInst]] lx ly
    set distance [expr { abs($dx - $lx) + abs($dy - $ly) }]
    if { $distance <= $hop_reach } {
      continue
    }
    set name ${prefix}_hop_$index
    set buffer [spare_buffer $block $hop_master $endpoint $name]
    $buffer setLocation [lindex [$driver getLocation] 0] [lindex [$driver getLocation] 1]
    $buffer setPlacementStatus PLACED
    lappend touched [[$buffer findITerm Y] getNet] [[$buffer findITerm A] getNet]
    puts "spares: hop to $endpoint is [spare_um $distance] um long, $name placed beside [$driver getName]"
    incr index
    incr long_hops
  }
}

# far clock leaves
# a spare flop far from its leaf's driver would hang a long wire on a clock
# net that also clocks the successor and its neighbours (on the first top
# run, the trial's sign-off read 62.8 ps of clock slew at the spare flop of
# a cluster 94 um from its chain successor). it
# gets a leaf of its own instead: a copy of the leaf driver beside it, fed
# from the same net, so that it arrives with the leaf and drives only the
# spare flop.
set clock_reach [expr { 30 * $units }]
foreach cluster $clusters {
  set prefix [dict get $cluster prefix]
  set flop [dict get $cluster flop]
  set leaf [dict get $cluster leaf]
  set driver [[spare_driver $leaf] getInst]
  lassign [spare_centre $driver] dx dy
  lassign [spare_centre $flop] fx fy
  set distance [expr { abs($dx - $fx) + abs($dy - $fy) }]
  if { $distance <= $clock_reach } {
    continue
  }
  set inputs {}
  foreach term [$driver getITerms] {
    if { [$term isInputSignal] } {
      lappend inputs $term
    }
  }
  if { [llength $inputs] != 1 } {
    utl::error FLW 994 "spares: leaf driver [$driver getName] of $prefix has [llength $inputs] inputs"
  }
  set input [lindex $inputs 0]
  set parent [$input getNet]
  set name ${prefix}_clk_0
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  $buffer setLocation [lindex [$driver getLocation] 0] [lindex [$driver getLocation] 1]
  $buffer setPlacementStatus PLACED
  spare_connect $buffer [[$input getMTerm] getName] $parent
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set kept [$leaf isDoNotTouch]
  $leaf setDoNotTouch 0
  odb::dbITerm_disconnect [$flop findITerm CLK]
  $leaf setDoNotTouch $kept
  foreach term [$buffer getITerms] {
    if { [$term isOutputSignal] } {
      odb::dbITerm_connect $term $net
    }
  }
  odb::dbITerm_connect [$flop findITerm CLK] $net
  lappend touched $parent $net $leaf
  puts "spares: $prefix flop lies [spare_um $distance] um from its leaf driver [$driver getName];\
    $name ([[$driver getMaster] getName]) placed beside it on [$parent getName] drives it"
  incr long_hops
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
spare_check_unmoved "long hops"

# hold on the re-stitched hops
# each hop into a spare flop and out of it is mended with buffers ahead of
# its scan input until it reads 33 ps at the fast corner on global-route
# estimates. the 8 ps above the 25 ps that the hop must keep cover the
# estimate, which read up to 1.6 ps more than extraction on the slice and up
# to 6.1 ps more on the top (two top hops mended to 28 ps read 23.1 and
# 24.8 ps extracted). no other path is repaired.
set margin 33.0
set hops_file [open $::env(REPORTS_DIR)/spare_hops.rpt w]
foreach cluster $clusters {
  set prefix [dict get $cluster prefix]
  set buffers 0
  foreach endpoint [list [[dict get $cluster flop] getName]/SI [[dict get $cluster successor] getName]/SI] {
    set first [get_property [get_pins $endpoint] slack_min]
    set added 0
    for { set round 0 } { $round < 4 } { incr round } {
      set slack [get_property [get_pins $endpoint] slack_min]
      if { $slack >= $margin } {
        break
      }
      set term [$block findITerm $endpoint]
      set name ${prefix}_hold_$buffers
      global_route -start_incremental
      set buffer [spare_buffer $block $hold_master $endpoint $name]
      $buffer setLocation [lindex [[$term getInst] getLocation] 0] [lindex [[$term getInst] getLocation] 1]
      $buffer setPlacementStatus PLACED
      lappend touched [[$buffer findITerm Y] getNet] [[$buffer findITerm A] getNet]
      incr buffers
      incr added
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
    }
    set line [format "%-12s %-60s hold %7.1f ps, %d buffers, %7.1f ps  setup %7.1f ps" $prefix $endpoint \
      $first $added [get_property [get_pins $endpoint] slack_min] [get_property [get_pins $endpoint] slack_max]]
    puts "spares: hop $line"
    puts $hops_file $line
  }
}
close $hops_file
spare_check_unmoved "hold repair"

# the new and re-stitched nets alone are routed again
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set nets_file [open $::env(REPORTS_DIR)/spare_nets.rpt w]
foreach net $touched {
  puts $nets_file [$net getName]
}
close $nets_file
puts "spares: [llength $touched] nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/spare_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/spare_maze.log \
  -droute_end_iter 64 -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 987 "spares: design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_0_spare_route.odb

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
spare_check_unmoved "fill"
tap_rule_check $block 25.0
outline_shapes_check $block "spare eco"

# reach of the clusters
set centres {}
foreach cluster $clusters {
  set box ""
  foreach inst [dict get $cluster cells] {
    set cell_box [$inst getBBox]
    if { $box eq "" } {
      set box [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
    }
    lassign $box x1 y1 x2 y2
    set box [list [expr { min($x1, [$cell_box xMin]) }] [expr { min($y1, [$cell_box yMin]) }] \
      [expr { max($x2, [$cell_box xMax]) }] [expr { max($y2, [$cell_box yMax]) }]]
  }
  lassign $box x1 y1 x2 y2
  lappend centres [list [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]]
  puts "spares: [dict get $cluster prefix] centre [spare_um [expr { ($x1 + $x2) / 2 }]] [spare_um [expr { ($y1 + $y2) / 2 }]] um,\
    spread [spare_um [expr { $x2 - $x1 }]] x [spare_um [expr { $y2 - $y1 }]] um"
}
lassign [spare_reach $block $centres] reach reach_cell
puts "spares: farthest logic cell from its nearest cluster: $reach_cell, [spare_um $reach] um"
if { $reach > 30 * $units } {
  utl::error FLW 993 "spares: $reach_cell lies [spare_um $reach] um from its nearest cluster, over the 30 um rule"
}

# marks for later ecos
set marked 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
    incr marked
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net ne "NULL" && [string match spare_c*_tie_* [$net getName]] } {
        $net setDoNotTouch 1
      }
    }
  }
}
puts "spares: $marked spare cells and their tie nets marked dont_touch"

# chains after the eco
set added [dict create]
foreach cluster $clusters {
  dict incr added [dict get $cluster chain]
}
set old [open $::env(SPARE_CHAINS) r]
set lines [split [string trim [read $old]] \n]
close $old
set out [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $out [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  if { ![regexp {^(\S+)\s+(\S+)\s+(\d+)\s+(.*)$} $line -> chain clock count ends] } {
    utl::error FLW 988 "spares: unparsed chain report line '$line'"
  }
  if { [dict exists $added $chain] } {
    incr count [dict get $added $chain]
  }
  if { $count > 800 } {
    utl::error FLW 989 "spares: chain $chain has $count flops"
  }
  puts $out [format "%-6s %-6s %6s  %s" $chain $clock $count $ends]
}
close $out
puts "spares: spare flops by chain: $added"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "spares: [llength $clusters] clusters, $marked cells added, $fill_removed fill cells removed before fill,\
  [llength $touched] nets routed again"
