set root [file normalize [file dirname [info script]]/..]
set modes {func shift capture bist}
set failures 0

proc failure { text } {
  global failures
  puts "FAIL  $text"
  incr failures
}

proc stop_on_failures { } {
  global failures
  if { $failures > 0 } {
    puts "pin_map: $failures failed, no map written"
    exit 1
  }
}

# inputs
set inputs {}
foreach { key variable } {top_odb PIN_MAP_TOP_ODB slice_odb PIN_MAP_SLICE_ODB
                          top_chains PIN_MAP_TOP_CHAINS slice_chains PIN_MAP_SLICE_CHAINS} {
  if { ![info exists ::env($variable)] } {
    failure "$variable is not set"
    continue
  }
  dict set inputs $key $::env($variable)
}
if { ![info exists ::env(PIN_MAP_RST)] } {
  failure "PIN_MAP_RST is not set"
}
stop_on_failures
foreach level {aou aou_slice} {
  foreach mode $modes {
    dict set inputs sdc_${level}_$mode $root/flow/constraints/${level}_$mode.sdc
  }
}
foreach name {rtl/top/aou.sv rtl/top/aou_mbist.sv rtl/slice/aou_slice.sv} {
  dict set inputs $name $root/$name
}
dict for { key path } $inputs {
  if { ![file isfile $path] } {
    failure "missing $path"
  }
}
stop_on_failures

read_db [dict get $inputs top_odb]
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db [dict get $inputs slice_odb]
set blocks [dict create aou [ord::get_db_block] aou_slice [[$slice_db getChip] getBlock]]

# interfaces
set interfaces {
  aou {
    receive {rx_*}
    "host issue" {host_*}
    completion {cpl_*}
    APB {apb_*}
    BIST {mbist_*}
    scan {test_mode scan_en scan_in* scan_out*}
    "clocks and resets" {clk pclk rst_n presetn}
  }
  aou_slice {
    dispatch {disp_*}
    completion {cmp_*}
    "clock and reset" {clk rst_n}
    issue {iss_* init_done err_underflow}
    BIST {mbist_*}
    scan {test_mode scan_en scan_in* scan_out*}
  }
}

# expected edges, as in the floorplan check
set east_ports {aou_slice * aou {host_* cpl_*}}
set west_ports {aou_slice {} aou {rx_*}}

proc expected_edge { level name } {
  global east_ports west_ports
  set side south
  foreach pattern [dict get $east_ports $level] {
    if { [string match $pattern $name] } {
      set side east
    }
  }
  foreach pattern [dict get $west_ports $level] {
    if { [string match $pattern $name] } {
      set side west
    }
  }
  return $side
}

proc um { block value } {
  return [format %.3f [expr { double($value) / [$block getDefUnits] }]]
}

# pins from their shapes
set pins {}
set supplies {}
foreach level {aou aou_slice} {
  set block [dict get $blocks $level]
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if { [$bterm getSigType] in {POWER GROUND} } {
      set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
      dict set supplies $level $name [list [llength $boxes] $layers]
      continue
    }
    set interface ""
    dict for { group patterns } [dict get $interfaces $level] {
      foreach pattern $patterns {
        if { $interface == "" && [string match $pattern $name] } {
          set interface $group
        }
      }
    }
    if { $interface == "" } {
      failure "$level: port $name belongs to no interface"
      continue
    }
    if { [llength $boxes] == 0 } {
      failure "$level: port $name has no pin shape in the layout"
      continue
    }
    set outside 0
    foreach box $boxes {
      if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
        set outside 1
      }
    }
    set box [$bterm getBBox]
    if { $outside } {
      failure "$level: pin $name lies outside the die ([um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]] um)"
      continue
    }
    set edges {}
    if { [$box xMin] == [$die xMin] } { lappend edges west }
    if { [$box xMax] == [$die xMax] } { lappend edges east }
    if { [$box yMin] == [$die yMin] } { lappend edges south }
    if { [$box yMax] == [$die yMax] } { lappend edges north }
    set expected [expected_edge $level $name]
    if { $expected ni $edges } {
      set seen [expr { [llength $edges] ? "the [join $edges /] edge" : "no edge" }]
      failure "$level: pin $name sits on $seen, off the $expected edge of its interface ($interface)"
      continue
    }
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    dict set pins $level $name [dict create interface $interface edge $expected layers $layers \
      x [expr { ([$box xMin] + [$box xMax]) / 2.0 }] y [expr { ([$box yMin] + [$box yMax]) / 2.0 }] \
      direction $direction]
  }
}
stop_on_failures

