# the D_NET names are read from the spef itself, because the tool files a
# slice net on a port under the top net, where it cannot be told apart.
proc check_parasitics { level nets spef } {
  set names [dict create]
  set named [dict create]
  set section ""
  set stream [open $spef]
  while { [gets $stream line] >= 0 } {
    if { [string index $line 0] != "*" } {
      continue
    }
    set words [split $line]
    set first [lindex $words 0]
    if { $first == "*D_NET" } {
      set name [lindex $words 1]
      if { [dict exists $names $name] } {
        set name [dict get $names $name]
      }
      dict set named [string map {\\ {}} $name] 1
    } elseif { $section == "NAME_MAP" && [regexp {^\*\d+$} $first] } {
      dict set names $first [lindex $words 1]
    } elseif { [regexp {^\*[A-Z_]+$} $first] } {
      set section [string range $first 1 end]
    }
  }
  close $stream

  set connected 0
  set missing {}
  foreach net $nets {
    set drivers 0
    set loads 0
    set pins [$net pin_iterator]
    while { [$pins has_next] } {
      set pin [$pins next]
      if { [$pin is_hierarchical] } {
        set direction [get_property $pin direction]
        incr drivers [expr { $direction in {output bidirect tristate} }]
        incr loads [expr { $direction in {input bidirect} }]
      } else {
        incr drivers [$pin is_driver]
        incr loads [$pin is_load]
      }
    }
    $pins finish
    # the level's own ports reach their nets through terms
    set terms [$net term_iterator]
    while { [$terms has_next] } {
      set direction [get_property [[$terms next] pin] direction]
      incr drivers [expr { $direction in {input bidirect} }]
      incr loads [expr { $direction in {output bidirect tristate} }]
    }
    $terms finish
    if { $drivers > 0 && $loads > 0 } {
      incr connected
      if { ![dict exists $named [get_name $net]] } {
        lappend missing [get_name $net]
      }
    }
  }
  puts "parasitics $level: $connected nets with a driver and a load, [llength $missing] of them without a D_NET in [file tail $spef]"
  if { [llength $missing] > 0 } {
    fail "$level: [llength $missing] of $connected nets without parasitics in $spef ([join [lrange $missing 0 4] {, }])"
  }
}
