proc scan_enable_groups { items size } {
  if { [llength $items] <= $size } {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set items [lsort -integer -index $axis $items]
  set half [expr { [llength $items] / 2 }]
  return [concat [scan_enable_groups [lrange $items 0 [expr { $half - 1 }]] $size] \
    [scan_enable_groups [lrange $items $half end] $size]]
}

# scan enable as a balanced tree
# repair_design buffers a net this large as a long chain of buffers, each one
# taking some loads and passing the rest on. the loads are cut here into
# groups by location, a buffer at the middle of each group, level by level.
# the leaf nets are kept from rebuffering, and the trunk nets are left to
# repair_design, which only adds repeaters on their long wires.
set block [ord::get_db_block]
set net [[$block findBTerm scan_en] getNet]

# loads behind the buffers that placement left on the net
proc scan_enable_loads { net } {
  set loads {}
  foreach term [$net getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    set inst [$term getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lappend ::scan_enable_old_buffers $inst
      set loads [concat $loads [scan_enable_loads [[$inst findITerm Y] getNet]]]
      continue
    }
    lappend loads $term
  }
  return $loads
}
set ::scan_enable_old_buffers {}
set loads {}
set slice_pins {}
foreach term [scan_enable_loads $net] {
  if { [$term getNet] ne $net } {
    $term disconnect
    $term connect $net
  }
  lassign [$term getAvgXY] found x y
  if { !$found } {
    lassign [[$term getInst] getLocation] x y
  }
  if { [[[$term getInst] getMaster] isBlock] } {
    lappend slice_pins [list $x $y $term]
  } else {
    lappend loads [list $x $y $term]
  }
}
foreach inst $::scan_enable_old_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "scan enable: [llength $loads] loads and [llength $slice_pins] slice pins on [$net getName],\
  [llength $::scan_enable_old_buffers] buffers removed"

set leaf_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set trunk_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set level 0
set fanout 24
set master $leaf_buffer
while { [llength $loads] > 6 } {
  incr level
  set drivers {}
  set index 0
  foreach group [scan_enable_groups $loads $fanout] {
    set x 0
    set y 0
    foreach item $group {
      set x [expr { $x + [lindex $item 0] }]
      set y [expr { $y + [lindex $item 1] }]
    }
    set x [expr { $x / [llength $group] }]
    set y [expr { $y / [llength $group] }]
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    foreach item $group {
      set term [lindex $item 2]
      $term disconnect
      $term connect $output
    }
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    if { $level == 1 } {
      $output setDoNotTouch 1
    }
    lappend drivers [list [expr { int($x) }] [expr { int($y) }] [$buffer findITerm A]]
    incr index
  }
  puts "scan enable: level $level, [llength $drivers] buffers of [$master getName]"
  set loads $drivers
  set fanout 6
  set master $trunk_buffer
}

# root buffer at the port
set slice_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set port_net $net
set net [odb::dbNet_create $block scan_enable_root]
foreach term [$port_net getITerms] {
  $term disconnect
  $term connect $net
}
# the root buffer sits just inside the core, level with the pin
set pin_box [[lindex [$port_net getBTerms] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr { min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 2000) }]
set root_y [expr { min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 1080) }]
set buffer [odb::dbInst_create $block $slice_buffer scan_enable_root_buffer]
$buffer setLocation $root_x $root_y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $net

# at the top, each slice pin gets its own buffer straight off the root,
# because a slice needs scan_en early in its own period. the slice has none.
foreach item $slice_pins {
  lassign $item x y term
  set name [[$term getInst] getName]_scan_enable
  set buffer [odb::dbInst_create $block $slice_buffer ${name}_buffer]
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $term disconnect
  $term connect $output
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect $net
}
global_connect
