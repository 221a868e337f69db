# spare clusters on a routed level, shared by the slice and top stages
source $::env(AOU_FLOW)/lib/north_checks.tcl

proc spare_um { value } {
  return [format %.3f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

proc spare_physical { master_name } {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]
}

proc spare_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc spare_driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return NULL
}

# placed standard cells that carry logic
proc spare_logic_cells { block } {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![string match CORE* [$master getType]] || [spare_physical [$master getName]] } {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# the most used master of each kind in the level's own threshold. kinds maps
# a kind to a pattern of master names; a kind with alternatives (AO22 or
# OA22) takes the family used most and is named after it.
proc spare_masters { block kinds } {
  set dont_use [split $::env(DONT_USE_CELLS)]
  set counts [dict create]
  set thresholds [dict create]
  foreach inst [spare_logic_cells $block] {
    set name [[$inst getMaster] getName]
    dict incr counts $name
    if { [regexp {_ASAP7_75t_([A-Z]+)$} $name -> threshold] } {
      dict incr thresholds $threshold
    }
  }
  set threshold [lindex [lsort -stride 2 -index 1 -integer -decreasing $thresholds] 0]
  puts "spares: thresholds of the level's cells: $thresholds, spares in $threshold"
  set masters [dict create]
  dict for { kind pattern } $kinds {
    set best ""
    set best_count 0
    dict for { name count } $counts {
      if { ![regexp "^${pattern}_ASAP7_75t_${threshold}\$" $name] } {
        continue
      }
      set barred 0
      foreach rule $dont_use {
        if { $rule ne "" && [string match $rule $name] } {
          set barred 1
        }
      }
      if { !$barred && $count > $best_count } {
        set best $name
        set best_count $count
      }
    }
    if { $best eq "" } {
      utl::error FLW 980 "spares: the level uses no $kind cell in $threshold"
    }
    regexp {^([A-Z]+[0-9]*)} $best -> family
    dict set masters $kind [list [string tolower $family] $best]
    puts "spares: $kind from $best, $best_count in the level"
  }
  return [list $threshold $masters]
}

# grid points. each region {x1 y1 x2 y2 columns rows}, in um, is cut into
# cells; a cell that holds logic gets a cluster at its centre, pulled into
# the box of the logic cells inside it, so that no cell is farther from its
# cluster than half the cell's width plus half its height. a point that
# falls on a macro goes to the nearest logic cell, since the cluster would
# otherwise be legalized wherever the macro's edge has room.
proc spare_grid { block regions reach_um } {
  set units [$block getDbUnitsPerMicron]
  set points {}
  set cells [spare_logic_cells $block]
  set claimed [dict create]
  foreach region $regions {
    lassign $region x1 y1 x2 y2 columns rows
    set width [expr { ($x2 - $x1) * $units / double($columns) }]
    set height [expr { ($y2 - $y1) * $units / double($rows) }]
    for { set row 0 } { $row < $rows } { incr row } {
      for { set column 0 } { $column < $columns } { incr column } {
        set left [expr { $x1 * $units + $column * $width }]
        set bottom [expr { $y1 * $units + $row * $height }]
        set box {}
        foreach inst $cells {
          lassign [spare_centre $inst] x y
          if { [dict exists $claimed $inst] || $x < $left || $x >= $left + $width || $y < $bottom || $y >= $bottom + $height } {
            continue
          }
          dict set claimed $inst 1
          if { $box eq "" } {
            set box [list $x $y $x $y]
          }
          lassign $box bx1 by1 bx2 by2
          set box [list [expr { min($bx1, $x) }] [expr { min($by1, $y) }] [expr { max($bx2, $x) }] [expr { max($by2, $y) }]]
        }
        if { $box eq "" } {
          puts "spares: grid cell [spare_um $left] [spare_um $bottom] holds no logic, no cluster"
          continue
        }
        lassign $box bx1 by1 bx2 by2
        set x [expr { round(min(max($left + $width / 2, $bx1), $bx2)) }]
        set y [expr { round(min(max($bottom + $height / 2, $by1), $by2)) }]
        if { [spare_on_macro $block $x $y] } {
          set point [spare_nearest_cell $cells $x $y]
          puts "spares: grid point [spare_um $x] [spare_um $y] lies on a macro, moved to the nearest logic cell at\
            [spare_um [lindex $point 0]] [spare_um [lindex $point 1]] um"
          lassign $point x y
        }
        lappend points [list $x $y]
      }
    }
  }
  set outside [expr { [llength $cells] - [dict size $claimed] }]
  if { $outside > 0 } {
    utl::error FLW 981 "spares: $outside logic cells lie in no grid region"
  }

  # a logic cell still farther than the reach from every point gets a
  # cluster of its own, farthest first
  set limit [expr { $reach_um * $units }]
  while { 1 } {
    lassign [spare_reach_points $cells $points] worst worst_point
    if { $worst <= $limit } {
      break
    }
    puts "spares: a logic cell at [spare_um [lindex $worst_point 0]] [spare_um [lindex $worst_point 1]] um lies\
      [spare_um $worst] um from every grid point, a cluster is added there"
    lappend points $worst_point
  }
  return $points
}

proc spare_on_macro { block x y } {
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      return 1
    }
  }
  return 0
}

