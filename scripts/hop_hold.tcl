# hold of every re-stitched scan hop at the fast corner in shift, on
# sign-off's database, parasitics and resolved constraints
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R} {
  foreach file [list AO_${vt}VT_FF_nldm_211120.lib.gz INVBUF_${vt}VT_FF_nldm_220122.lib.gz \
    OA_${vt}VT_FF_nldm_211120.lib.gz SEQ_${vt}VT_FF_nldm_220123.lib SIMPLE_${vt}VT_FF_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
foreach name {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$name.lib
}
if { [info exists ::env(HOP_SLICE_LIB)] } {
  read_liberty $::env(HOP_SLICE_LIB)
}
set signoff $::env(HOP_SIGNOFF)
read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/FF.spef
set_cmd_units -time ns
read_sdc $signoff/timing/shift/FF/effective.sdc
set_cmd_units -time ps
set_propagated_clock [all_clocks]

set stream [open $::env(HOP_LIST)]
set hops [split [string trim [read $stream]] \n]
close $stream
if { [llength $hops] == 0 } {
  puts "hop_hold: no hops in $::env(HOP_LIST)"
  puts "hop_hold FAIL"
  exit 1
}
set failed 0
set worst ""
foreach hop $hops {
  set endpoint [lindex $hop 1]
  set pin [get_pins -quiet $endpoint]
  if { $pin eq "" } {
    puts "hop_hold: no pin $endpoint"
    incr failed
    continue
  }
  set slack [get_property $pin slack_min]
  if { $slack eq "INF" || $slack < 25.0 } {
    set result FAIL
    incr failed
  } else {
    set result ok
  }
  if { $worst eq "" || $slack < $worst } {
    set worst $slack
  }
  puts [format "hop %-60s hold %7.2f ps  %s" $endpoint $slack $result]
}
puts [format "hop_hold: %d hops, worst %.2f ps at FF in shift, limit 25 ps" [llength $hops] $worst]
if { $failed } {
  puts "hop_hold FAIL"
  exit 1
}
puts "hop_hold PASS"
