# metal-only trial on a copy of a routed database with spare clusters: two
# spare inverters of the cluster nearest to a chosen net's driver are put in
# series into that net. SPARE_TRIAL_PHASE picks the session (select, edit or
# after). timing is read only in the select and after sessions, because
# parasitics extracted in a routing session left the detailed router with
# violations over the whole die in the 1.2 stage.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(AOU_FLOW)/lib/spare_eco.tcl
set phase $::env(SPARE_TRIAL_PHASE)
set net_report $::env(REPORTS_DIR)/spare_trial_net.rpt
set edit_report $::env(REPORTS_DIR)/spare_trial_edit.rpt
set timing_report $::env(REPORTS_DIR)/spare_trial_timing.rpt

proc trial_parasitics { stage } {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/spare_trial_$stage.spef
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  puts "trial: parasitics of $stage extracted to $spef and read for scenes [sta::scenes]"
}

# worst slack through a pin, or of the whole level with no pin, at one
# scene, or an empty string where no constrained path passes. the path ends
# must be read before any other timing query, which frees them.
proc trial_path_slack { pin scene side } {
  if { $pin eq "" } {
    set paths [find_timing_paths -scenes $scene -path_delay $side]
  } else {
    set paths [find_timing_paths -through [get_pins $pin] -scenes $scene -path_delay $side]
  }
  if { [llength $paths] == 0 } {
    return ""
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

proc trial_slack { pin scene side } {
  set slack [trial_path_slack $pin $scene $side]
  if { $slack eq "" } {
    utl::error FLW 1380 "trial: no constrained path through $pin at $scene ($side)"
  }
  return $slack
}

proc trial_read { file_name } {
  if { ![file isfile $file_name] } {
    utl::error FLW 1381 "trial: $file_name is missing"
  }
  set stream [open $file_name]
  set lines {}
  foreach line [split [string trim [read $stream]] \n] {
    lappend lines [regexp -all -inline {\S+} $line]
  }
  close $stream
  return $lines
}

proc trial_echo { file_name } {
  set stream [open $file_name]
  foreach line [split [string trim [read $stream]] \n] {
    puts "trial: $line"
  }
  close $stream
}

proc trial_master_is { inst patterns } {
  set master [[$inst getMaster] getName]
  foreach pattern $patterns {
    if { [string match $pattern $master] } {
      return 1
    }
  }
  return 0
}

proc trial_distance { inst x y } {
  lassign [spare_centre $inst] inst_x inst_y
  return [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
}

if { $phase eq "select" } {
  load_design 6_start.odb 6_start.sdc
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set setup_margin $::env(SPARE_TRIAL_SETUP_MARGIN)
  set hold_margin $::env(SPARE_TRIAL_HOLD_MARGIN)
  set reach [expr { $::env(SPARE_TRIAL_DISTANCE) * $units }]
  trial_parasitics 6_start

  # unused inverters of clusters that still have two
  set free [dict create]
  foreach inst [$block getInsts] {
    lassign [spare_kind $inst] cluster kind
    if { $kind eq "inv" && [spare_is_free $inst] } {
      dict lappend free $cluster $inst
    }
  }
  set inverters {}
  dict for {cluster cells} $free {
    if { [llength $cells] >= 2 } {
      lappend inverters {*}$cells
    }
  }
  if { [llength $inverters] == 0 } {
    utl::error FLW 1382 "trial: no cluster has two unused inverters"
  }
  puts "trial: [llength $inverters] unused inverters in clusters with two or more"

  # candidate nets
  # one logic gate drives the net, so that clock, reset, scan-enable and tie
  # trees, which are buffers, inverters, flops, clock gates and tie cells,
  # are never taken, and two to four gate or flop data inputs take it
  set not_logic {INV* BUF* HB* TIE* DFF* SDF* DHL* DLL* ICG* FILLER* DECAP* TAPCELL*}
  set scan_pins {CLK SE SI}
  set candidates {}
  set counts [dict create nets 0 shape 0 near 0 slack 0]
  foreach net [$block getNets] {
    dict incr counts nets
    if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 || [string match spare_* [$net getName]] } {
      continue
    }
    set driver ""
    set loads {}
    set usable 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { [[$inst getMaster] isBlock] || [spare_kind $inst] ne {} || [spare_supply $term] } {
        set usable 0
        break
      }
      if { [$term isOutputSignal] } {
        if { $driver ne "" || [trial_master_is $inst $not_logic] } {
          set usable 0
          break
        }
        set driver $term
      } elseif { [$term isInputSignal] } {
        if { [[$term getMTerm] getName] in $scan_pins || [trial_master_is $inst {ICG* TIE*}] } {
          set usable 0
          break
        }
        lappend loads $term
      } else {
        set usable 0
        break
      }
    }
    if { !$usable || $driver eq "" || [llength $loads] < 2 || [llength $loads] > 4 } {
      continue
    }
    dict incr counts shape

    lassign [spare_centre [$driver getInst]] x y
    set nearest ""
    set distance 0
    foreach inverter $inverters {
      set d [trial_distance $inverter $x $y]
      if { $nearest eq "" || $d < $distance } {
        set nearest $inverter
        set distance $d
      }
    }
    lassign [spare_centre $nearest] spare_x spare_y
    set farthest 0
    foreach term $loads {
      set farthest [expr { max($farthest, [trial_distance [$term getInst] $spare_x $spare_y]) }]
    }
    if { $distance > $reach || $farthest > 2 * $reach } {
      continue
    }
    dict incr counts near

    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if { [get_property $pin is_clock] } {
      continue
    }
    # the paths are read at each scene, because the pin's slack property
    # passed a net at the top whose worst fast hold path had 98.3 ps
    set name [get_full_name $pin]
    set slack_ok 1
    foreach scene [sta::scenes] {
      set setup [trial_path_slack $name $scene max]
      set hold [trial_path_slack $name $scene min]
      if { $setup eq "" || $hold eq "" || $setup < $setup_margin || $hold < $hold_margin } {
        set slack_ok 0
        break
      }
    }
    if { !$slack_ok } {
      continue
    }
    dict incr counts slack
    lappend candidates [list [expr { $distance + $farthest }] [$net getName]]
  }
  puts "trial: [dict get $counts nets] nets, [dict get $counts shape] with one logic driver and two to four loads,\
    [dict get $counts near] of them near two unused inverters, [dict get $counts slack] with $setup_margin ps of setup and $hold_margin ps of hold at every scene"
  if { [llength $candidates] == 0 } {
    utl::error FLW 1383 "trial: no net meets the rules"
  }

  # the net nearest to its inverters, then by name
  set chosen [lindex [lsort -real -index 0 [lsort -index 1 $candidates]] 0]
  set net [$block findNet [lindex $chosen 1]]
  set out [open $net_report w]
  puts $out "# net for the metal-only trial on 6_start, from [llength $candidates] candidates"
  puts $out "net [$net getName]"
  set terms {}
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      set terms [linsert $terms 0 $term]
    } else {
      lappend terms $term
    }
  }
  set pins {}
  foreach term $terms {
    set inst [$term getInst]
    set role [expr { [$term isOutputSignal] ? "driver" : "load" }]
    lappend pins [$inst getName]/[[$term getMTerm] getName]
    lassign [$inst getLocation] x y
    puts $out "$role [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] at [spare_um $x] [spare_um $y] um"
  }
  puts $out "# wire from the driver to the nearest inverter and from there to the farthest load: [spare_um [lindex $chosen 0]] um"
  foreach scene [sta::scenes] {
    puts $out "worst $scene setup [trial_slack {} $scene max] hold [trial_slack {} $scene min]"
  }
  foreach pin $pins {
    foreach scene [sta::scenes] {
      puts $out "slack $pin $scene setup [trial_slack $pin $scene max] hold [trial_slack $pin $scene min]"
    }
  }
  close $out
  trial_echo $net_report
}

