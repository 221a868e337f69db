set level $::env(FLOORPLAN_LEVEL)
set root [file normalize [file dirname [info script]]/..]
if { [info exists ::env(FLOORPLAN_CONFIG)] } {
  set config_file $::env(FLOORPLAN_CONFIG)
} else {
  set config_file $root/flow/$level/config.mk
}
read_db $::env(FLOORPLAN_ODB)

# targets
# utilization is 54% after routing, within 3 points. the clock tree, hold
# buffers and timing repair add 3 to 4 points after placement (runs B2 and B3
# of the slice), so a floorplan or placed design may stand up to 6 below.
set utilization_target 54.0
set utilization_low 48.0
set utilization_high 57.0
set max_chain 800
set top_layer [dict get {aou_slice M6 aou M7} $level]
set supply_layer [dict get {aou_slice M6 aou M9} $level]
set macro_masters [dict get {aou_slice fakeregfile_128x64 aou {fakeram_256x128 fakeregfile_128x64}} $level]
set east_ports [dict get {aou_slice * aou {host_* cpl_*}} $level]
set west_ports [dict get {aou_slice {} aou {rx_*}} $level]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc result { ok text } {
  global failures
  if { $ok } {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um { value } {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# flow settings
set settings {}
set stream [open $config_file]
foreach line [split [read $stream] \n] {
  if { [regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $stream
foreach name {MAX_ROUTING_LAYER SCAN_CHAINS} {
  if { ![dict exists $settings $name] } {
    result 0 "$name is not set in [file tail $config_file]"
    dict set settings $name {}
  }
}
set max_layer [dict get $settings MAX_ROUTING_LAYER]
result [expr { $max_layer == $top_layer }] "MAX_ROUTING_LAYER is $max_layer (target $top_layer)"

# pin layers
set high {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    set limit [[$tech findLayer $supply_layer] getRoutingLevel]
  } else {
    set limit [[$tech findLayer $top_layer] getRoutingLevel]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $limit } {
        lappend high [$bterm getName]
      }
    }
  }
}
result [expr { [llength $high] == 0 }] \
  "pins above $top_layer (supply above $supply_layer): [llength $high] [lrange [lsort -unique $high] 0 4]"

# macros
set macros {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" } {
    continue
  }
  if { [$master getName] in $macro_masters } {
    lappend macros $inst
  } else {
    lappend blocks $inst
  }
}
set expected [dict get {aou_slice 4 aou 3} $level]
result [expr { [llength $macros] == $expected }] "memory macros: [llength $macros] (expected $expected)"
if { $level == "aou" } {
  result [expr { [llength $blocks] == 4 }] "slice blocks: [llength $blocks] (expected 4)"
}

foreach inst [concat $macros $blocks] {
  set orient [$inst getOrient]
  result [expr { $orient in {R0 MY} }] "[$inst getName] orientation $orient"
}

# halos and keep-outs
foreach inst $macros {
  set halo [$inst getHalo]
  if { $halo == "NULL" } {
    result 0 "[$inst getName] has no halo"
    continue
  }
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - [$halo xMin] }]
  set y0 [expr { [$box yMin] - [$halo yMin] }]
  set x1 [expr { [$box xMax] + [$halo xMax] }]
  set y1 [expr { [$box yMax] + [$halo yMax] }]
  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax] } {
      incr rows_inside
    }
  }
  result [expr { $rows_inside == 0 }] \
    "[$inst getName] halo [um [$halo xMin]] um, rows inside its keep-out: $rows_inside"
}

# utilization of the core, and at the top of the central column
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" && [$master getName] ni $macro_masters } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
}
if { $level == "aou" } {
  set channel [ord::microns_to_dbu [dict get $settings CHANNEL_WIDTH]]
  set west [$core xMin]
  set east [$core xMax]
  foreach inst $blocks {
    set box [$inst getBBox]
    if { [$box xMax] < ([$core xMin] + [$core xMax]) / 2 } {
      set west [expr { max($west, [$box xMax] + $channel) }]
    } else {
      set east [expr { min($east, [$box xMin] - $channel) }]
    }
  }
  set area [expr { double($east - $west) * [$core dy] }]
  set region "central column ([um $west] to [um $east] um)"
} else {
  set area [expr { double([$core dx]) * [$core dy] }]
  set region core
}
set utilization [expr { 100.0 * $cell_area / $area }]
result [expr { $utilization >= $utilization_low && $utilization <= $utilization_high }] \
  [format "utilization %.1f%% of the %s (%.0f%% to %.0f%% before routing, for %.0f%% after)" $utilization $region \
    $utilization_low $utilization_high $utilization_target]

