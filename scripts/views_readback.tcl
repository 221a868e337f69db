set step $::env(READBACK_STEP)
set level $::env(READBACK_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail { text } {
  global failures
  puts "FAIL  $text"
  incr failures
}

# the driver reads the result line, and a session that stops before it fails
proc finish { result } {
  global failures
  puts "result $result"
  exit [expr { $failures > 0 }]
}

# abstract, in openroad
if { $step == "lef" } {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(READBACK_LEF)

  set master [[ord::get_db] findMaster $level]
  if { $master == "NULL" } {
    fail "no macro $level in $::env(READBACK_LEF)"
    finish ""
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set kinds [dict create SIGNAL 0 POWER 0 GROUND 0 CLOCK 0]
  foreach mterm [$master getMTerms] {
    dict incr kinds [$mterm getSigType]
  }
  set width [expr { double([$master getWidth]) / $dbu }]
  set height [expr { double([$master getHeight]) / $dbu }]

  # pin shapes and obstructions by layer, past each edge of the outline
  lassign [$master getOrigin] origin_x origin_y
  set outline [list [expr { -$origin_x }] [expr { -$origin_y }] \
    [expr { [$master getWidth] - $origin_x }] [expr { [$master getHeight] - $origin_y }]]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set reach [dict create]
  foreach box $boxes {
    set layer [expr { [$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName] }]
    set sides [list [expr { [lindex $outline 0] - [$box xMin] }] [expr { [lindex $outline 1] - [$box yMin] }] \
      [expr { [$box xMax] - [lindex $outline 2] }] [expr { [$box yMax] - [lindex $outline 3] }]]
    if { [dict exists $reach $layer] } {
      set sides [lmap old [dict get $reach $layer] new $sides { expr { max($old, $new) } }]
    }
    dict set reach $layer $sides
  }
  dict for { layer sides } $reach {
    puts "reach $layer [join [lmap side $sides { format %.4f [expr { double($side) / $dbu }] }]]"
  }
  finish [list class [$master getType] width $width height $height pins [llength [$master getMTerms]] \
    signal [expr { [dict get $kinds SIGNAL] + [dict get $kinds CLOCK] }] \
    supply [expr { [dict get $kinds POWER] + [dict get $kinds GROUND] }]]
}

# one liberty view, in opensta
if { $step == "liberty" } {
  set_cmd_units -time ps -capacitance fF
  read_liberty $::env(READBACK_LIB)
  set cell [get_lib_cells -quiet */$level]
  if { [llength $cell] != 1 } {
    fail "no cell $level in $::env(READBACK_LIB)"
    finish ""
  }
  set library [get_name [$cell liberty_library]]

  # every bit of a bus is a pin, as in the lef
  set pins 0
  set outputs {}
  set ports [$cell liberty_port_iterator]
  while { [$ports has_next] } {
    set port [$ports next]
    set bits [list [get_name $port]]
    if { [$port is_bus] } {
      set bits {}
      set members [$port member_iterator]
      while { [$members has_next] } {
        lappend bits [get_name [$members next]]
      }
    }
    incr pins [llength $bits]
    if { [sta::liberty_port_direction $port] == "output" } {
      lappend outputs [get_name $port] [$port is_bus] $bits
    }
  }

  # clock tree path arcs have no from pin, so they are counted, never printed
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs [llength [$arc_set timing_arcs]]
  }

  # the cell alone, every output on a port with the 4 fF load of the constraints
  set wrapper $::env(READBACK_SCRATCH)/wrapper.v
  set stream [open $wrapper w]
  set declarations {}
  set connections {}
  foreach { name is_bus bits } $outputs {
    if { $is_bus } {
      regexp {\[(\d+)\]$} [lindex $bits 0] -> first
      regexp {\[(\d+)\]$} [lindex $bits end] -> last
      lappend declarations "  output \[$first:$last\] $name;"
    } else {
      lappend declarations "  output $name;"
    }
    lappend connections ".$name\($name\)"
  }
  puts $stream "module readback_wrapper ([join [lmap { name is_bus bits } $outputs { set name }] {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $level cell ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design readback_wrapper
  set_load 4 [all_outputs]

  # median of the delay arcs into the outputs, the later of rise and fall
  set delays {}
  foreach pin [get_pins -of_objects [get_cells cell] -filter "direction == output"] {
    sta::redirect_string_begin
    report_edges -to $pin
    set text [sta::redirect_string_end]
    foreach { line low high } [regexp -all -inline -line {^\s+\S+ -> \S+ ([-\d.]+):([-\d.]+)$} $text] {
      lappend delays [expr { max($low, $high) }]
    }
  }
  if { [llength $delays] == 0 } {
    fail "$level: no delay arc into an output in $::env(READBACK_LIB)"
    finish [list library $library pins $pins arcs $arcs]
  }
  set delays [lsort -real $delays]
  set count [llength $delays]
  set middle [expr { $count / 2 }]
  set median [expr { $count % 2 ? [lindex $delays $middle] : ([lindex $delays $middle-1] + [lindex $delays $middle]) / 2.0 }]
  finish [list library $library pins $pins arcs $arcs delay_arcs $count median_ps [format %.2f $median]]
}

# netlist, parasitics and one mode, in opensta
if { $step == "netlist" } {
  set corner $::env(READBACK_CORNER)
  set tag [dict get {slow SS fast FF} $corner]
  set lib_dir $platform/lib/NLDM
  foreach vt {L R} {
    foreach file [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/asap7sc7p5t_$file
    }
  }

  # memories by their typical-only views at both corners, as in the flow
  set memories [dict get {aou_slice {fakeregfile_128x64} aou {fakeram_256x128 fakeregfile_128x64}} $level]
  foreach name $memories {
    read_liberty $lib_dir/$name.lib
  }
  if { [info exists ::env(READBACK_SLICE_LIB)] } {
    read_liberty $::env(READBACK_SLICE_LIB)
  }
  read_verilog $::env(READBACK_NETLIST)
  link_design $level
  read_spef $::env(READBACK_SPEF)

  # the resolved sdc of the corner, clocks propagated
  # sign-off writes it in ns, and the kit's Liberty sets ps
  set ::clock_tree_built 1
  set_cmd_units -time ns
  read_sdc $::env(READBACK_SDC)
  set_cmd_units -time ps

  # parasitics by net, a port counting as a driver or a load
  set names [dict create]
  set named [dict create]
  set section ""
  set stream [open $::env(READBACK_SPEF)]
  while { [gets $stream line] >= 0 } {
    if { [string index $line 0] != "*" } {
      continue
    }
    set words [split $line]
    set first [lindex $words 0]
    if { $first == "*D_NET" } {
      set name [lindex $words 1]
      if { [dict exists $names $name] } {
        set name [dict get $names $name]
      }
      dict set named [string map {\\ {}} $name] 1
    } elseif { $section == "NAME_MAP" && [regexp {^\*\d+$} $first] } {
      dict set names $first [lindex $words 1]
    } elseif { [regexp {^\*[A-Z_]+$} $first] } {
      set section [string range $first 1 end]
    }
  }
  close $stream

  set nets [get_nets *]
  set connected 0
  set missing {}
  foreach net $nets {
    set drivers 0
    set loads 0
    set pins [$net pin_iterator]
    while { [$pins has_next] } {
      set pin [$pins next]
      incr drivers [$pin is_driver]
      incr loads [$pin is_load]
    }
    $pins finish
    # the level's own ports reach their nets through terms
    set terms [$net term_iterator]
    while { [$terms has_next] } {
      set direction [get_property [[$terms next] pin] direction]
      incr drivers [expr { $direction in {input bidirect} }]
      incr loads [expr { $direction in {output bidirect tristate} }]
    }
    $terms finish
    if { $drivers > 0 && $loads > 0 } {
      incr connected
      if { ![dict exists $named [get_name $net]] } {
        lappend missing [get_name $net]
      }
    }
  }
  if { [llength $missing] > 0 } {
    fail "[llength $missing] of $connected nets without parasitics ([join [lrange $missing 0 4] {, }])"
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
    fail "no parasitic annotation summary"
    finish ""
  }
  if { $partial > 0 } {
    fail "$partial drivers partly annotated"
  }

  # worst slack as read, for information
  set slack {}
  foreach side {max min} {
    set value [sta::worst_slack_cmd $side]
    lappend slack [expr { abs($value) < 1.0 ? [format %.2f [expr { $value * 1e12 }]] : "none" }]
  }
  finish [list nets [llength $nets] connected $connected unannotated [llength $missing] partial $partial \
    setup_ps [lindex $slack 0] hold_ps [lindex $slack 1]]
}

fail "unknown step $step"
finish ""