# mode constraints, read in a safe interpreter whose sdc commands only record
# which clock times each port, which ports are held and which are bounded
proc sdc_flatten { objects } {
  set flat {}
  foreach object $objects {
    if { [llength $object] == 1 && [lindex $object 0] == $object } {
      lappend flat $object
    } elseif { [llength $object] > 0 } {
      lappend flat {*}[sdc_flatten $object]
    }
  }
  return $flat
}

proc sdc_match { pattern name } {
  set pattern [string map {\\[ [ \\] ]} $pattern]
  set expression [string map {\\ \\\\ . \\. [ \\[ ] \\] ( \\( ) \\) + \\+ ^ \\^ $ \\$ | \\| \{ \\\{ \} \\\} * .* ? .} $pattern]
  return [regexp "^$expression\$" $name]
}

proc sdc_ports { objects } {
  set ports {}
  foreach object [sdc_flatten $objects] {
    if { [string match port:* $object] } {
      lappend ports [string range $object 5 end]
    }
  }
  return $ports
}

proc sdc_get_ports { args } {
  global sdc
  set found {}
  foreach pattern [sdc_flatten $args] {
    set matched 0
    foreach name [dict get $sdc names] {
      if { [sdc_match $pattern $name] } {
        lappend found port:$name
        set matched 1
      }
    }
    if { !$matched } {
      error "get_ports $pattern matches no port of the layout"
    }
  }
  return $found
}

proc sdc_all_ports { direction args } {
  global sdc
  set found {}
  foreach name [dict get $sdc names] {
    if { [dict get $sdc directions $name] != $direction } {
      continue
    }
    if { "-no_clocks" in $args && [dict exists $sdc sources $name] } {
      continue
    }
    lappend found port:$name
  }
  return $found
}

proc sdc_get_clocks { args } {
  global sdc
  set found {}
  set patterns [expr { [llength $args] ? [sdc_flatten $args] : {*} }]
  foreach pattern $patterns {
    dict for { name period } [dict get $sdc periods] {
      if { [sdc_match $pattern $name] } {
        lappend found clock:$name
      }
    }
  }
  return $found
}

proc sdc_create_clock { args } {
  global sdc
  set name ""
  set period ""
  set objects {}
  for { set i 0 } { $i < [llength $args] } { incr i } {
    switch -- [lindex $args $i] {
      -name { set name [lindex $args [incr i]] }
      -period { set period [lindex $args [incr i]] }
      -waveform { incr i }
      -add {}
      default { lappend objects [lindex $args $i] }
    }
  }
  set ports [sdc_ports $objects]
  if { $name == "" } {
    set name [lindex $ports 0]
  }
  dict set sdc periods $name $period
  foreach port $ports {
    dict set sdc sources $port $name
  }
}

proc sdc_delay { args } {
  global sdc
  set clock ""
  set positional {}
  for { set i 0 } { $i < [llength $args] } { incr i } {
    set word [lindex $args $i]
    switch -- $word {
      -clock { set clock [lindex $args [incr i]] }
      -reference_pin { incr i }
      -max - -min - -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {}
      default {
        if { [string match -* $word] && ![string is double -strict $word] } {
          error "unknown option $word"
        }
        lappend positional $word
      }
    }
  }
  if { [llength $positional] != 2 || $clock == "" } {
    error "a port delay needs -clock, a value and ports"
  }
  regsub {^clock:} $clock {} clock
  foreach port [sdc_ports [lindex $positional 1]] {
    dict set sdc clocks $port $clock 1
  }
}

proc sdc_path { args } {
  global sdc
  for { set i 0 } { $i < [llength $args] } { incr i } {
    set word [lindex $args $i]
    switch -- $word {
      -from - -to - -through {
        foreach port [sdc_ports [lindex $args [incr i]]] {
          dict set sdc bounded $port 1
        }
      }
      -ignore_clock_latency - -setup - -hold - -rise - -fall - -reset_path {}
      default {
        if { ![string is double -strict $word] } {
          error "unexpected argument $word"
        }
      }
    }
  }
}

proc sdc_case_analysis { value objects } {
  global sdc
  foreach port [sdc_ports $objects] {
    dict set sdc held $port $value
  }
}

proc sdc_source { path } {
  # the file only defines at_mean_arrival, which is replaced below
  if { $path != "/opt/signoff/sdc.tcl" } {
    error "source of $path is not followed"
  }
}

