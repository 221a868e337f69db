# release 1.2: the top's layout inside its outline
# a physical eco on the routed 1.1 top. the core row whose upper edge lies on
# the die's north edge is removed, so that the core ends one row below it:
# its taps and fill are deleted, then the row, then its logic cells are
# legalized into free sites of the rows below. the supply shapes centred on
# the north edge go with the row, and every other supply shape that reaches
# past the die is cut back. the outline, the pins, the slices and macros, the
# clock tree and every other cell stay where they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
source $::env(AOU_FLOW)/lib/north_checks.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set die [$block getDieArea]
set north [$die yMax]
set units [$block getDbUnitsPerMicron]

proc um { value } {
  global units
  return [format %.3f [expr $value / double($units)]]
}

proc north_kind { inst } {
  set master [[$inst getMaster] getName]
  if { [string match TAPCELL* $master] } {
    return tap
  }
  if { [string match FILLER* $master] || [string match DECAP* $master] } {
    return fill
  }
  if { [string match TIE* $master] } {
    return tie
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net eq "NULL" } {
      continue
    }
    if { [$term isOutputSignal] && [$net getSigType] eq "CLOCK" } {
      return clock
    }
    if { [string match ICG* $master] } {
      return clock
    }
  }
  if { [string match SDF* $master] } {
    return scan
  }
  return logic
}

# the rows on the north edge and their cells
set north_rows {}
foreach row [$block getRows] {
  if { [[$row getBBox] yMax] == $north } {
    lappend north_rows $row
  }
}
if { [llength $north_rows] == 0 } {
  utl::error FLW 961 "north: no row ends on the north edge at [um $north] um"
}
set row_cells {}
foreach row $north_rows {
  set box [$row getBBox]
  puts "north: row [$row getName] [um [$box xMin]] to [um [$box xMax]] um, y [um [$box yMin]] to [um [$box yMax]] um, [$row getOrient]"
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  foreach row $north_rows {
    set row_box [$row getBBox]
    if { [$box yMin] >= [$row_box yMin] && [$box yMax] <= [$row_box yMax] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] } {
      lappend row_cells $inst
      break
    }
  }
}
set counts [dict create]
set logic_cells {}
set physical_cells {}
foreach inst $row_cells {
  set kind [north_kind $inst]
  dict incr counts $kind
  puts "north: cell [$inst getName] [[$inst getMaster] getName] $kind at [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]] um"
  if { $kind in {tap fill} } {
    lappend physical_cells $inst
  } else {
    lappend logic_cells $inst
  }
}
puts "north: [llength $north_rows] rows, [llength $row_cells] cells: $counts"

# every other cell stays where it is
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# nets of the cells that move. their timing is read before and after the
# stage by flow/aou/north_timing.tcl, in sessions of its own: parasitics
# extracted in this session would leave the router with the extractor's
# wire segments, on which it reported violations over the whole die.
set touched {}
foreach inst $logic_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch $touched $net] < 0 } {
      lappend touched $net
    }
  }
}
set cells_file [open $::env(REPORTS_DIR)/north_cells.rpt w]
foreach inst $logic_cells {
  puts $cells_file [$inst getName]
}
close $cells_file

global_route -start_incremental

# taps and fill of the row go first, then the row
foreach inst $physical_cells {
  odb::dbInst_destroy $inst
}
foreach row $north_rows {
  odb::dbRow_destroy $row
}
# the stored core follows the rows that remain
set x1 ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if { $x1 eq "" } {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  }
  lassign [list [expr min($x1, [$box xMin])] [expr min($y1, [$box yMin])] \
    [expr max($x2, [$box xMax])] [expr max($y2, [$box yMax])]] x1 y1 x2 y2
}
$block setCoreArea [odb::new_Rect $x1 $y1 $x2 $y2]
set core [$block getCoreArea]
puts "north: [llength $physical_cells] taps and fill cells and [llength $north_rows] rows removed;\
  core now [um [$core xMin]] [um [$core yMin]] to [um [$core xMax]] [um [$core yMax]] um"

