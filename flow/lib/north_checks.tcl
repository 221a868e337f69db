# layout rules at the die's edges, for the north-edge eco stage and for
# scripts/north_checks.tcl

# shapes of a database against its die
# every shape that the database holds is compared with the die: each cell's
# own layout as its master's pins and obstructions give it, supply wires and
# vias, signal wires, port pin shapes, obstructions and fill. a shape on the
# edge is inside. the result is a dict from "layer edge" to the worst
# overhang in database units, and an empty dict means that nothing lies
# outside.

# bounding box of a master's own shapes, in its own coordinates
proc outline_master_box { master } {
  global outline_master_boxes
  set name [$master getName]
  if { [info exists outline_master_boxes($name)] } {
    return $outline_master_boxes($name)
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes $box
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend boxes $box
  }
  # one box a layer, the union of that layer's shapes
  set union [dict create]
  foreach box $boxes {
    set layer [$box getTechLayer]
    set layer_name [expr { $layer eq "NULL" ? "via" : [$layer getName] }]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [dict exists $union $layer_name] } {
      lassign [dict get $union $layer_name] x1 y1 x2 y2
      set shape [list [expr min($x1, [$box xMin])] [expr min($y1, [$box yMin])] \
        [expr max($x2, [$box xMax])] [expr max($y2, [$box yMax])]]
    }
    dict set union $layer_name $shape
  }
  set layers {}
  dict for {layer_name shape} $union {
    lappend layers [list $layer_name {*}$shape]
  }
  set outline_master_boxes($name) $layers
  return $layers
}

# worst overhang of a box past each edge of the die
proc outline_note { layer x1 y1 x2 y2 } {
  upvar 1 found found die die
  foreach edge {west south east north} outside [list \
      [expr [$die xMin] - $x1] [expr [$die yMin] - $y1] \
      [expr $x2 - [$die xMax]] [expr $y2 - [$die yMax]]] {
    if { $outside > 0 } {
      set key "$layer $edge"
      if { ![dict exists $found $key] || [dict get $found $key] < $outside } {
        dict set found $key $outside
      }
    }
  }
}

proc outline_shapes { block } {
  set die [$block getDieArea]
  set found [dict create]
  # cells: each shape of the master, placed by the instance's transform
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    # the master's shapes, mirrored as the orientation says, from the
    # lower left corner of the placed cell
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if { $orient ni {R0 MX MY R180} } {
      utl::error FLW 971 "outline: [$inst getName] has orientation $orient"
    }
    foreach shape [outline_master_box [$inst getMaster]] {
      lassign $shape layer x1 y1 x2 y2
      if { $orient in {MY R180} } {
        lassign [list [expr $width - $x2] [expr $width - $x1]] x1 x2
      }
      if { $orient in {MX R180} } {
        lassign [list [expr $height - $y2] [expr $height - $y1]] y1 y2
      }
      outline_note "cell/$layer" [expr [$box xMin] + $x1] [expr [$box yMin] + $y1] \
        [expr [$box xMin] + $x2] [expr [$box yMin] + $y2]
    }
    outline_note "cell/outline" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  # supply wires and vias
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          # each layer of the via, from its definition at its origin
          set via [$box getTechVia]
          if { $via eq "NULL" } {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach via_box [$via getBoxes] {
            outline_note "supply/[[$via_box getTechLayer] getName]" \
              [expr $x + [$via_box xMin]] [expr $y + [$via_box yMin]] [expr $x + [$via_box xMax]] [expr $y + [$via_box yMax]]
          }
        } else {
          outline_note "supply/[[$box getTechLayer] getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  # signal wires: the block's bounding box, which odb takes over cells,
  # ports, obstructions, supply shapes and every net's wires
  set box [$block getBBox]
  outline_note "block/wires" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  # port pins
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        outline_note "pin/[[$box getTechLayer] getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  # obstructions, fill and rows
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    outline_note "obstruction/[[$box getTechLayer] getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    outline_note "fill/[[$fill getTechLayer] getName]" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    outline_note "row" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $found
}

# print what lies outside and stop with an error if anything does
proc outline_shapes_check { block context } {
  set found [outline_shapes $block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  puts "outline: die [expr [$die xMin] / double($units)] [expr [$die yMin] / double($units)]\
    to [expr [$die xMax] / double($units)] [expr [$die yMax] / double($units)] um"
  if { [dict size $found] == 0 } {
    puts "outline: $context: every shape of the database lies inside the die"
    return
  }
  foreach key [lsort [dict keys $found]] {
    puts [format "outline: %-28s %.4f um past the %s edge" [lindex $key 0] \
      [expr [dict get $found $key] / double($units)] [lindex $key 1]]
  }
  utl::error FLW 970 "outline: $context: [dict size $found] layers and edges have shapes outside the die"
}

# the tap rule: in every row, each site lies within the distance of a tap of
# its own row. the platform's tapcell step places a tap at both ends of every
# row and at twice the distance along it, staggered from row to row, so the
# farthest site of a row is half that pitch from a tap.
proc tap_rule_check { block distance_um } {
  set units [$block getDbUnitsPerMicron]
  set limit [expr round($distance_um * $units)]
  set rows_checked 0
  set worst 0
  set taps [dict create]
  foreach inst [$block getInsts] {
    if { [string match TAPCELL* [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set failed 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set centres {}
    if { [dict exists $taps [$row_box yMin]] } {
      foreach tap [dict get $taps [$row_box yMin]] {
        lassign $tap x1 x2
        if { $x1 >= [$row_box xMin] && $x2 <= [$row_box xMax] } {
          lappend centres [expr ($x1 + $x2) / 2]
        }
      }
    }
    set centres [lsort -integer $centres]
    if { [llength $centres] == 0 } {
      puts "taps: row [$row getName] has no tap"
      incr failed
      continue
    }
    set reach [expr max([lindex $centres 0] - [$row_box xMin], [$row_box xMax] - [lindex $centres end])]
    for { set i 1 } { $i < [llength $centres] } { incr i } {
      set reach [expr max($reach, ([lindex $centres $i] - [lindex $centres [expr $i - 1]]) / 2)]
    }
    if { $reach > $limit } {
      puts "taps: row [$row getName] at y [expr [$row_box yMin] / double($units)] um has a site\
        [expr $reach / double($units)] um from its nearest tap"
      incr failed
    }
    set worst [expr max($worst, $reach)]
    incr rows_checked
  }
  if { $rows_checked == 0 && $failed == 0 } {
    utl::error FLW 972 "taps: the database has no rows"
  }
  if { $failed > 0 } {
    utl::error FLW 973 "taps: $failed of [llength [$block getRows]] rows break the tap rule of $distance_um um"
  }
  puts "taps: the rule of $distance_um um holds in $rows_checked rows, the farthest site\
    [expr $worst / double($units)] um from a tap of its row"
}
