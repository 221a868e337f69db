set root [file normalize [file dirname [info script]]/..]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tags {slow SS fast FF}
set macro_libs {fakeram_256x128 fakeregfile_128x64}

# netlist and estimated parasitics of one placed level, in openroad. the
# estimate is for work before extraction and never stands for sign-off.
if { [info exists ::env(FLAT_ESTIMATE_ODB)] } {
  set level $::env(FLAT_LEVEL)
  set out $::env(FLAT_ESTIMATE_DIR)
  define_corners {*}[dict keys $corner_tags]
  dict for { corner tag } $corner_tags {
    foreach vt {L R} {
      foreach file [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
        OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
      }
    }
    foreach name $macro_libs {
      read_liberty -corner $corner $lib_dir/$name.lib
    }
  }
  read_db $::env(FLAT_ESTIMATE_ODB)
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source $root/flow/$level/setup.tcl
  read_sdc $root/flow/constraints/$level.sdc

  # the clock nets get an estimate only when the clocks are propagated
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement -spef_file $out/$level.spef
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $master_name] } {
      lappend physical $master_name
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $out/$level.v
  exit 0
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set paths [expr { [info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 5 }]
set report $::env(FLAT_REPORT)
set failures 0

proc fail { text } {
  global failures
  puts "FAIL  $text"
  incr failures
}

proc finish { } {
  global failures corner mode
  if { $failures > 0 } {
    puts "flat_timing $corner $mode: $failures failed"
    exit 1
  }
  puts "flat_timing $corner $mode: passed"
  exit 0
}

# inputs
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF) \
  [expr { [info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$root/flow/constraints/aou_$mode.sdc" }]]
foreach file $inputs {
  if { ![file isfile $file] } {
    fail "missing $file"
  }
}
if { $failures > 0 } {
  finish
}

# one corner a session
set tag [dict get $corner_tags $corner]
foreach vt {L R SL} {
  foreach file [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
    OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
foreach name $macro_libs {
  read_liberty $lib_dir/$name.lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design aou

# parasitics of the top, then of each slice under its instance
read_spef $::env(FLAT_TOP_SPEF)
set slices [get_cells -filter "ref_name == aou_slice" u_slice_*]
if { [llength $slices] != 4 } {
  fail "[llength $slices] slice instances, expected 4"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}
# parasitics by net, on each level's own netlist
source $root/scripts/parasitics.tcl

# the four slices share one netlist and one spef
check_parasitics aou [get_nets *] $::env(FLAT_TOP_SPEF)
if { [llength $slices] > 0 } {
  check_parasitics aou_slice [get_nets [get_full_name [lindex $slices 0]]/*] $::env(FLAT_SLICE_SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  fail "no parasitic annotation summary"
} elseif { $partial > 0 } {
  fail "$partial drivers partly annotated"
}

# a built tree leaves each clock input with its root buffers only
set tree_limit 16
set untreed {}
foreach net [concat [get_nets {clk pclk}] [get_nets -quiet u_slice_*/clk]] {
  set pins [llength [get_pins -of_objects $net]]
  if { $pins > $tree_limit } {
    lappend untreed "[get_full_name $net] ($pins pins)"
  }
}

# at_mean_arrival in the sdc propagates the clocks once the tree is built
if { [llength $untreed] > 0 } {
  fail "no clock tree on [join $untreed {, }], so the clocks stay ideal"
} else {
  set ::clock_tree_built 1
}
# port budgets against the top's own registers
# the sdc counts the port delays from the register nearest the mean clock
# arrival, which in a flat run would take in the slices' flops as well. the
# clocks are set up first, the top register nearest the mean of the top's
# own registers is found, and the port delays then count from it, as they
# do in the top's own runs.
set sdc_file [expr { [info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$root/flow/constraints/aou_$mode.sdc" }]
set stream [open $sdc_file]
set sdc [read $stream]
close $stream
set split [string first "source /opt/signoff/sdc.tcl" $sdc]
set references [regexp -all -inline {\[at_mean_arrival (\w+)\]} $sdc]
if { $split < 0 || ![llength $references] } {
  fail "$sdc_file: no at_mean_arrival port reference found"
  finish
}
set part_file $::env(FLAT_REPORT).clocks.sdc
set stream [open $part_file w]
puts $stream [string range $sdc 0 [expr { $split - 1 }]]
close $stream
read_sdc $part_file
if { [info exists ::clock_tree_built] } {
  set_propagated_clock [all_clocks]
}
set port_reference [dict create]
foreach { call clock } $references {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [string match u_slice_* [get_full_name $pin]] } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    # a register that the clock does not reach rising reads no finite arrival
    if { ![string is double -strict $early] || ![string is double -strict $late]
         || abs($early) > 1e6 || abs($late) > 1e6 } {
      continue
    }
    lappend arrivals [list [expr { ($early + $late) / 2.0 }] [get_full_name $pin]]
  }
  if { ![llength $arrivals] } {
    fail "$clock: no top register with a clock arrival"
    finish
  }
  set mean [expr { [tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 0 }]] / [llength $arrivals] }]
  set nearest [lindex [lsort -real -index 0 [lmap item $arrivals \
    { list [expr { abs([lindex $item 0] - $mean) }] [lindex $item 1] }]] 0 1]
  puts [format "%s: top register mean %.1f ps, reference %s" $clock $mean $nearest]
  set escaped [string map {[ \\[ ] \\]} $nearest]
  dict set port_reference $call "\[list -clock $clock -reference_pin \[get_pins {$escaped}\]\]"
}
set stream [open $::env(FLAT_REPORT).ports.sdc w]
puts $stream [string map $port_reference [string range $sdc $split end]]
close $stream
read_sdc $::env(FLAT_REPORT).ports.sdc
set clocks [expr { [llength $untreed] > 0 ? "ideal" : "propagated" }]

# worst path to every endpoint, by the level of its start and end
proc level_of { name } {
  if { [regexp {^(u_slice_\d+)/} $name -> slice] } {
    return $slice
  }
  return top
}

set stream [open $report w]
puts $stream "flat timing, corner $corner, mode $mode, clocks $clocks"
puts $stream "top netlist $::env(FLAT_TOP_NETLIST)"
puts $stream "slice netlist $::env(FLAT_SLICE_NETLIST)"
puts $stream "top parasitics $::env(FLAT_TOP_SPEF)"
puts $stream "slice parasitics $::env(FLAT_SLICE_SPEF)"
set summary {}
foreach check {setup hold} delay {max min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set classes {}
  foreach end $ends {
    if { [$end is_unconstrained] } {
      continue
    }
    # the path's pins run back from the end through the launch clock, so
    # its start is the first register clock pin or port on the way back
    set start ""
    foreach pin [[$end path] pins] {
      if { [get_property $pin is_register_clock] || [get_property $pin is_port] } {
        set start [get_full_name $pin]
        break
      }
    }
    set from [level_of $start]
    set to [level_of [get_full_name [$end pin]]]
    if { $from == "top" && $to == "top" } {
      set class top
    } elseif { $from == $to } {
      set class slice
    } elseif { $from == "top" } {
      set class "top to slice"
    } elseif { $to == "top" } {
      set class "slice to top"
    } else {
      set class "slice to slice"
    }
    dict lappend classes $class $end
  }
  foreach class {top slice "top to slice" "slice to top" "slice to slice"} {
    if { ![dict exists $classes $class] } {
      if { $class != "slice to slice" } {
        fail "$check: no $class paths"
      }
      continue
    }
    set sorted [lsort -command { apply { { a b } { expr { [$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] } } } } \
      [dict get $classes $class]]
    set worst [expr { [[lindex $sorted 0] slack] * 1e12 }]
    set failing 0
    foreach end $sorted {
      if { [$end slack] < 0 } {
        incr failing
      } else {
        break
      }
    }
    lappend summary [format "%-6s %-15s %8.1f %8d %8d" $check $class $worst $failing [llength $sorted]]
    if { $failing > 0 } {
      fail [format "%s, %s: worst %.1f ps, %d failing endpoints" $check $class $worst $failing]
    }
    if { [string match "*to*" $class] } {
      puts $stream "\n$check, $class, worst $paths"
      sta::redirect_string_begin
      sta::report_path_ends [lrange $sorted 0 [expr { $paths - 1 }]]
      puts $stream [sta::redirect_string_end]
    }
  }
}

set header [format "%-6s %-15s %8s %8s %8s" check class "wns ps" failing ends]
puts $stream "\n$header"
puts $stream [join $summary \n]
close $stream
puts $header
puts [join $summary \n]
finish