proc read_mode { level mode path } {
  global sdc pins
  set sdc [dict create names {} directions {} periods {} sources {} clocks {} bounded {} held {}]
  foreach name [lsort -dictionary [dict keys [dict get $pins $level]]] {
    dict lappend sdc names $name
    dict set sdc directions $name [dict get $pins $level $name direction]
  }
  set interpreter [interp create -safe]
  foreach { command target } {
    get_ports sdc_get_ports get_clocks sdc_get_clocks all_clocks sdc_get_clocks create_clock sdc_create_clock
    set_input_delay sdc_delay set_output_delay sdc_delay set_max_delay sdc_path set_false_path sdc_path
    set_case_analysis sdc_case_analysis source sdc_source
  } {
    interp alias $interpreter $command {} $target
  }
  interp alias $interpreter all_inputs {} sdc_all_ports in
  interp alias $interpreter all_outputs {} sdc_all_ports out
  foreach command {set_clock_uncertainty set_driving_cell set_load set_timing_derate get_lib_cells} {
    interp alias $interpreter $command {} list
  }
  $interpreter eval { proc at_mean_arrival { clock } { return [list -clock $clock] } }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set failed [catch { $interpreter eval $text } message]
  interp delete $interpreter
  if { $failed } {
    failure "[file tail $path]: $message"
    return {}
  }
  return $sdc
}

set timing {}
set periods {}
foreach level {aou aou_slice} {
  if { ![dict exists $pins $level] } {
    continue
  }
  foreach mode $modes {
    set sdc [read_mode $level $mode [dict get $inputs sdc_${level}_$mode]]
    if { $sdc == {} } {
      continue
    }
    dict set periods $level $mode [dict get $sdc periods]
    dict for { name attributes } [dict get $pins $level] {
      if { [dict exists $sdc held $name] } {
        dict set timing $level $name $mode [list held [dict get $sdc held $name]]
      } elseif { [dict exists $sdc sources $name] } {
        dict set timing $level $name $mode [list source [dict get $sdc sources $name]]
      } elseif { [dict exists $sdc clocks $name] } {
        dict set timing $level $name $mode [list clock [dict keys [dict get $sdc clocks $name]]]
      } elseif { [dict exists $sdc bounded $name] } {
        dict set timing $level $name $mode [list bounded {}]
      } else {
        failure "$level: $name is neither timed nor held in $mode"
      }
    }
  }
}
stop_on_failures

# clock, modes and held values of each pin
dict for { level level_pins } $pins {
  dict for { name attributes } $level_pins {
    set clocks {}
    set used {}
    set held {}
    set source ""
    foreach mode $modes {
      lassign [dict get $timing $level $name $mode] kind value
      switch $kind {
        held { lappend held "$mode $value" }
        source {
          set source $value
          lappend used $mode
        }
        clock {
          lappend clocks {*}$value
          lappend used $mode
        }
        bounded { lappend used $mode }
      }
    }
    if { $source != "" } {
      set clock "$source (source)"
    } elseif { [llength $clocks] } {
      set clock [join [lsort -unique $clocks] ", "]
    } elseif { [llength $used] } {
      set clock "none (asynchronous)"
    } else {
      set clock "none (static)"
    }
    if { [llength $used] == [llength $modes] } {
      set used all
    } elseif { [llength $used] == 0 } {
      set used none
    } else {
      set used [join $used ", "]
    }
    dict set pins $level $name clock $clock
    dict set pins $level $name modes $used
    dict set pins $level $name held [join $held ", "]
  }
}

# the slice's pins at the top must be those of the routed slice
proc place_in_top { inst width box } {
  set origin [$inst getLocation]
  lassign $origin x y
  lassign $box x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { return [list [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }]] }
    MY { return [list [expr { $x + $width - $x1 }] [expr { $y + $y0 }] [expr { $x + $width - $x0 }] [expr { $y + $y1 }]] }
  }
  error "[$inst getName] is placed [$inst getOrient]"
}

