set root [file normalize [file dirname [info script]]/..]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
set failures 0

# limits in ps
set max_insertion 600.0
set max_skew 100.0

proc fail { text } {
  global failures
  puts "FAIL  $text"
  incr failures
}

proc finish { } {
  global failures corner
  if { $failures > 0 } {
    puts "clock_latency $corner: $failures failed"
    exit 1
  }
  puts "clock_latency $corner: passed"
  exit 0
}

# inputs
set inputs [list $::env(CLOCK_TOP_NETLIST) $::env(CLOCK_SLICE_NETLIST) $::env(CLOCK_TOP_SPEF) $::env(CLOCK_SLICE_SPEF)]
foreach file $inputs {
  if { ![file isfile $file] } {
    fail "missing $file"
  }
}
if { $failures > 0 } {
  finish
}

# one corner a session
set tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach file [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
    OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
foreach name {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$name.lib
}
read_verilog $::env(CLOCK_SLICE_NETLIST)
read_verilog $::env(CLOCK_TOP_NETLIST)
link_design aou

read_spef $::env(CLOCK_TOP_SPEF)
set slices [get_cells -filter "ref_name == aou_slice" u_slice_*]
if { [llength $slices] != 4 } {
  fail "[llength $slices] slice instances, expected 4"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(CLOCK_SLICE_SPEF)
}

read_sdc $root/flow/constraints/aou_func.sdc
set_propagated_clock [all_clocks]

# parasitics by net, on each level's own netlist
source $root/scripts/parasitics.tcl

# the four slices share one netlist and one spef
check_parasitics aou [get_nets *] $::env(CLOCK_TOP_SPEF)
if { [llength $slices] > 0 } {
  check_parasitics aou_slice [get_nets [get_full_name [lindex $slices 0]]/*] $::env(CLOCK_SLICE_SPEF)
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
foreach net [concat [get_nets {clk pclk}] [get_nets -quiet u_slice_*/clk]] {
  set pins [llength [get_pins -of_objects $net]]
  if { $pins > $tree_limit } {
    fail "no clock tree: [get_full_name $net] drives $pins pins directly"
  }
}

# sinks by level, macro clock pins included
proc group_of { name } {
  regexp {^(?:(u_slice_\d+)/)?(.*)$} $name -> slice local
  set kind [expr { [regexp {u_macro/[rw]?clk$} $local] ? "macros" : "flops" }]
  return [expr { $slice == "" ? "top $kind" : "$slice $kind" }]
}

set stream [open $report w]
puts $stream "clock insertion delay and skew, corner $corner, late rising arrival with 5% derate, func mode"
puts $stream "top netlist $::env(CLOCK_TOP_NETLIST)"
puts $stream "slice netlist $::env(CLOCK_SLICE_NETLIST)"
puts $stream "top parasitics $::env(CLOCK_TOP_SPEF)"
puts $stream "slice parasitics $::env(CLOCK_SLICE_SPEF)"
foreach clock {clk pclk} {
  set sinks [all_registers -clock $clock -clock_pins]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell] {
      if { [regexp {/[rw]?clk$} [get_full_name $pin]] && [lsearch -exact $sinks $pin] < 0 && $clock == "clk" } {
        lappend sinks $pin
      }
    }
  }
  if { [llength $sinks] == 0 } {
    fail "$clock reaches no register"
    continue
  }

  set arrivals {}
  set groups {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      fail "$clock: no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
    dict lappend groups [group_of [get_full_name $pin]] $arrival
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr { $latest - $earliest }]

  puts $stream "\nclock $clock, [llength $arrivals] sinks"
  puts $stream [format "%-22s %6s %9s %9s %9s" group sinks "min ps" "mean ps" "max ps"]
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    puts $stream [format "%-22s %6d %9.1f %9.1f %9.1f" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
      [tcl::mathfunc::max {*}$values]]
  }
  # each slice's own tree, from the first cell on its clock input
  if { $clock == "clk" } {
    foreach slice $slices {
      set name [get_full_name $slice]
      set inputs {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/clk]] {
        if { ![catch { get_property $pin arrival_max_rise } arrival] && [string is double -strict $arrival] } {
          lappend inputs $arrival
        }
      }
      if { [llength $inputs] == 0 } {
        fail "$name: no arrival on its clock input"
        continue
      }
      set entry [tcl::mathfunc::min {*}$inputs]
      set inside [concat [dict get $groups "$name flops"] [dict get $groups "$name macros"]]
      puts $stream [format "%s: clock input %.1f ps, own tree %.1f to %.1f ps" $name $entry \
        [expr { [tcl::mathfunc::min {*}$inside] - $entry }] [expr { [tcl::mathfunc::max {*}$inside] - $entry }]]
    }
  }
  puts $stream "earliest [format %.1f $earliest] ps at $earliest_pin"
  puts $stream "latest [format %.1f $latest] ps at $latest_pin"
  set line [format "%s: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), %d sinks" \
    $clock $latest $max_insertion $skew $max_skew [llength $arrivals]]
  puts $stream $line
  puts $line
  if { $latest > $max_insertion } {
    fail [format "%s: insertion delay %.1f ps at %s" $clock $latest $latest_pin]
  }
  if { $skew > $max_skew } {
    fail [format "%s: skew %.1f ps between %s and %s" $clock $skew $earliest_pin $latest_pin]
  }
}
close $stream
finish
