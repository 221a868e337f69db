source $::env(AOU_FLOW)/lib/scan.tcl
source $::env(AOU_FLOW)/lib/floorplan.tcl

scan_swap_flops

# counter banks
set block [ord::get_db_block]
set banks [instances_of fakeregfile_128x64]
if { [llength $banks] != 4 } {
  utl::error FLW 930 "expected four counter banks, found: $banks"
}

# two facing pairs against the west edge, at the top and bottom of the core.
# the west bank of each pair is mirrored so that both pin edges face the strip
# of forwarding logic and collars between them. y stays on the 0.048 um grid
# of the M4 pins.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set bank_width 8.36
set bank_height 33.6
set strip 12.96
set halo 1.08

set east_bank_left [expr { $core_left + $bank_width + $strip }]
set pair_bottom [list [snap_down [expr { $core_top - $bank_height }] 0.048] \
  [snap_up $core_bottom 0.048]]
foreach bank $banks index {0 1 2 3} {
  set y [lindex $pair_bottom [expr { $index / 2 }]]
  if { $index % 2 == 0 } {
    place_macro_with_halo $bank $core_left $y MY $halo
  } else {
    place_macro_with_halo $bank $east_bank_left $y R0 $halo
  }
}

# ports on the east edge, by interface around the clock at mid-height
set middle [expr { [ord::dbu_to_microns [[$block getDieArea] yMax]] / 2 }]
set pitch -0.192
set layers {M4 M6}
place_port_row [port_names disp_*] east [expr { $middle + 10.2 }] $pitch $layers
place_port_row [port_names cmp_*] east [expr { $middle + 5.0 }] $pitch $layers
place_port_row {clk} east $middle $pitch {M6}
place_port_row {rst_n} east [expr { $middle - 0.6 }] $pitch {M4}
place_port_row [port_names iss_* init_done err_underflow] east [expr { $middle - 1.6 }] $pitch $layers
place_port_row [port_names mbist_*] east [expr { $middle - 5.8 }] $pitch $layers
place_port_row [port_names test_mode scan_en scan_in* scan_out*] east [expr { $middle - 10.8 }] $pitch $layers
check_ports_placed