set top [dict get $blocks aou]
set slice [dict get $blocks aou_slice]
set slice_width [[$slice getDieArea] dx]
set slice_names {}
foreach inst [$top getInsts] {
  if { [[$inst getMaster] getName] == "aou_slice" } {
    lappend slice_names [$inst getName]
  }
}
set slice_insts [lmap name [lsort -dictionary $slice_names] { $top findInst $name }]
if { [llength $slice_insts] != 4 } {
  failure "aou: [llength $slice_insts] slice instances, expected 4"
}
foreach inst $slice_insts {
  if { [$inst getOrient] ni {R0 MY} } {
    failure "aou: [$inst getName] is placed [$inst getOrient], the map handles R0 and MY"
    continue
  }
  set moved 0
  foreach bterm [$slice getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set iterm [$inst findITerm [$bterm getName]]
    set box [$bterm getBBox]
    set expected [place_in_top $inst $slice_width [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    if { $iterm == "NULL" } {
      failure "aou: [$inst getName] has no pin [$bterm getName]"
      continue
    }
    set box [$iterm getBBox]
    if { [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] != $expected } {
      incr moved
    }
  }
  if { $moved } {
    failure "aou: $moved pins of [$inst getName] differ from the routed slice's pins"
  }
}

# scan chains from the stitcher's reports
proc read_chains { level path } {
  set chains {}
  set stream [open $path]
  set lines [split [string trimright [read $stream]] \n]
  close $stream
  if { [regexp -all {\S+} [lindex $lines 0]] != 5 || [lindex $lines 0 0] != "chain" } {
    failure "$level [file tail $path]: no header line"
    return {}
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if { ![regexp {^\s*(\d+)\s+(\w+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> bit clock length first last] } {
      failure "$level [file tail $path] line $number cannot be parsed: '$line'"
      continue
    }
    if { [dict exists $chains $bit] } {
      failure "$level [file tail $path] line $number: chain $bit is listed twice"
    }
    dict set chains $bit [dict create clock $clock length $length first $first last $last]
  }
  if { [dict size $chains] == 0 } {
    failure "$level [file tail $path]: no chains"
  }
  return $chains
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

proc net_sinks { net depth } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] && $depth < 16 } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend sinks {*}[net_sinks [$output getNet] [expr { $depth + 1 }]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc net_source { net depth } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] && $depth < 16 } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          return [net_source [$input getNet] [expr { $depth + 1 }]]
        }
      }
    }
    return $iterm
  }
  return NULL
}

proc port_sinks { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    return {}
  }
  return [net_sinks [$bterm getNet] 0]
}

proc port_source { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    return NULL
  }
  return [net_source [$bterm getNet] 0]
}

