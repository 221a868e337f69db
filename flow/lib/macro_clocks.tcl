# memory clock gates
# the tree builder gives every gate that drives a memory a macro tree of its
# own, tapped early to make up for the gate, and delays the register tree to
# match. the gates are taken off the clock here and hung on the register
# tree's leaves once it is built (clock.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::macro_gates {}

foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set memory_pins {}
  foreach term [$output getITerms] {
    if { [[[$term getInst] getMaster] isBlock] } {
      lappend memory_pins $term
    }
  }
  if { ![llength $memory_pins] } {
    continue
  }

  # clock buffer at the memory pin
  # a memory clock pin loads about 25 fF, and ICGx1 alone drives it with a
  # slew of about 450 ps at the slow corner.
  set pin [lindex $memory_pins 0]
  set pin_box [$pin getBBox]
  set memory_box [[$pin getInst] getBBox]
  if { [$pin_box xMin] - [$memory_box xMin] < [$memory_box xMax] - [$pin_box xMax] } {
    set x [expr { [$memory_box xMin] / double($dbu) - 2.5 }]
    set gate_x [expr { $x - 2.0 }]
  } else {
    set x [expr { [$memory_box xMax] / double($dbu) + 1.5 }]
    set gate_x [expr { $x + 1.5 }]
  }
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]

  # the gate moves beside the buffer, so that it drives no long wire
  $inst setLocation [expr { round($gate_x * $dbu) }] [expr { round($y * $dbu) }]
  insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -net [$output getName] \
    -location [list $x $y] -buffer_name [regsub {u_icg$} [$inst getName] clock_buffer] \
    -net_name [regsub {u_icg$} [$inst getName] buffered_clock]

  set clock_pin [$inst findITerm CLK]
  lappend ::macro_gates [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "clock: [llength $::macro_gates] memory clock gates off the tree"