if { $phase eq "edit" } {
  load_design 6_start.odb 6_start.sdc
  set block [ord::get_db_block]
  set net NULL
  set driver NULL
  set driver_pin ""
  set loads {}
  foreach line [trial_read $net_report] {
    switch [lindex $line 0] {
      net {
        set net [$block findNet [lindex $line 1]]
      }
      driver {
        set driver [spare_inst [lindex $line 1]]
        set driver_pin [lindex $line 2]
      }
      load {
        lappend loads [list [spare_inst [lindex $line 1]] [lindex $line 2]]
      }
    }
  }
  if { $net eq "NULL" || $driver eq "NULL" || [llength [$net getITerms]] != [llength $loads] + 1 || [[spare_term $driver $driver_pin] getNet] ne $net } {
    utl::error FLW 1384 "trial: the net of $net_report is not as reported in 6_start"
  }
  puts "trial: net [$net getName], driven by [$driver getName]/$driver_pin, [llength $loads] loads"

  spare_begin

  # two inverters of one cluster
  set first [spare_nearest inv [$driver getName]]
  set second [spare_nearest inv [$first getName] [list [$first getName]]]
  if { [lindex [spare_kind $first] 0] ne [lindex [spare_kind $second] 0] } {
    utl::error FLW 1385 "trial: [$first getName] and [$second getName] are in different clusters"
  }
  spare_release $first A
  spare_release $second A

  # driver, first inverter, second inverter, the old loads
  set middle [spare_new_net [$first getName]_y]
  set end [spare_new_net [$second getName]_y]
  foreach load $loads {
    spare_move {*}$load $end
  }
  spare_connect_input $first A $net
  spare_connect_output $first Y $middle
  spare_connect_input $second A $middle
  spare_connect_output $second Y $end

  spare_finish

  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  set out [open $edit_report w]
  puts $out "inverter [$first getName] [[$first getMaster] getName]"
  puts $out "inverter [$second getName] [[$second getMaster] getName]"
  puts $out "nets [join [lmap touched $::spare_touched { $touched getName }]]"
  close $out
  puts "trial: [$net getName] now runs through [$first getName] and [$second getName]; 6_1_fill written"
}