proc iterm_name { iterm } {
  if { $iterm == "NULL" } {
    return nothing
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# a chain's ends in the layout must be the flops that the report names
proc check_chain_ends { level block bit chain } {
  set sinks [port_sinks $block "scan_in\[$bit\]"]
  set first [dict get $chain first]
  if { [llength $sinks] != 1 || [iterm_name [lindex $sinks 0]] != "$first/SI" } {
    failure "$level: scan_in\[$bit\] reaches [join [lmap iterm $sinks { iterm_name $iterm }] {, }], the report names $first"
  }
  set source [port_source $block "scan_out\[$bit\]"]
  set last [dict get $chain last]
  if { [iterm_name $source] != "$last/QN" } {
    failure "$level: scan_out\[$bit\] is driven by [iterm_name $source], the report names $last"
  }
}

proc shift_clock { level name } {
  global timing
  lassign [dict get $timing $level $name shift] kind value
  return [expr { $kind == "clock" ? [join $value ", "] : "" }]
}

set slice_chains [read_chains aou_slice [dict get $inputs slice_chains]]
set top_chains [read_chains aou [dict get $inputs top_chains]]

dict for { bit chain } $slice_chains {
  check_chain_ends aou_slice $slice $bit $chain
  set clock [shift_clock aou_slice "scan_in\[$bit\]"]
  if { $clock != [dict get $chain clock] } {
    failure "aou_slice: chain $bit shifts on [dict get $chain clock], the shift constraints time scan_in\[$bit\] on '$clock'"
  }
}
foreach name [dict keys [dict get $pins aou_slice]] {
  if { [regexp {^scan_in\[(\d+)\]$} $name -> bit] && ![dict exists $slice_chains $bit] } {
    failure "aou_slice: $name is on no chain of the report"
  }
}

# at the top, each scan_in is the head of a top chain or feeds a slice chain
set chain_rows {}
foreach name [lsort -dictionary [dict keys [dict get $pins aou]]] {
  if { ![regexp {^scan_in\[(\d+)\]$} $name -> bit] } {
    continue
  }
  set clock [shift_clock aou $name]
  if { [dict exists $top_chains $bit] } {
    set chain [dict get $top_chains $bit]
    check_chain_ends aou $top $bit $chain
    if { $clock != [dict get $chain clock] } {
      failure "aou: chain $bit shifts on [dict get $chain clock], the shift constraints time $name on '$clock'"
    }
    lappend chain_rows [list $bit aou "" [dict get $chain clock] [dict get $chain length]]
    continue
  }
  set sinks [port_sinks $top $name]
  set sink [lindex $sinks 0]
  if { [llength $sinks] != 1 || [[[$sink getInst] getMaster] getName] != "aou_slice"
       || ![regexp {^scan_in\[(\d+)\]$} [[$sink getMTerm] getName] -> slice_bit] } {
    failure "aou: $name is on no top chain and reaches [join [lmap iterm $sinks { iterm_name $iterm }] {, }], not one slice scan input"
    continue
  }
  set inst [[$sink getInst] getName]
  set source [port_source $top "scan_out\[$bit\]"]
  if { [iterm_name $source] != "$inst/scan_out\[$slice_bit\]" } {
    failure "aou: scan_out\[$bit\] is driven by [iterm_name $source], expected $inst/scan_out\[$slice_bit\]"
    continue
  }
  if { ![dict exists $slice_chains $slice_bit] } {
    failure "aou: $name feeds $inst chain $slice_bit, which the slice's report lacks"
    continue
  }
  set chain [dict get $slice_chains $slice_bit]
  if { $clock != [dict get $chain clock] } {
    failure "aou: $inst chain $slice_bit shifts on [dict get $chain clock], the shift constraints time $name on '$clock'"
  }
  lappend chain_rows [list $bit $inst $slice_bit [dict get $chain clock] [dict get $chain length]]
}
dict for { bit chain } $top_chains {
  if { ![dict exists $pins aou "scan_in\[$bit\]"] } {
    failure "aou: the report's chain $bit has no scan_in\[$bit\] pin"
  }
}
foreach inst $slice_insts {
  foreach slice_bit [dict keys $slice_chains] {
    if { [llength [lsearch -all -exact -index 1 [lsearch -all -inline -exact -index 2 $chain_rows $slice_bit] [$inst getName]]] != 1 } {
      failure "aou: [$inst getName] chain $slice_bit is not fed by exactly one top scan pin"
    }
  }
}

# fail bit order from the rtl, as {instance port vector high low}
proc rtl_bindings { path } {
  set bindings {}
  set inst ""
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s*\w+\s+(u_\w+)\s*\(\s*$} $line -> name] } {
      set inst $name
    } elseif { [regexp {^\s*\);} $line] } {
      set inst ""
    } elseif { $inst != "" && [regexp {^\s*\.(\w+)\((\w+)(?:\[(\d+)(?::(\d+))?\])?\)} $line -> port vector high low] } {
      if { $high != "" && $low == "" } {
        set low $high
      }
      lappend bindings [list $inst $port $vector $high $low]
    }
  }
  close $stream
  return $bindings
}

# {vector {index {instance bit}}} for the bits bound to a port
proc bound_bits { bindings port } {
  set vectors {}
  foreach binding $bindings {
    lassign $binding inst name vector high low
    if { $name != $port || $high == "" } {
      continue
    }
    for { set index $low } { $index <= $high } { incr index } {
      dict set vectors $vector $index [list $inst [expr { $index - $low }]]
    }
  }
  return $vectors
}

set top_bindings [rtl_bindings [dict get $inputs rtl/top/aou.sv]]
set top_sources [bound_bits $top_bindings mbist_fail]
set slice_sources [bound_bits [rtl_bindings [dict get $inputs rtl/slice/aou_slice.sv]] mbist_fail]
set mbist_ports {}
foreach binding $top_bindings {
  lassign $binding inst port vector high
  if { $inst == "u_mbist" && $high == "" } {
    dict set mbist_ports $port $vector
  }
}

