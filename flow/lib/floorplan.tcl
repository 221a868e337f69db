proc port_names { args } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# nearest track of a layer to a coordinate along an edge, in microns
proc track_position { layer_name position } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] == "HORIZONTAL" } {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set target [ord::microns_to_dbu $position]
  set track [expr { round(double($target - $origin) / $step) }]
  return [ord::dbu_to_microns [expr { $origin + $track * $step }]]
}

# ports in order along one die edge, from start by pitch (negative runs down
# or left), cycling through the layers
proc place_port_row { ports side start pitch layers } {
  set die [[ord::get_db_block] getDieArea]
  set position $start
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    set along [track_position $layer $position]
    switch $side {
      east {
        set location [list [ord::dbu_to_microns [$die xMax]] $along]
        set size [list 0.24 $width]
      }
      west {
        set location [list [ord::dbu_to_microns [$die xMin]] $along]
        set size [list 0.24 $width]
      }
      north {
        set location [list $along [ord::dbu_to_microns [$die yMax]]]
        set size [list $width 0.24]
      }
      south {
        set location [list $along [ord::dbu_to_microns [$die yMin]]]
        set size [list $width 0.24]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr { $position + $pitch }]
    incr index
  }
  return $position
}

proc check_ports_placed { } {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
      continue
    }
    if { [llength [$bterm getBPins]] == 0 } {
      lappend missing [$bterm getName]
    }
  }
  if { [llength $missing] > 0 } {
    utl::error FLW 920 "ports without a pin: $missing"
  }
}

# place a macro by name, keeping its pins on their tracks, with a keep-out
# ring of the given width recorded on the instance
proc place_macro_with_halo { name x y orientation halo } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  set width [ord::microns_to_dbu $halo]
  odb::dbBox_create $inst $width $width $width $width
}

proc instances_of { master_name } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# largest multiple of step at or below value, in microns
proc snap_down { value step } {
  set grid [ord::microns_to_dbu $step]
  return [ord::dbu_to_microns [expr { [ord::microns_to_dbu $value] / $grid * $grid }]]
}

# smallest multiple of step at or above value, in microns
proc snap_up { value step } {
  set grid [ord::microns_to_dbu $step]
  return [ord::dbu_to_microns [expr { -(-[ord::microns_to_dbu $value] / $grid) * $grid }]]
}
