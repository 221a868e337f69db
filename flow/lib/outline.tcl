# outline from the synthesized netlist, until DIE_AREA and CORE_AREA freeze it
if { [env_var_exists_and_non_empty DIE_AREA] } {
  return
}

set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master getType] == "BLOCK" && ![string match fake* [$master getName]] } {
    dict set partitions [$master getName] $master
    continue
  }
  if { [regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt] } {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr { [ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]] }]
  }
  set cell_area [expr { $cell_area + $area }]
}
set target $::env(OUTLINE_UTILIZATION)
set needed [expr { $cell_area / $target }]
lassign $::env(OUTLINE_MARGIN) margin_x margin_y

# widths are kept to multiples of 0.432 um, where the site (0.054) and the
# M4, M5 and M6 track pitches meet
proc outline_round_up { value } {
  return [expr { ceil($value / 0.432 - 1e-6) * 0.432 }]
}

if { [dict size $partitions] == 0 } {
  # partition: the core height holds two banks stacked with their halos
  set core_height $::env(OUTLINE_CORE_HEIGHT)
  set core_width [outline_round_up [expr { $needed / $core_height }]]
  set die_width [expr { $core_width + 2 * $margin_x }]
  set die_height [expr { $core_height + 2 * $margin_y }]
  puts [format "outline: %.1f um2 of cells and memories at %.0f%% needs %.1f um2, core %.3f x %.3f um" \
    $cell_area [expr { 100 * $target }] $needed $core_width $core_height]
} else {
  # top: two slices high with a channel between them, rounded up to whole rows
  # so that the rows reach past the north slices, and a central column
  set slice [lindex [dict values $partitions] 0]
  set slice_width [ord::dbu_to_microns [$slice getWidth]]
  set slice_height [ord::dbu_to_microns [$slice getHeight]]
  set die_height [expr { ceil((2 * $slice_height + $::env(CHANNEL_HEIGHT)) / 0.27 - 1e-6) * 0.27 }]
  set column [outline_round_up [expr { $needed / $die_height }]]
  set die_width [expr { 2 * $slice_width + 2 * $::env(CHANNEL_WIDTH) + $column }]
  puts [format "outline: %.1f um2 of cells and memories at %.0f%% needs %.1f um2, column %.3f x %.3f um" \
    $cell_area [expr { 100 * $target }] $needed $column $die_height]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $die_width - $margin_x }] [expr { $die_height - $margin_y }]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