set stream [open [dict get $inputs rtl/top/aou_mbist.sv]]
set mbist_text [read $stream]
close $stream
set fail_bits {}
if { ![regexp {\mfail\s*<=\s*\{([^\}]*)\}} $mbist_text -> concatenation] } {
  failure "aou_mbist.sv: no concatenation is assigned to fail"
} else {
  # a concatenation lists its highest part first
  set offset 0
  foreach part [lreverse [split $concatenation ,]] {
    set found {}
    dict for { port vector } $mbist_ports {
      if { [regexp "\\m${port}\\w*" $part] && [dict exists $top_sources $vector] } {
        lappend found $vector
      }
    }
    if { [llength $found] != 1 } {
      failure "aou_mbist.sv: cannot tell which fail inputs '[string trim $part]' carries"
      continue
    }
    set vector [lindex $found 0]
    dict for { index source } [dict get $top_sources $vector] {
      dict set fail_bits [expr { $offset + $index }] $source
    }
    incr offset [dict size [dict get $top_sources $vector]]
  }
}
if { ![dict exists $slice_sources mbist_fail] } {
  failure "aou_slice.sv: no wrapper drives mbist_fail"
  dict set slice_sources mbist_fail {}
}
set slice_bits [dict get $slice_sources mbist_fail]

proc macro_of { block wrapper } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match $wrapper.* [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc corner { block inst } {
  set box [$inst getBBox]
  return [list [um $block [$box xMin]] [um $block [$box yMin]] [$inst getOrient]]
}

set slice_rows {}
dict for { bit source } $slice_bits {
  lassign $source wrapper
  set macro [macro_of $slice $wrapper]
  if { [llength $macro] != 1 } {
    failure "aou_slice: fail bit $bit comes from $wrapper, which holds [llength $macro] macros"
    continue
  }
  lappend slice_rows [list $bit [$macro getName] [[$macro getMaster] getName] {*}[corner $slice $macro]]
}

# a macro's orientation inside a slice placed MY
set mirrored {R0 MY MY R0 MX R180 R180 MX}
set fail_rows {}
set mapped {}
for { set bit 0 } { $bit < [dict size $fail_bits] } { incr bit } {
  if { ![dict exists $fail_bits $bit] } {
    failure "aou: fail bit $bit has no source in the rtl"
    continue
  }
  lassign [dict get $fail_bits $bit] owner inner
  set inst [$top findInst $owner]
  if { $inst == "NULL" } {
    set macro [macro_of $top $owner]
    if { [llength $macro] != 1 } {
      failure "aou: fail bit $bit comes from $owner, which holds [llength $macro] macros"
      continue
    }
    dict incr mapped [$macro getName]
    lappend fail_rows [list $bit [$macro getName] [[$macro getMaster] getName] {*}[corner $top $macro] "" "" "" ""]
    continue
  }
  set row [lsearch -inline -exact -index 0 $slice_rows $inner]
  if { [[$inst getMaster] getName] != "aou_slice" || $row == "" } {
    failure "aou: fail bit $bit comes from $owner bit $inner, which is no slice bank"
    continue
  }
  lassign $row - name master local_x local_y local_orient
  set macro [$slice findInst $name]
  set box [$macro getBBox]
  lassign [place_in_top $inst $slice_width [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] x y
  set orient [expr { [$inst getOrient] == "MY" ? [dict get $mirrored $local_orient] : $local_orient }]
  dict incr mapped $owner/$name
  lappend fail_rows [list $bit $name $master [um $top $x] [um $top $y] $orient $owner $local_x $local_y $local_orient]
}

# every memory is on exactly one bit
set memories {}
foreach inst [$top getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] == "BLOCK" && $master != "aou_slice" } {
    lappend memories [$inst getName]
  }
}
foreach inst $slice_insts {
  foreach bank [$slice getInsts] {
    if { [[$bank getMaster] getType] == "BLOCK" } {
      lappend memories [$inst getName]/[$bank getName]
    }
  }
}
foreach memory $memories {
  set bits [expr { [dict exists $mapped $memory] ? [dict get $mapped $memory] : 0 }]
  if { $bits != 1 } {
    failure "aou: memory $memory is on $bits fail bits"
  }
}
stop_on_failures

# tables
proc table { header rows } {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr { max([lindex $widths $index], [string length $cell]) }]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-${width}s" $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if { [llength $lines] == 2 } {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return "[join $lines \n]\n"
}

proc sorted_pins { level } {
  global pins interfaces
  set order [dict keys [dict get $interfaces $level]]
  set keyed {}
  dict for { name attributes } [dict get $pins $level] {
    lappend keyed [list [lsearch $order [dict get $attributes interface]] $name]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] { lindex $entry 1 }]
}

