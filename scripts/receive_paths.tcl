set root [file normalize [file dirname [info script]]/..]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# the top alone at the slow corner, with the slice's timing view
foreach vt {L R} {
  foreach file [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
foreach name {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$name.lib
}
read_liberty $::env(RECEIVE_SLICE_LIB)
read_verilog $::env(RECEIVE_NETLIST)
link_design aou
read_spef $::env(RECEIVE_SPEF)
# sign-off's resolved constraints are written in ns
set_cmd_units -time ns
read_sdc $::env(RECEIVE_SDC)
set_cmd_units -time ps
set_propagated_clock [all_clocks]

proc slack_line { label args } {
  set paths [find_timing_paths -path_delay max {*}$args]
  if { [llength $paths] == 0 } {
    puts "FAIL  no path for $label"
    exit 1
  }
  set path [lindex $paths 0]
  set start [get_full_name [[[$path path] start_path] pin]]
  puts [format "%-28s %8.2f ps  %s -> %s" $label [sta::time_sta_ui [$path slack]] $start [get_full_name [$path pin]]]
}

# receive stage at the slow corner, func mode
set ready {u_receive.rx_ready$_SDFF_PP0_/D}
set registers [get_cells -quiet {u_receive.head_* u_receive.tail_* u_receive.rx_ready* u_receive.run_*}]
slack_line "rx_valid to receive stage" -from [get_ports rx_valid]
slack_line "worst into receive stage" -to [get_pins -of_objects $registers -filter "direction == input"]
slack_line "rx_valid to rx_ready" -from [get_ports rx_valid] -to [get_pins $ready]
slack_line "worst to rx_ready" -to [get_pins $ready]
set stop [get_pins -quiet u_receive.eco_ready_stop_gate/Y]
if { [llength $stop] > 0 } {
  slack_line "stop gate to rx_ready" -through $stop -to [get_pins $ready]
  slack_line "run_hold to rx_ready" -from [get_cells {u_receive.run_hold$_SDFF_PP0_}] -to [get_pins $ready]
  slack_line "into the guard's counter" -to [get_pins -of_objects [get_cells u_receive.run_*] -filter "direction == input"]
} else {
  slack_line "stop register to rx_ready" -from [get_cells {u_core_regs.u_stop_sync.q$_DFF_P_}] -to [get_pins $ready]
}
report_checks -from [get_ports rx_valid] -to [get_pins $ready] -path_delay max -fields {fanout capacitance slew}
report_checks -from [get_ports rx_valid] -path_delay max -fields {fanout capacitance slew} -to [get_pins -of_objects $registers -filter "direction == input"]