# pin sides by interface
set die [$block getDieArea]
set south_blocks {}
foreach inst $blocks {
  lappend south_blocks [$inst getBBox]
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set side south
  foreach pattern $east_ports {
    if { [string match $pattern $name] } {
      set side east
    }
  }
  foreach pattern $west_ports {
    if { [string match $pattern $name] } {
      set side west
    }
  }
  set box [$bterm getBBox]
  switch $side {
    east { set ok [expr { [$box xMax] == [$die xMax] }] }
    west { set ok [expr { [$box xMin] == [$die xMin] }] }
    south { set ok [expr { [$box yMin] == [$die yMin] }] }
  }
  # at the top, side pins must sit in the channel between two slices
  if { $ok && $level == "aou" } {
    foreach slice $blocks {
      set slice_box [$slice getBBox]
      if { [$box yMin] < [$slice_box yMax] && [$slice_box yMin] < [$box yMax]
           && [$box xMin] < [$slice_box xMax] + $channel && [$slice_box xMin] - $channel < [$box xMax] } {
        set ok 0
      }
    }
  }
  if { !$ok } {
    lappend wrong "$name (expected $side)"
  }
}
result [expr { [llength $wrong] == 0 }] "pins off their interface's edge: [llength $wrong] [lrange $wrong 0 5]"

# scan chains, once stitched
proc chain_next { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match SDFH* $master_name] && [[$iterm getMTerm] getName] == "SI" } {
      lappend found $inst
    } elseif { $depth < 8 && [regexp {^(BUF|HB[0-9])} $master_name] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found {*}[chain_next [$output getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $found
}

proc chain_port { net depth } {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  if { $depth >= 8 } {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          set port [chain_port [$output getNet] [expr { $depth + 1 }]]
          if { $port != "" } {
            return $port
          }
        }
      }
    }
  }
  return ""
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
    if { [[$inst findITerm SI] getNet] != "NULL" } {
      incr stitched
    }
  }
}
set bits {}
foreach domain [dict get $settings SCAN_CHAINS] {
  lappend bits {*}[split [lindex [split $domain :] 1] ,]
}
if { $stitched == 0 } {
  puts "--    scan chains: not stitched yet ($scan_flops scan flops)"
} else {
  set on_chains 0
  set longest 0
  foreach bit $bits {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set end ""
    while { $length <= $scan_flops } {
      set next [chain_next $net 0]
      if { [llength $next] != 1 } {
        set end [chain_port $net 0]
        break
      }
      incr length
      set last [lindex $next 0]
      set net [[$last findITerm QN] getNet]
      if { $net == "NULL" } {
        break
      }
    }
    set on_chains [expr { $on_chains + $length }]
    set longest [expr { max($longest, $length) }]
    result [expr { $end == "scan_out\[$bit\]" && $length > 0 && $length <= $max_chain }] \
      "chain $bit: $length flops, ends at '$end'"
    if { $length > 0 } {
      result [expr { ![string match *stage_1* [$last getName]] }] \
        "chain $bit: last flop [$last getName] is not a synchronizer's first stage"
    }
  }
  result [expr { $on_chains == $scan_flops }] \
    "scan flops on chains: $on_chains of $scan_flops in [llength $bits] chains, longest $longest (limit $max_chain)"
}

# test enables of clock gates and scan flops
# a gate whose test pin sits on test_mode would be forced open in capture, hiding a dead functional enable
proc source_port { net depth } {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  if { $depth >= 64 } {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]] } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          return [source_port [$input getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return ""
}

set enables 0
set wrong_enables {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match ICG* $master_name] || ([string match SDFH* $master_name] && [[$inst findITerm SI] getNet] != "NULL") } {
    incr enables
    set net [[$inst findITerm SE] getNet]
    set port [expr { $net == "NULL" ? "" : [source_port $net 0] }]
    if { $port != "scan_en" } {
      lappend wrong_enables "[$inst getName] ($port)"
    }
  }
}
result [expr { $enables > 0 && [llength $wrong_enables] == 0 }] \
  "test enables of clock gates and stitched scan flops on scan_en: [expr { $enables - [llength $wrong_enables] }] of $enables [lrange $wrong_enables 0 3]"

if { $failures > 0 } {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