proc interface_rows { level } {
  global pins interfaces
  set block [dict get $::blocks $level]
  set rows {}
  dict for { interface patterns } [dict get $interfaces $level] {
    set members {}
    set layers {}
    set along {}
    dict for { name attributes } [dict get $pins $level] {
      if { [dict get $attributes interface] != $interface } {
        continue
      }
      lappend members $name
      lappend layers {*}[dict get $attributes layers]
      set edge [dict get $attributes edge]
      lappend along [dict get $attributes [expr { $edge in {east west} ? "y" : "x" }]]
    }
    if { [llength $members] == 0 } {
      failure "$level: interface $interface has no pins"
      continue
    }
    set along [lsort -real $along]
    set axis [expr { $edge in {east west} ? "y" : "x" }]
    lappend rows [list $interface $edge [join [lsort -unique $layers] ", "] [llength $members] \
      "$axis [um $block [lindex $along 0]] to [um $block [lindex $along end]]"]
  }
  return $rows
}

proc edge_counts { level } {
  global pins
  set counts {west 0 east 0 south 0 north 0}
  dict for { name attributes } [dict get $pins $level] {
    dict incr counts [dict get $attributes edge]
  }
  return $counts
}

proc pin_rows { level } {
  global pins
  set block [dict get $::blocks $level]
  set rows {}
  foreach name [sorted_pins $level] {
    set attributes [dict get $pins $level $name]
    lappend rows [list $name [dict get $attributes direction] [dict get $attributes edge] \
      [join [dict get $attributes layers] ", "] [um $block [dict get $attributes x]] [um $block [dict get $attributes y]] \
      [dict get $attributes clock] [dict get $attributes modes] [dict get $attributes held]]
  }
  return $rows
}

proc supply_text { level } {
  global supplies
  set parts {}
  foreach name [lsort [dict keys [dict get $supplies $level]]] {
    lassign [dict get $supplies $level $name] count layers
    set layers [expr { [llength $layers] > 1 ? "[join [lrange $layers 0 end-1] {, }] and [lindex $layers end]" : $layers }]
    lappend parts "``$name`` has $count shapes on $layers"
  }
  return [join $parts ", "]
}

proc relative { path } {
  global root
  if { [string first $root/ $path] == 0 } {
    return [string range $path [string length $root/] end]
  }
  return $path
}

proc die_text { level } {
  set die [[dict get $::blocks $level] getDieArea]
  return "[um [dict get $::blocks $level] [$die dx]] x [um [dict get $::blocks $level] [$die dy]] um"
}

proc period_text { level mode } {
  set parts {}
  dict for { clock period } [dict get $::periods $level $mode] {
    lappend parts "``$clock`` at [format %g [expr { $period / 1000.0 }]] ns"
  }
  return [join $parts " and "]
}

set pin_header {Pin Dir Edge Layer x y Clock Modes Held}
set interface_header {Interface Edge Layers Pins {Range (um)}}
set top_lengths [lmap row $chain_rows { lindex $row 4 }]
set slice_lengths [lmap bit [dict keys $slice_chains] { dict get $slice_chains $bit length }]
set own_chains [llength [lsearch -all -exact -index 1 $chain_rows aou]]

proc edge_text { level } {
  set parts {}
  dict for { edge count } [edge_counts $level] {
    if { [llength $parts] == 0 } {
      lappend parts "The $edge edge holds [expr { $count ? "$count pins" : "no pins" }]"
    } else {
      lappend parts "the $edge edge [expr { $count ? $count : "none" }]"
    }
  }
  return "[join [lrange $parts 0 end-1] {, }] and [lindex $parts end]"
}

set text {}
append text "Pin map\n=======\n\n"
append text "This file is generated by ``scripts/pin_map.tcl`` through ``make -f scripts/checks.mk pin-map`` from the routed databases\
``[relative [dict get $inputs top_odb]]`` and ``[relative [dict get $inputs slice_odb]]``, and is not edited by hand.\
The scan chains come from the stitcher's reports ``[relative [dict get $inputs top_chains]]`` and ``[relative [dict get $inputs slice_chains]]``,\
the clocks and modes of the pins from the mode constraints in ``flow/constraints``, and the order of the BIST fail bits from the RTL\
(``rtl/top/aou.sv``, ``rtl/top/aou_mbist.sv`` and ``rtl/slice/aou_slice.sv``).\n\n"
append text "Coordinates are in um from the lower-left corner of the level's die, which is [die_text aou] for ``aou`` and [die_text aou_slice] for ``aou_slice``.\
A pin is given by the centre of its shape, and its edge is the side of the die that the shape touches.\
Every pin lies on the edge that the floorplan check (``scripts/check_floorplan.tcl``) expects for its interface.\
A macro is given by the lower-left corner of its placed outline and its orientation.\n\n"
append text "The clock of a pin is the clock that its input or output delays name in the constraints of the modes ``func``, ``shift``, ``capture`` and ``bist``.\
In ``shift`` the clocks run at the shift rate ([period_text aou shift]).\
A clock pin is the source of its own clock.\
A pin that no delay names is asynchronous when its paths are only bounded (the resets), and static when every mode holds it.\
The modes of a pin are those whose constraints do not hold it with ``set_case_analysis`` (all four for most pins), and the held values are listed by mode.\n\n"

