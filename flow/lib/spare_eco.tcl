# metal-only changes with the spare cells of a routed database. a fix script
# calls spare_begin, edits with the procs below and ends with spare_finish.
source $::env(AOU_FLOW)/lib/spares.tcl
set ::spare_cell_pattern {^spare_c([0-9][0-9])_([a-z0-9]+)_([0-9]+)$}

proc spare_supply { term } {
  return [expr { [[$term getMTerm] getSigType] in {POWER GROUND} }]
}

proc spare_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 1360 "spare: no cell $name"
  }
  return $inst
}

proc spare_term { inst pin } {
  set term [$inst findITerm $pin]
  if { $term eq "NULL" } {
    utl::error FLW 1361 "spare: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $term
}

proc spare_net_name { net } {
  if { $net eq "NULL" } {
    return "(none)"
  }
  return [$net getName]
}

# cluster and kind from the name, or an empty list for a cell that is no
# spare
proc spare_kind { inst } {
  if { [regexp $::spare_cell_pattern [$inst getName] -> cluster kind] } {
    return [list $cluster $kind]
  }
  return {}
}

# a tie net is known by its driver, a spare tie cell, whatever its name
proc spare_is_tie_net { net } {
  if { $net eq "NULL" } {
    return 0
  }
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [string match tie* [lindex [spare_kind [$term getInst]] 1]]
    }
  }
  return 0
}

# a spare gate is unused while its outputs are open and every input is on a
# tie net of the clusters. the spare flop is always on its chain, so it is
# unused while its D is tied.
proc spare_is_free { inst } {
  if { [lindex [spare_kind $inst] 1] eq "flop" } {
    set term [$inst findITerm D]
    return [expr { $term ne "NULL" && [spare_is_tie_net [$term getNet]] }]
  }
  foreach term [$inst getITerms] {
    if { [spare_supply $term] } {
      continue
    }
    set net [$term getNet]
    if { [$term isOutputSignal] && $net ne "NULL" } {
      return 0
    }
    if { [$term isInputSignal] && ![spare_is_tie_net $net] } {
      return 0
    }
  }
  return 1
}

# nearest unused spare of a kind (inv, buf, nand2, nor2, xor2, ao22 or oa22,
# aoi22 or oai22, flop) to a point {x y} in um or to a cell given by name,
# by Manhattan distance between cell centres. cells named in skip are passed
# over.
proc spare_nearest { kind where { skip {} } } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  if { [llength $where] == 2 && [string is double -strict [lindex $where 0]] && [string is double -strict [lindex $where 1]] } {
    lassign $where x y
    set x [expr { round($x * $units) }]
    set y [expr { round($y * $units) }]
  } else {
    lassign [spare_centre [spare_inst $where]] x y
  }
  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [lindex [spare_kind $inst] 1] ne $kind || $name in $skip || ![spare_is_free $inst] } {
      continue
    }
    lassign [spare_centre $inst] spare_x spare_y
    set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
    if { $best eq "NULL" || $distance < $best_distance || ($distance == $best_distance && $name < [$best getName]) } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 1362 "spare: no unused $kind spare left"
  }
  puts "spare: nearest unused $kind to $where is [$best getName] ([[$best getMaster] getName]),\
    [spare_um $best_distance] um away"
  return $best
}

# start of an edit: every cell as it stands, and the incremental global
# router watching the nets that the edit changes
proc spare_begin { } {
  set ::spare_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::spare_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::spare_touched {}
  set ::spare_released {}
  set ::spare_marked [spare_marked]
  puts "spare: [dict size $::spare_cells] cells recorded, fill included;\
    [llength $::spare_marked] spare cells and tie nets are dont_touch"
  global_route -start_incremental
}

proc spare_touch { net } {
  if { $net ne "NULL" && [lsearch -exact $::spare_touched $net] < 0 } {
    lappend ::spare_touched $net
  }
}

# the spares and their tie nets are dont_touch, and odb refuses pin edits on
# them (ODB-0370, ODB-0373). the mark is lifted on each object that an edit
# needs, and spare_finish sets it again.
proc spare_release_object { object what } {
  if { [$object isDoNotTouch] } {
    $object setDoNotTouch 0
    lappend ::spare_released $object
    puts "spare: dont_touch lifted on $what [$object getName]"
  }
}

# the cell and the tie nets that the named inputs leave (every input if
# none is named)
proc spare_release { inst { pins {} } } {
  if { [spare_kind $inst] eq {} } {
    utl::error FLW 1363 "spare: [$inst getName] is not a spare cell"
  }
  spare_release_object $inst cell
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { ![$term isInputSignal] || [spare_supply $term] || $net eq "NULL" } {
      continue
    }
    if { [llength $pins] == 0 || [[$term getMTerm] getName] in $pins } {
      spare_release_object $net net
    }
  }
}

proc spare_release_net { net } {
  spare_release_object $net net
}