proc spare_nearest_cell { cells x y } {
  set best ""
  foreach inst $cells {
    lassign [spare_centre $inst] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set point [list $cx $cy]
    }
  }
  return $point
}

proc spare_reach_points { cells points } {
  set worst 0
  set worst_point ""
  foreach inst $cells {
    lassign [spare_centre $inst] x y
    set nearest ""
    foreach point $points {
      set distance [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
  return [list $worst $worst_point]
}

# fill and decap in a window around a point go, so that the cluster has
# free sites there
proc spare_clear { block point half_width half_height } {
  lassign $point x y
  set removed 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![string match FILLER* $master_name] && ![string match DECAP* $master_name] } {
      continue
    }
    lassign [spare_centre $inst] cx cy
    if { abs($cx - $x) < $half_width && abs($cy - $y) < $half_height } {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

proc spare_cell { block name master_name point } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 982 "spares: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  return $inst
}

# a buffer ahead of one load pin, placed by the caller. insert_buffer appends
# a number to the names that it is given, so the buffer and its output net
# take the given names afterwards.
proc spare_buffer { block master endpoint name } {
  set buffer [insert_buffer -buffer_cell $master -load_pins [list $endpoint] \
    -buffer_name $name -net_name ${name}_net]
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer rename $name
  [[$buffer findITerm Y] getNet] rename ${name}_net
  return $buffer
}

# clock and scan nets keep their dont_touch mark; the stage connects to them
# all the same
proc spare_connect { inst pin net } {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  odb::dbITerm_connect [$inst findITerm $pin] $net
  $net setDoNotTouch $kept
}

# the chain hop into a flop's scan input: the flop or port that launches it
proc spare_chain_source { flop } {
  set net [[$flop findITerm SI] getNet]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    if { $net eq "NULL" } {
      return ""
    }
    if { [llength [$net getBTerms]] > 0 } {
      return port
    }
    set driver [spare_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match SDF* $master_name] } {
      return $inst
    }
    if { ![regexp {^(BUF|INV|HB)} $master_name] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# the chain a flop sits on, by its scan_in port
proc spare_chain_of { flop } {
  for { set depth 0 } { $depth < 2000 } { incr depth } {
    set net [[$flop findITerm SI] getNet]
    for { set hop 0 } { $hop < 16 } { incr hop } {
      foreach bterm [$net getBTerms] {
        if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
          return $chain
        }
      }
      set inst [[spare_driver $net] getInst]
      if { [string match SDF* [[$inst getMaster] getName]] } {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    set flop $inst
  }
  utl::error FLW 983 "spares: no scan_in port found behind [$flop getName]"
}

proc spare_median { values } {
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

# largest distance from a logic cell to its nearest cluster centre
proc spare_reach { block centres } {
  set worst 0
  set worst_cell ""
  foreach inst [spare_logic_cells $block] {
    if { [string match spare_* [$inst getName]] } {
      continue
    }
    lassign [spare_centre $inst] x y
    set nearest ""
    foreach centre $centres {
      set distance [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  return [list $worst $worst_cell]
}
