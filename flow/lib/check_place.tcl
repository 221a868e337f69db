source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_4_place_resized.odb 2_floorplan.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set failures 0
set report [open $::env(REPORTS_DIR)/check_place.rpt w]

proc note { stream text } {
  puts $text
  puts $stream $text
}

proc fail { stream text } {
  global failures
  note $stream "FAIL $text"
  incr failures
}

# constraints that match nothing
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::redirectStringEnd]
set unmatched 0
foreach line [split $messages \n] {
  if { [regexp {not found|no valid objects} $line] } {
    fail $report "sdc: $line"
    incr unmatched
  }
}
note $report "sdc: $unmatched unmatched objects in [file tail $::env(SDC_FILE)]"

# unconstrained and unclocked endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set messages [sta::redirect_string_end]
set endpoints 0
foreach line [split $messages \n] {
  if { [regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> count] } {
    set endpoints $count
  }
  if { [regexp {There (?:is|are) (\d+) unclocked register} $line -> count] } {
    fail $report "timing: $count unclocked register pins"
  }
}
if { $endpoints > 0 } {
  fail $report "timing: $endpoints unconstrained endpoints"
  foreach line [lrange [split $messages \n] 0 40] {
    note $report "  $line"
  }
} else {
  note $report "timing: no unconstrained endpoints"
}

# macro placement
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    fail $report "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    fail $report "macro $name is placed [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail $report "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    fail $report "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set second [$other getBBox]
    if { [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
         && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax] } {
      fail $report "macro $name overlaps [$other getName]"
    }
  }

  # signal pins on their layer's tracks
  set off_track 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer pin
      set tracks [$block findTrackGrid $layer]
      if { $tracks == "NULL" } {
        continue
      }
      if { [$layer getDirection] == "HORIZONTAL" } {
        lassign [$tracks getGridPatternY 0] origin count step
        set center [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
      } else {
        lassign [$tracks getGridPatternX 0] origin count step
        set center [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      }
      if { ($center - $origin) % $step != 0 } {
        incr off_track
      }
    }
  }
  if { $off_track > 0 } {
    fail $report "macro $name has $off_track signal pins off their tracks"
  }
}
note $report "macros: [llength $macros] checked"

# supply connections
set supply_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend supply_nets $net
    if { [llength [$net getBTerms]] == 0 } {
      fail $report "supply [$net getName] has no block pin"
    }
  }
}
if { [llength $supply_nets] == 0 } {
  fail $report "supply: no power or ground net"
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr floating
      if { $floating <= 20 } {
        fail $report "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $floating > 20 } {
  fail $report "supply: [expr { $floating - 20 }] more unconnected supply pins"
}

# grid reach, for the macros only because standard cells are not yet legal
foreach net $supply_nets {
  if { [llength [$net getSWires]] == 0 } {
    fail $report "supply: [$net getName] has no grid"
    continue
  }
  utl::redirectStringBegin
  set status [catch { check_power_grid -net [$net getName] } message]
  set messages [utl::redirectStringEnd]
  foreach line [split $messages \n] {
    if { [regexp {Unconnected instance (\S+)/} $line -> name] } {
      set inst [$block findInst $name]
      if { $inst != "NULL" && [[$inst getMaster] getType] == "BLOCK" } {
        fail $report "supply: $line"
      }
    }
    if { [regexp {Unconnected node|no .*pins|PSM-00(?:25|26|75)} $line] } {
      fail $report "supply: $line"
    }
  }
}
note $report "supply: [llength $supply_nets] nets checked, $floating unconnected pins"

# timing at the slow corner. paths from the scan ports get a group of their
# own, since their real period is the 5 ns of shift.
group_path -name scan -from [get_ports -quiet {scan_en test_mode scan_in*}]
set slow [sta::find_scene slow]
set wns [sta::worst_slack_scene $slow max]
set tns [sta::total_negative_slack_scene_cmd $slow max]
note $report [format "timing: slow corner, all paths: worst slack %.1f ps, total negative slack %.1f ps" \
  [expr { $wns * 1e12 }] [expr { $tns * 1e12 }]]

foreach group [concat [lmap clock [all_clocks] { get_name $clock }] scan] {
  set ends [find_timing_paths -path_delay max -scenes slow -path_group $group \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path_end $ends {
    set total [expr { $total + [$path_end slack] }]
  }
  set worst [find_timing_paths -path_delay max -scenes slow -path_group $group -group_path_count 1]
  if { [llength $worst] == 0 } {
    continue
  }
  note $report [format "timing: group %-5s worst slack %7.1f ps, total negative slack %10.1f ps, %d failing endpoints" \
    $group [expr { [[lindex $worst 0] slack] * 1e12 }] [expr { $total * 1e12 }] [llength $ends]]
}

# worst functional paths, with their logic depth
foreach clock [all_clocks] {
  foreach path_end [find_timing_paths -path_delay max -scenes slow -path_group [get_name $clock] \
      -group_path_count 15 -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set pins [$path pins]
    set start [[$path start_path] pin]
    set data_pins [lrange $pins 0 [lsearch -exact $pins $start]]
    set cells {}
    foreach pin [lrange $data_pins 1 end-1] {
      set inst [get_full_name [sta::Pin_instance $pin]]
      if { [lsearch -exact $cells $inst] < 0 } {
        lappend cells $inst
      }
    }
    note $report [format "path %8.1f ps  depth %2d  %s -> %s" \
      [expr { [$path_end slack] * 1e12 }] [llength $cells] \
      [get_full_name $start] [get_full_name [lindex $pins 0]]]
  }
}

# size
set cell_area 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    continue
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] }]
  incr cell_count
}
set macro_area 0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr { $macro_area + [$master getWidth] * [$master getHeight] }]
}
set core_area [expr { double([$core dx]) * [$core dy] }]
note $report [format "size: %d cells with taps, %.0f um2 of cells, %.0f um2 of macros, %.1f%% of the core" \
  $cell_count [expr { $cell_area / 1e6 }] [expr { $macro_area / 1e6 }] \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

close $report
if { $failures > 0 } {
  utl::error FLW 940 "$failures placement checks failed, see $::env(REPORTS_DIR)/check_place.rpt"
}
