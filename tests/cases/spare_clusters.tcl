# stand-in for the spare stage's output. the clusters are neither legalized
# nor routed, and they sit over existing cells.
foreach variable {SPARE_FIXTURE_ODB SPARE_FIXTURE_CHAINS SPARE_FIXTURE_OUT SPARE_FIXTURE_CHAINS_OUT} {
  if { ![info exists ::env($variable)] } {
    puts "spare fixture: $variable is not set"
    exit 1
  }
}
set pitch_um [expr { [info exists ::env(SPARE_FIXTURE_PITCH)] ? $::env(SPARE_FIXTURE_PITCH) : 28.0 }]
read_db $::env(SPARE_FIXTURE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pitch [expr { round($pitch_um * $units) }]

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# the level's own cells and its chained flops
set flops {}
set squares [dict create]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set key [list [expr { ($x - [$core xMin]) / $pitch }] [expr { ($y - [$core yMin]) / $pitch }]]
  if { [dict exists $squares $key] } {
    lassign [dict get $squares $key] x1 y1 x2 y2
    dict set squares $key [list [expr { min($x1, $x) }] [expr { min($y1, $y) }] [expr { max($x2, $x) }] [expr { max($y2, $y) }]]
  } else {
    dict set squares $key [list $x $y $x $y]
  }
  if { [string match SDFH* [$master getName]] && [[$inst findITerm SI] getNet] ne "NULL" } {
    lappend flops [list $inst $x $y]
    set threshold [regsub {.*_ASAP7_75t_} [$master getName] {}]
  }
}

# chain of a flop, walked back to its scan_in port
proc chain_of { flop } {
  set net [[$flop findITerm SI] getNet]
  for { set depth 0 } { $depth < 10000 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] } {
        return $bit
      }
    }
    set iterm [driver $net]
    if { $iterm eq "NULL" } {
      break
    }
    set inst [$iterm getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  puts "spare fixture: [$flop getName] is on no chain"
  exit 1
}

# the routed database marks clock and scan enable nets dont_touch
proc attach { iterm net } {
  set marked [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $marked
}

proc cell { name master x y } {
  global db block threshold
  set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_$threshold] $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set kinds {inv INVx1 inv INVx1 buf BUFx2 nand2 NAND2x1 nand2 NAND2x1 nor2 NOR2x1 nor2 NOR2x1 xor2 XOR2x1 ao22 AO22x1 aoi22 AOI22x1}
set number 0
set added [dict create]
foreach key [lsort -dictionary [dict keys $squares]] {
  lassign [dict get $squares $key] x1 y1 x2 y2
  set x [expr { ($x1 + $x2) / 2 }]
  set y [expr { ($y1 + $y2) / 2 }]
  set cluster [format %02d $number]

  # gates and ties in two rows about the point
  set inputs {}
  set column 0
  set count [dict create]
  foreach { kind master } $kinds {
    set index [expr { [dict exists $count $kind] ? [dict get $count $kind] : 0 }]
    dict set count $kind [expr { $index + 1 }]
    set inst [cell spare_c${cluster}_${kind}_$index $master [expr { $x - 3000 + ($column % 6) * 1000 }] \
      [expr { $y - 270 * ($column / 6) }]]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    incr column
  }
  set chained [lindex [lsort -real -index 1 [lmap flop $flops {
    list [lindex $flop 0] [expr { abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y) }] }]] 0 0]
  set spare [cell spare_c${cluster}_flop_0 SDFHx1 [expr { $x + 3000 }] [expr { $y - 270 }]]
  lappend inputs [$spare findITerm D]
  for { set tie 0 } { $tie * 8 < [llength $inputs] } { incr tie } {
    set inst [cell spare_c${cluster}_tie_$tie TIELOx1 [expr { $x + 3000 + $tie * 300 }] $y]
    set net [odb::dbNet_create $block spare_c${cluster}_tie_${tie}_net]
    [$inst findITerm L] connect $net
    foreach iterm [lrange $inputs [expr { $tie * 8 }] [expr { $tie * 8 + 7 }]] {
      $iterm connect $net
    }
  }

  # into the chain ahead of the nearest chained flop
  set bit [chain_of $chained]
  dict incr added $bit
  set scan_in [$chained findITerm SI]
  set previous [$scan_in getNet]
  set marked [$previous isDoNotTouch]
  $previous setDoNotTouch 0
  $scan_in disconnect
  $previous setDoNotTouch $marked
  attach [$spare findITerm SI] $previous
  foreach pin {CLK SE} {
    attach [$spare findITerm $pin] [[$chained findITerm $pin] getNet]
  }
  set output [odb::dbNet_create $block spare_c${cluster}_flop_0_qn]
  [$spare findITerm QN] connect $output
  if { $number == 0 } {
    set location [$chained getLocation]
    set hold [cell spare_c${cluster}_hold_0 BUFx2 [expr { [lindex $location 0] + 500 }] [lindex $location 1]]
    [$hold findITerm A] connect $output
    set output [odb::dbNet_create $block spare_c${cluster}_hold_0_net]
    [$hold findITerm Y] connect $output
  }
  $scan_in connect $output
  puts "spare fixture: cluster $cluster at [expr { $x / double($units) }] [expr { $y / double($units) }] um,\
    flop ahead of [$chained getName] on chain $bit"
  incr number
}

# chain report with the new lengths
set stream [open $::env(SPARE_FIXTURE_CHAINS)]
set lines [split [string trimright [read $stream]] \n]
close $stream
set stream [open $::env(SPARE_FIXTURE_CHAINS_OUT) w]
puts $stream [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  if { ![regexp {^(\S+)\s+(\S+)\s+([0-9]+)\s+(\S+)\s+(\S+)$} $line -> bit clock length first last] } {
    puts "spare fixture: unparsed chain report line '$line'"
    exit 1
  }
  if { [dict exists $added $bit] } {
    incr length [dict get $added $bit]
  }
  puts $stream [format "%-6s %-6s %6d  %s  %s" $bit $clock $length $first $last]
}
close $stream
write_db $::env(SPARE_FIXTURE_OUT)
puts "spare fixture: $number clusters written to $::env(SPARE_FIXTURE_OUT)"
