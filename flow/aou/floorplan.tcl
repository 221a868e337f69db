source $::env(AOU_FLOW)/lib/scan.tcl
source $::env(AOU_FLOW)/lib/floorplan.tcl

scan_swap_flops

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set halo 1.08

# slices, the east ones mirrored so that every port edge faces the column.
# every slice must start on a multiple of 0.192 um, where the M4 and M6
# tracks of both levels coincide. the core starts two rows up, so the south
# slices stand on the first such multiple inside it.
set slice [[ord::get_db] findMaster aou_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set channel $::env(CHANNEL_WIDTH)
set south_bottom [snap_up [ord::dbu_to_microns [[$block getCoreArea] yMin]] 0.192]
set north_bottom [expr { $south_bottom + $slice_height + $::env(CHANNEL_HEIGHT) }]
if { [ord::microns_to_dbu $north_bottom] % 192 != 0 } {
  utl::error FLW 933 "north slices at $north_bottom um would be off the M4 and M6 tracks"
}
set east_left [expr { $die_width - $slice_width }]
place_macro_with_halo u_slice_0 0 $north_bottom R0 $halo
place_macro_with_halo u_slice_1 0 $south_bottom R0 $halo
place_macro_with_halo u_slice_2 $east_left $north_bottom MY $halo
place_macro_with_halo u_slice_3 $east_left $south_bottom MY $halo

# central column
set column_left [expr { $slice_width + $channel }]
set column_right [expr { $east_left - $channel }]

# descriptor store against the north edge, pin edges facing each other
set rams [instances_of fakeram_256x128]
if { [llength $rams] != 2 } {
  utl::error FLW 931 "expected two descriptor macros, found: $rams"
}
set ram_width 16.72
set ram_height 84.0
set ram_bottom [snap_down [expr { $die_height - $ram_height }] 0.048]
place_macro_with_halo [lindex $rams 0] $column_left $ram_bottom MY $halo
place_macro_with_halo [lindex $rams 1] [expr { $column_right - $ram_width }] $ram_bottom R0 $halo

# tag map below, facing the completion logic
set tag_map [instances_of fakeregfile_128x64]
if { [llength $tag_map] != 1 } {
  utl::error FLW 932 "expected one tag map, found: $tag_map"
}
set tag_map_bottom [expr { $ram_bottom - 2 * $halo - 33.6 }]
place_macro_with_halo $tag_map [expr { $column_right - 8.36 }] $tag_map_bottom R0 $halo

# the last row ends on the north die edge, where its rail, the via stacks on
# that rail and the row's cells would reach past the die. it goes once the
# macros stand, since place_macro refuses a macro outside the core.
set north_edge [$die yMax]
foreach row [$block getRows] {
  if { [[$row getBBox] yMax] == $north_edge } {
    odb::dbRow_destroy $row
  }
}
set rows_top 0
foreach row [$block getRows] {
  set rows_top [expr { max($rows_top, [[$row getBBox] yMax]) }]
}
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $rows_top]
puts "floorplan: rows end at [ord::dbu_to_microns $rows_top] um, below the north edge"

# receive, host and completion pins in the side channels. one pin per
# 0.064 um, alternating M4 and M6, puts the M6 pins two tracks apart and the
# M4 pins two or three, so 150 pins fit in the 10.224 um channel.
set channel_top $north_bottom
set channel_bottom [expr { $south_bottom + $slice_height }]
set channel_middle [expr { ($channel_top + $channel_bottom) / 2 }]
set pitch -0.064
set layers {M4 M6}
set receive [port_names rx_valid rx_ready rx_desc*]
place_port_row $receive west [expr { $channel_middle + [llength $receive] * 0.032 }] $pitch $layers
set east [concat [port_names cpl_*] [port_names host_valid host_ready host_tag*] [port_names host_desc*]]
place_port_row $east east [expr { $channel_middle + [llength $east] * 0.032 }] $pitch $layers

# south edge below the column
set column_middle [expr { ($column_left + $column_right) / 2 }]
set layers {M5 M7}
place_port_row [port_names test_mode scan_en scan_in* scan_out*] south [expr { $column_left + 2.0 }] 0.128 $layers
place_port_row {clk rst_n pclk presetn} south [expr { $column_middle - 0.576 }] 0.384 {M7}
place_port_row [port_names apb_* mbist_*] south [expr { $column_middle + 4.0 }] 0.128 $layers
check_ports_placed
