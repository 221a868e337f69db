set level $::env(UTIL_LEVEL)
set root [file normalize [file dirname [info script]]/..]
set failures 0

# limits
set utilization_target 54.0
set utilization_tolerance 3.0
set max_slvt 35.0

proc result { ok text } {
  global failures
  if { $ok } {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

if { ![file isfile $::env(UTIL_ODB)] } {
  puts "FAIL  missing $::env(UTIL_ODB)"
  puts "util_slvt $level: 1 failed"
  exit 1
}
read_db $::env(UTIL_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# cell area, memories included, slices and filler left out
set cell_area 0.0
set cells 0
set slvt 0
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] == "BLOCK" && ![string match fake* $name] } {
    lappend slices $inst
    continue
  }
  if { [regexp {^(FILLER|DECAP)} $name] } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  if { [$master getType] == "BLOCK" || [string match TAPCELL* $name] } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL $name] } {
    incr slvt
  }
}

# region: the core of a slice, the central column at the top
if { $level == "aou" } {
  set channel ""
  set stream [open $root/flow/aou/config.mk]
  foreach line [split [read $stream] \n] {
    regexp {^export\s+CHANNEL_WIDTH\s*:?=\s*(\S+)} $line -> channel
  }
  close $stream
  if { $channel == "" || [llength $slices] != 4 } {
    puts "FAIL  top: CHANNEL_WIDTH '$channel', [llength $slices] slices"
    puts "util_slvt $level: 1 failed"
    exit 1
  }
  set channel [ord::microns_to_dbu $channel]
  set west [$core xMin]
  set east [$core xMax]
  foreach inst $slices {
    set box [$inst getBBox]
    if { [$box xMax] < ([$core xMin] + [$core xMax]) / 2 } {
      set west [expr { max($west, [$box xMax] + $channel) }]
    } else {
      set east [expr { min($east, [$box xMin] - $channel) }]
    }
  }
  set area [expr { double($east - $west) * [$core dy] }]
  set region "central column"
} else {
  set area [expr { double([$core dx]) * [$core dy] }]
  set region core
}

set utilization [expr { 100.0 * $cell_area / $area }]
result [expr { abs($utilization - $utilization_target) <= $utilization_tolerance }] \
  [format "%s: cell area %.1f um2 over the %s %.1f um2, utilization %.1f%% (target %.0f%% within %.0f points)" \
    $level [expr { $cell_area / 1e6 }] $region [expr { $area / 1e6 }] $utilization $utilization_target $utilization_tolerance]

if { $cells == 0 } {
  result 0 "$level: no standard cells"
} else {
  set share [expr { 100.0 * $slvt / $cells }]
  result [expr { $share <= $max_slvt }] \
    [format "%s: %d SLVT cells of %d, %.1f%% (limit %.0f%%)" $level $slvt $cells $share $max_slvt]
}

if { $failures > 0 } {
  puts "util_slvt $level: $failures failed"
  exit 1
}
puts "util_slvt $level: passed"
