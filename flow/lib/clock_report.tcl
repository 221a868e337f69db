# insertion delay and skew by sink kind
# the late arrival of a pin comes from the slow corner and the early one from
# the fast corner, so each column below belongs to one corner.
proc clock_insertion_report { file_name } {
  set sinks [dict create flops {} gates {} macros {}]
  foreach pin [all_registers -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if { [$master isBlock] } {
      continue
    } elseif { [string match ICG* [$master getName]] } {
      dict lappend sinks gates $pin
    } else {
      dict lappend sinks flops $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach term [$inst getITerms] {
        if { [[$term getMTerm] getSigType] == "CLOCK" } {
          dict lappend sinks macros [get_pins [$inst getName]/[[$term getMTerm] getName]]
        }
      }
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input"] {
    if { [get_property $pin is_clock] } {
      dict lappend sinks gates $pin
    }
  }

  set stream [open $file_name w]
  foreach {corner side} {slow max fast min} {
    dict for {kind pins} $sinks {
      if { ![llength $pins] } {
        continue
      }
      set arrivals {}
      foreach pin $pins {
        lappend arrivals [get_property $pin arrival_${side}_rise]
      }
      set first [tcl::mathfunc::min {*}$arrivals]
      set last [tcl::mathfunc::max {*}$arrivals]
      set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
      set line [format "%-4s %-6s %5d pins  insertion %6.1f to %6.1f ps  mean %6.1f ps  spread %5.1f ps" \
        $corner $kind [llength $pins] $first $last $mean [expr { $last - $first }]]
      puts "clock: $line"
      puts $stream $line
    }
  }
  close $stream
}