if { $phase eq "after" } {
  load_design 6_1_fill.odb 6_1_fill.sdc
  trial_parasitics 6_1_fill
  set before [dict create]
  set pins {}
  foreach line [trial_read $net_report] {
    switch [lindex $line 0] {
      slack {
        lassign $line - pin scene - setup - hold
        dict set before $pin $scene [list $setup $hold]
        if { $pin ni $pins } {
          lappend pins $pin
        }
      }
      worst {
        lassign $line - scene - setup - hold
        dict set before level $scene [list $setup $hold]
      }
    }
  }
  set inverters {}
  foreach line [trial_read $edit_report] {
    if { [lindex $line 0] eq "inverter" } {
      lappend inverters [lindex $line 1]
    }
  }
  if { [llength $pins] == 0 || [llength $inverters] != 2 } {
    utl::error FLW 1386 "trial: $net_report or $edit_report is incomplete"
  }
  set rows [lrange $pins 0 0]
  foreach inverter $inverters {
    lappend rows $inverter/A $inverter/Y
  }
  lappend rows {*}[lrange $pins 1 end] level

  set out [open $timing_report w]
  puts $out "# worst slack through each pin of the touched path before (6_start) and after (6_1_fill) the trial, in ps"
  puts $out [format "%-48s %-6s %10s %10s %10s %10s" pin scene "setup was" "setup is" "hold was" "hold is"]
  foreach pin $rows {
    foreach scene [sta::scenes] {
      if { $pin eq "level" } {
        set now [list [trial_slack {} $scene max] [trial_slack {} $scene min]]
      } else {
        set now [list [trial_slack $pin $scene max] [trial_slack $pin $scene min]]
      }
      set was {- -}
      if { [dict exists $before $pin $scene] } {
        set was [dict get $before $pin $scene]
      }
      puts $out [format "%-48s %-6s %10s %10s %10s %10s" $pin $scene [lindex $was 0] [lindex $now 0] [lindex $was 1] [lindex $now 1]]
    }
  }
  close $out
  trial_echo $timing_report
}

if { $phase ni {select edit after} } {
  utl::error FLW 1387 "trial: unknown phase $phase"
}
