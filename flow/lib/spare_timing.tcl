# timing of a level before and after the spare eco, on one database
# (SPARE_TIMING_STAGE: 6_start or 6_1_fill), on parasitics extracted from its
# routing in a session of its own: extraction in the eco's session leaves the
# router with the extractor's segments
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SPARE_TIMING_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/spare_timing_$stage.spef
write_spef $spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef
}

set out [open $::env(SPARE_TIMING_REPORT) w]
puts $out "# $stage, flow sdc, extracted parasitics"
foreach scene [sta::scenes] {
  foreach delay {max min} check {setup hold} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] 0]
    set line [format "worst %-5s %-6s %8.2f ps  at %s" $check $scene [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
    puts $out $line
    puts "spare timing $stage: $line"
  }
}

# clock arrival at every scan flop and the worst hold endpoints, read by the
# eco to choose the spare flops' leaves
if { $stage eq "6_start" } {
  set leaves [open $::env(REPORTS_DIR)/spare_leaves.rpt w]
  foreach scene [sta::scenes] {
    set path [lindex [find_timing_paths -path_delay min -scenes $scene -group_path_count 1] 0]
    puts $leaves "worst_hold [[[sta::sta_to_db_pin [get_property $path endpoint]] getInst] getName]"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      puts $leaves [format "flop %s %.2f" [$inst getName] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
    }
  }
  close $leaves
  close $out
  exit
}

# the re-stitched hops, listed by the eco
set hops_file $::env(REPORTS_DIR)/spare_hops.rpt
if { ![file isfile $hops_file] } {
  utl::error FLW 990 "spare timing: no list of hops in $hops_file"
}
set stream [open $hops_file]
set hops [split [string trim [read $stream]] \n]
close $stream
foreach hop $hops {
  set endpoint [lindex $hop 1]
  set pin [get_pins -quiet $endpoint]
  if { $pin eq "" } {
    set line [format "hop %-60s not in $stage" $endpoint]
  } else {
    set line [format "hop %-60s setup %8.2f ps  hold %8.2f ps" $endpoint \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  puts $out $line
  puts "spare timing $stage: $line"
}

# clock arrival of each spare flop against its chain successor's: the hops
# come in pairs, the spare flop's scan input first
for { set index 0 } { $index + 1 < [llength $hops] } { incr index 2 } {
  set spare [regsub {/SI$} [lindex [lindex $hops $index] 1] /CLK]
  set successor [regsub {/SI$} [lindex [lindex $hops [expr { $index + 1 }]] 1] /CLK]
  set spare_arrival [get_property [get_pins $spare] arrival_max_rise]
  set successor_arrival [get_property [get_pins $successor] arrival_max_rise]
  set line [format "clock %-24s %8.2f ps  successor %8.2f ps  difference %6.2f ps" $spare \
    $spare_arrival $successor_arrival [expr { $spare_arrival - $successor_arrival }]]
  puts $out $line
  puts "spare timing $stage: $line"
}
close $out