# the logic cells, now on no row, go to free sites of the rows below. fill
# is removed only in a window around each, and every other cell is locked.
set window 6000
set fill_removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match FILLER* $master] && ![string match DECAP* $master] } {
    continue
  }
  set location [$inst getLocation]
  foreach cell $logic_cells {
    set anchor [$cell getLocation]
    if { abs([lindex $location 0] - [lindex $anchor 0]) < $window && abs([lindex $location 1] - [lindex $anchor 1]) < $window } {
      dict unset start_cells [$inst getName]
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "north: $fill_removed fill cells removed around the cells that move"
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
foreach inst $logic_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
foreach inst $logic_cells {
  set before [lindex [dict get $start_cells [$inst getName]] 1]
  set after [$inst getLocation]
  puts "north: moved [$inst getName] from [um [lindex $before 0]] [um [lindex $before 1]]\
    to [um [lindex $after 0]] [um [lindex $after 1]] um, [um [expr abs([lindex $after 0] - [lindex $before 0]) + abs([lindex $after 1] - [lindex $before 1])]] um"
  dict unset start_cells [$inst getName]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] && [dict get $start_cells $name] != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    utl::error FLW 962 "north: cell $name moved"
  }
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
global_connect
global_route -end_incremental

# supply shapes
# the shapes centred on the north edge are the removed row's rail on M1 and
# M2 and its via stacks to the M5 straps with their M3 and M4 pads: they go.
# every other supply shape that reaches past the die is cut back to it,
# except the M5 straps, which end at their last via inside the core.
proc north_via_top { swire box layer } {
  # top of the highest via on this wire that lands on the strap's layer
  # inside the die
  global north
  set top ""
  foreach via [$swire getWires] {
    if { ![$via isVia] || [$via xMax] <= [$box xMin] || [$via xMin] >= [$box xMax] || [$via yMax] > $north } {
      continue
    }
    set definition [$via getTechVia]
    if { $definition eq "NULL" } {
      set definition [$via getBlockVia]
    }
    lassign [$via getViaXY] x y
    foreach part [$definition getBoxes] {
      if { [$part getTechLayer] eq $layer && ($top eq "" || $y + [$part yMax] > $top) } {
        set top [expr $y + [$part yMax]]
      }
    }
  }
  return $top
}
proc north_shape_name { box } {
  if { ![$box isVia] } {
    return [[$box getTechLayer] getName]
  }
  if { [$box getTechVia] ne "NULL" } {
    return [[$box getTechVia] getName]
  }
  return [[$box getBlockVia] getName]
}
set deleted [dict create]
set cut [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer_name [north_shape_name $box]
      if { [$box yMin] + [$box yMax] == 2 * $north } {
        odb::dbSBox_destroy $box
        dict incr deleted $layer_name
      }
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
          utl::error FLW 963 "north: via [north_shape_name $box] of [$net getName] at [$box getViaXY] reaches past the die"
        }
        continue
      }
      set layer [$box getTechLayer]
      set x1 [expr max([$box xMin], [$die xMin])]
      set y1 [expr max([$box yMin], [$die yMin])]
      set x2 [expr min([$box xMax], [$die xMax])]
      set y2 [expr min([$box yMax], [$die yMax])]
      if { $x1 == [$box xMin] && $y1 == [$box yMin] && $x2 == [$box xMax] && $y2 == [$box yMax] } {
        continue
      }
      if { [$layer getName] eq "M5" && [$box yMax] > $north } {
        set top [north_via_top $swire $box $layer]
        if { $top eq "" } {
          utl::error FLW 964 "north: M5 strap of [$net getName] at [um [$box xMin]] um has no via inside the die"
        }
        set y2 $top
      }
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape
      dict incr cut [$layer getName]
    }
  }
}
# supply pin shapes, cut the same way
set pins_cut 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x1 [expr max([$box xMin], [$die xMin])]
      set y1 [expr max([$box yMin], [$die yMin])]
      set x2 [expr min([$box xMax], [$die xMax])]
      set y2 [expr min([$box yMax], [$die yMax])]
      if { $x1 == [$box xMin] && $y1 == [$box yMin] && $x2 == [$box xMax] && $y2 == [$box yMax] } {
        continue
      }
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      incr pins_cut
    }
  }
}
puts "north: supply shapes centred on the north edge deleted: $deleted"
puts "north: supply shapes cut back to the die: $cut; supply pin shapes cut: $pins_cut"

# the moved cells' nets alone are routed again
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set nets_file [open $::env(REPORTS_DIR)/north_nets.rpt w]
foreach net $touched {
  puts $nets_file [$net getName]
}
close $nets_file
puts "north: [llength $touched] nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/north_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/north_maze.log \
  -droute_end_iter 64 -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 965 "north: design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_0_north_route.odb

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# the tap rule in every remaining row
tap_rule_check $block 25.0

# nothing may lie outside the die
outline_shapes_check $block "north eco"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "north: [llength $row_cells] cells in the removed rows ([llength $physical_cells] deleted,\
  [llength $logic_cells] moved), $fill_removed fill cells removed before fill, [llength $touched] nets routed again"
