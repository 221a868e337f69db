proc scan_is_flop { master_name } {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]
}

proc scan_is_buffer { master_name } {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} $master_name]
}

proc scan_input_iterms { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# DFFHQN to the SDFH of the same drive and threshold. odb refuses swapMaster
# between masters with different pins, so each flop is rebuilt under its name.
proc scan_swap_flops { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [string match SDFH* $master_name] } {
      continue
    }
    if { ![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
      if { [scan_is_flop $master_name] } {
        utl::error FLW 901 "scan: [$inst getName] is a $master_name, which has no scan twin"
      }
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $twin == "NULL" } {
      utl::error FLW 902 "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" } {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach { pin net } $connections {
      [$flop findITerm $pin] connect $net
    }
    incr swapped
  }
  utl::info FLW 903 "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# clock port behind a flop, through buffers and clock gates
proc scan_clock_port { flop } {
  set iterm [$flop findITerm CLK]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set iterm [$inst findITerm CLK]
    } elseif { [scan_is_buffer $master_name] } {
      set iterm [lindex [scan_input_iterms $inst] 0]
    } else {
      utl::error FLW 904 "scan: clock of [$flop getName] passes through $master_name [$inst getName]"
    }
  }
  return ""
}

# a flop that samples a port or another clock domain directly may be a
# synchronizer's first stage
proc scan_samples_outside { flop domain domains } {
  if { [string match *stage_1* [$flop getName]] } {
    return 1
  }
  set net [[$flop findITerm D] getNet]
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [scan_is_flop $master_name] } {
      return [expr { [dict get $domains $inst] != $domain }]
    }
    if { ![scan_is_buffer $master_name] } {
      return 0
    }
    set net [[lindex [scan_input_iterms $inst] 0] getNet]
  }
  return 0
}

proc scan_location { flop } {
  set box [$flop getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# one band as a U that starts and ends at the port edge, out along one half
# of the band and back along the other
proc scan_order_band { band side } {
  if { $side == "east" || $side == "west" } {
    set along 0
    set across 1
  } else {
    set along 1
    set across 0
  }
  set sorted [lsort -real -index [list 1 $across] $band]
  set half [expr { [llength $sorted] / 2 }]
  set first [lrange $sorted $half end]
  set second [lrange $sorted 0 [expr { $half - 1 }]]
  if { $side == "east" || $side == "north" } {
    set out -decreasing
    set back -increasing
  } else {
    set out -increasing
    set back -decreasing
  }
  set first [lsort -real $out -index [list 1 $along] $first]
  set second [lsort -real $back -index [list 1 $along] $second]
  return [concat $first $second]
}

# split the flops into bands parallel to the port edge's normal
proc scan_bands { flops count side } {
  set entries {}
  foreach flop $flops {
    lappend entries [list $flop [scan_location $flop]]
  }
  if { $side == "east" || $side == "west" } {
    set entries [lsort -real -decreasing -index {1 1} $entries]
  } else {
    set entries [lsort -real -increasing -index {1 0} $entries]
  }
  set bands {}
  set total [llength $entries]
  set start 0
  for { set chain 0 } { $chain < $count } { incr chain } {
    set end [expr { ($chain + 1) * $total / $count }]
    lappend bands [lrange $entries $start [expr { $end - 1 }]]
    set start $end
  }
  return $bands
}

proc scan_port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 905 "scan: port $name not found"
  }
  return [$bterm getNet]
}

# remove a dead tie and the pass-through buffers synthesis put after it
proc scan_sweep { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set driver [scan_driver $net]
  odb::dbNet_destroy $net
  if { $driver == "NULL" } {
    return
  }
  set inst [$driver getInst]
  set inputs [lmap iterm [scan_input_iterms $inst] { $iterm getNet }]
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if { $input != "NULL" } {
      scan_sweep $input
    }
  }
}

# the rtl ties scan_out low. a pass-through buffer is kept and moved onto the
# chain's last flop, a bare tie is removed.
proc scan_drive_port { name net } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  set driver [scan_driver $old]
  if { $driver != "NULL" && [scan_is_buffer [[[$driver getInst] getMaster] getName]] } {
    set input [lindex [scan_input_iterms [$driver getInst]] 0]
    set constant [$input getNet]
    $input disconnect
    $input connect $net
    scan_sweep $constant
  } else {
    $bterm disconnect
    $bterm connect $net
    scan_sweep $old
  }
}

proc scan_output_net { flop index } {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_$index"]
    $qn connect $net
  }
  return $net
}

# no chain ends on a synchronizer's first stage or on a flop that drives a
# port, directly or through the buffers and inverters before it
proc scan_drives_port { net depth } {
  if { $net == "NULL" } {
    return 0
  }
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  if { $depth >= 3 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![scan_is_buffer [[$inst getMaster] getName]] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [scan_drives_port [$output getNet] [expr { $depth + 1 }]] } {
        return 1
      }
    }
  }
  return 0
}

proc scan_fix_end { chain outside } {
  for { set last [expr { [llength $chain] - 1 }] } { $last >= 0 } { incr last -1 } {
    set flop [lindex $chain $last]
    if { ![dict get $outside $flop] && ![scan_drives_port [[$flop findITerm QN] getNet] 0] } {
      break
    }
  }
  if { $last < 0 } {
    utl::error FLW 906 "scan: no flop can end chain [lindex $chain 0]"
  }
  set end [expr { [llength $chain] - 1 }]
  set flop [lindex $chain $last]
  set chain [lreplace $chain $last $last [lindex $chain $end]]
  return [lreplace $chain $end $end $flop]
}

# chains by location; chains maps each clock port to its scan bits, as
# {clk {0 1} pclk {2}}
proc scan_stitch { chains side max_length report } {
  set block [ord::get_db_block]
  set domains {}
  set flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![scan_is_flop $master_name] } {
      continue
    }
    if { ![string match SDFH* $master_name] } {
      utl::error FLW 907 "scan: [$inst getName] is not a scan flop ($master_name)"
    }
    set port [scan_clock_port $inst]
    if { ![dict exists $chains $port] } {
      utl::error FLW 908 "scan: [$inst getName] is clocked by '$port', which has no chains"
    }
    dict set domains $inst $port
    dict lappend flops $port $inst
  }

  set outside {}
  dict for { inst port } $domains {
    dict set outside $inst [scan_samples_outside $inst $port $domains]
  }

  set scan_enable [scan_port_net scan_en]
  dict for { inst port } $domains {
    [$inst findITerm SE] connect $scan_enable
  }

  set lines {}
  set failed 0
  set index 0
  dict for { port bits } $chains {
    if { ![dict exists $flops $port] } {
      utl::error FLW 909 "scan: no flops on clock $port"
    }
    set bands [scan_bands [dict get $flops $port] [llength $bits] $side]
    foreach bit $bits band $bands {
      set chain [lmap entry [scan_order_band $band $side] { lindex $entry 0 }]
      set chain [scan_fix_end $chain $outside]
      set net [scan_port_net "scan_in\[$bit\]"]
      foreach flop $chain {
        [$flop findITerm SI] connect $net
        set net [scan_output_net $flop [incr index]]
      }
      scan_drive_port "scan_out\[$bit\]" $net
      set length [llength $chain]
      if { $length > $max_length } {
        set failed 1
      }
      lappend lines [format "%-6s %-6s %6d  %s  %s" $bit $port $length \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
  }

  set stream [open $report w]
  puts $stream [format "%-6s %-6s %6s  %s  %s" chain clock flops first last]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
  if { $failed } {
    utl::error FLW 910 "scan: a chain is longer than $max_length flops, see $report"
  }
}