# one pin onto a net. both the net it leaves and the net it joins are
# routed again.
proc spare_move { inst pin net } {
  set term [spare_term $inst $pin]
  set old [$term getNet]
  foreach object [list $inst $net $old] what {cell net net} {
    if { $object ne "NULL" && [$object isDoNotTouch] } {
      utl::error FLW 1364 "spare: $what [$object getName] is dont_touch; release it before editing [$inst getName]/$pin"
    }
  }
  if { $old ne "NULL" } {
    odb::dbITerm_disconnect $term
  }
  odb::dbITerm_connect $term $net
  spare_touch $old
  spare_touch $net
  puts "spare: [$inst getName]/$pin moved from [spare_net_name $old] to [$net getName]"
}

# a spare's input leaves its tie net for a signal net
proc spare_connect_input { inst pin net } {
  set term [spare_term $inst $pin]
  if { ![$term isInputSignal] || ![spare_is_tie_net [$term getNet]] } {
    utl::error FLW 1365 "spare: [$inst getName]/$pin is not an input on a tie net (it is on [spare_net_name [$term getNet]])"
  }
  spare_move $inst $pin $net
}

# a spare's open output drives a net
proc spare_connect_output { inst pin net } {
  set term [spare_term $inst $pin]
  if { ![$term isOutputSignal] || [$term getNet] ne "NULL" } {
    utl::error FLW 1366 "spare: [$inst getName]/$pin is not an open output (it is on [spare_net_name [$term getNet]])"
  }
  spare_move $inst $pin $net
}

proc spare_new_net { name } {
  set block [ord::get_db_block]
  if { [$block findNet $name] ne "NULL" } {
    utl::error FLW 1367 "spare: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  spare_touch $net
  puts "spare: net $name created"
  return $net
}

# every cell as spare_begin found it, with the same master, place and
# orientation, and no cell more
proc spare_check_cells { } {
  set block [ord::get_db_block]
  set changes {}
  set seen 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if { ![dict exists $::spare_cells $name] } {
      lappend changes "$name ([lindex $now 0]) added"
      continue
    }
    incr seen
    set was [dict get $::spare_cells $name]
    if { $was ne $now } {
      lappend changes "$name was $was, is $now"
    }
  }
  if { $seen != [dict size $::spare_cells] } {
    foreach name [dict keys $::spare_cells] {
      if { [$block findInst $name] eq "NULL" } {
        lappend changes "$name ([lindex [dict get $::spare_cells $name] 0]) removed"
      }
    }
  }
  foreach change $changes {
    puts "spare: cell changed: $change"
  }
  if { [llength $changes] > 0 } {
    utl::error FLW 1368 "spare: [llength $changes] cells added, removed, moved, resized or turned"
  }
  puts "spare: all $seen cells unchanged in master, place and orientation, fill included"
}

# route the touched nets alone, mark the released objects again and check
# the cells. the router keeps every other wire.
proc spare_finish { } {
  global_route -end_incremental
  set routed {}
  foreach net $::spare_touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend routed [$net getName]
  }
  puts "spare: [llength $routed] nets routed again: [join $routed {, }]"
  set nets_file [open $::env(REPORTS_DIR)/spare_nets.rpt w]
  puts $nets_file [join $routed \n]
  close $nets_file
  set drc_file $::env(REPORTS_DIR)/spare_drc.rpt
  file delete $drc_file
  detailed_route -output_drc $drc_file \
    -output_maze $::env(RESULTS_DIR)/spare_maze.log \
    -droute_end_iter 64 -verbose 1
  if { ![design_is_routed] } {
    utl::error FLW 1369 "spare: design has unrouted nets"
  }
  if { ![file isfile $drc_file] } {
    utl::error FLW 1374 "spare: the router wrote no violation report $drc_file"
  }
  set stream [open $drc_file]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  if { $violations > 0 || [file size $drc_file] > 0 } {
    utl::error FLW 1375 "spare: $violations routing violations left, see $drc_file"
  }
  set antennas 0
  foreach net $::spare_touched {
    incr antennas [check_antennas -net [$net getName]]
  }
  if { $antennas > 0 } {
    utl::error FLW 1376 "spare: $antennas antenna violations on the touched nets"
  }
  puts "spare: no routing violation, no antenna violation on the touched nets"
  foreach net $::spare_touched {
    if { [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      utl::error FLW 1370 "spare: net [$net getName] has no wire after routing"
    }
  }

  foreach object $::spare_released {
    $object setDoNotTouch 1
    puts "spare: dont_touch set again on [$object getName]"
  }
  spare_check_marks

  spare_check_cells
}

# spare cells and tie nets that are dont_touch
proc spare_marked { } {
  set block [ord::get_db_block]
  set marked {}
  foreach inst [$block getInsts] {
    if { [spare_kind $inst] ne {} && [$inst isDoNotTouch] } {
      lappend marked $inst
    }
  }
  foreach net [$block getNets] {
    if { [spare_is_tie_net $net] && [$net isDoNotTouch] } {
      lappend marked $net
    }
  }
  return $marked
}

# every mark that spare_begin found must stand again
proc spare_check_marks { } {
  set now [spare_marked]
  foreach object $::spare_marked {
    if { [lsearch -exact $now $object] < 0 } {
      utl::error FLW 1371 "spare: [$object getName] is no longer dont_touch"
    }
  }
  if { [llength $::spare_marked] == 0 } {
    utl::error FLW 1373 "spare: the database holds no spare cell or tie net marked dont_touch"
  }
  puts "spare: [llength $now] spare cells and tie nets are dont_touch, as before the edit"
}