append text "Top level\n---------\n\n"
append text "Interfaces\n~~~~~~~~~~\n\n"
append text [table $interface_header [interface_rows aou]]
append text "\n[edge_text aou]. The supply pins lie on no edge: [supply_text aou].\n\n"

append text "Scan chains\n~~~~~~~~~~~\n\n"
append text "The top has [llength $chain_rows] chains, $own_chains of its own and [expr { [llength $chain_rows] - $own_chains }] through the slices,\
from [tcl::mathfunc::min {*}$top_lengths] to [tcl::mathfunc::max {*}$top_lengths] flops.\
The ends of each chain of the top were found in the layout where the report puts them,\
and the top pins of a slice chain were traced through the top's buffers to the slice instance's scan pins.\n\n"
set rows {}
foreach row $chain_rows {
  lassign $row bit through slice_bit clock length
  set slice_pins [expr { $slice_bit == "" ? "" : "scan_in\[$slice_bit\], scan_out\[$slice_bit\]" }]
  lappend rows [list "scan_in\[$bit\], scan_out\[$bit\]" $through $slice_pins $clock $length]
}
append text [table {{Top pins} {Runs through} {Slice pins} Clock Flops} $rows]

append text "\nBIST fail bits\n~~~~~~~~~~~~~~\n\n"
append text "Bit *n* of ``MBIST_FAIL`` (:doc:`interface`) is the fail bit of the macro in row *n*.\
The position of a slice's macro at the top is computed from its position in the slice and the slice's placement and orientation.\n\n"
set rows {}
foreach row $fail_rows {
  lassign $row bit name master x y orient owner local_x local_y local_orient
  set local [expr { $owner == "" ? "" : "$local_x, $local_y, $local_orient" }]
  lappend rows [list $bit [expr { $owner == "" ? $name : "$owner/$name" }] $master $x $y $orient $local]
}
append text [table {Bit Macro Master x y Orientation {Position in the slice}} $rows]

append text "\nPins\n~~~~\n\n"
append text [table $pin_header [pin_rows aou]]

append text "\nSlice\n-----\n\n"
append text "Interfaces\n~~~~~~~~~~\n\n"
append text [table $interface_header [interface_rows aou_slice]]
append text "\n[edge_text aou_slice]. The supply pins lie on no edge: [supply_text aou_slice].\n\n"

append text "Scan chains\n~~~~~~~~~~~\n\n"
append text "The slice has [dict size $slice_chains] chains. The ends of each were found in the layout where the report puts them.\n\n"
set rows {}
dict for { bit chain } $slice_chains {
  lappend rows [list "scan_in\[$bit\], scan_out\[$bit\]" [dict get $chain clock] [dict get $chain length]]
}
append text [table {Pins Clock Flops} $rows]

append text "\nBIST fail bits\n~~~~~~~~~~~~~~\n\n"
append text "Bit *b* of the slice's ``mbist_fail`` is the fail bit of the macro in row *b*, given in slice coordinates.\n\n"
append text [table {Bit Macro Master x y Orientation} $slice_rows]

append text "\nPins\n~~~~\n\n"
append text [table $pin_header [pin_rows aou_slice]]
stop_on_failures

# results
foreach level {aou aou_slice} {
  puts "edges $level: [join [lmap {edge count} [edge_counts $level] { list $edge $count }] {, }]"
}
puts "chains aou: [llength $chain_rows], lengths [lsort -integer -unique $top_lengths]"
puts "chains aou_slice: [dict size $slice_chains], lengths [lsort -integer -unique $slice_lengths]"
puts "fail bits: [llength $fail_rows]"

set output $::env(PIN_MAP_RST)
set stream [open $output.new w]
puts -nonewline $stream $text
close $stream
file rename -force $output.new $output
puts "pin_map: [relative $output] written"
