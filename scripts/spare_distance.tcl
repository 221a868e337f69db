set limit_um 30.0

proc failure { text } {
  puts "spare_distance: $text"
  puts "spare_distance FAIL"
  exit 1
}

proc um { value } {
  global units
  return [format %.3f [expr { double($value) / $units }]]
}

if { ![info exists ::env(SPARE_ODB)] || ![file isfile $::env(SPARE_ODB)] } {
  failure "no database in SPARE_ODB"
}
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "spare_distance: [$block getName] from $::env(SPARE_ODB)"

# spare cells by cluster, and the level's own standard cells
set clusters [dict create]
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set placed [expr { [$inst getPlacementStatus] ni {NONE UNPLACED} }]
  if { [string match spare_* $name] } {
    if { ![regexp {^spare_c([0-9][0-9])_([a-z0-9_]+)_([0-9]+)$} $name -> number kind index] } {
      failure "$name does not follow spare_cNN_<kind>_<n>"
    }
    if { !$placed } {
      failure "$name is not placed"
    }
    dict lappend clusters $number [list $inst $kind [$master getName]]
    continue
  }
  if { !$placed || [$master isBlock] || ![string match CORE* [$master getType]]
       || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  lappend cells [list $name [$master getName] \
    [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
if { [llength $cells] == 0 } {
  failure "no placed standard cells"
}

# cluster centres, from the gates, flop and ties. hold, hop and clock
# buffers are left out: they stand beside the scan input that they mend,
# the driver of a long hop or the driver of the leaf that they copy, up to
# 90 um from the cluster
proc centre { members } {
  set xs {}
  set ys {}
  foreach member $members {
    lassign $member inst kind
    if { $kind in {hold hop clk} } {
      continue
    }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
}

proc centres { clusters } {
  set found [dict create]
  dict for { number members } $clusters {
    set point [centre $members]
    if { $point ne {} } {
      dict set found $number $point
    }
  }
  return $found
}

# one cluster taken out in this session only, to show the check failing.
# SPARE_REMOVE names it, or "worst" takes the one whose loss raises the
# largest distance most
if { [info exists ::env(SPARE_REMOVE)] && $::env(SPARE_REMOVE) ne "" } {
  set points [centres $clusters]
  if { [dict size $points] < 2 } {
    failure "fewer than two clusters, none can be removed"
  }
  set removed $::env(SPARE_REMOVE)
  if { $removed eq "worst" } {
    # nearest and second nearest cluster of every cell
    set raised [dict create]
    foreach cell $cells {
      lassign $cell name master x y
      set first {}
      set second {}
      dict for { number point } $points {
        set distance [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
        if { $first eq {} || $distance < [lindex $first 1] } {
          set second $first
          set first [list $number $distance]
        } elseif { $second eq {} || $distance < [lindex $second 1] } {
          set second [list $number $distance]
        }
      }
      lassign $first number distance
      if { ![dict exists $raised $number] || [dict get $raised $number] < [lindex $second 1] } {
        dict set raised $number [lindex $second 1]
      }
    }
    set worst -1
    dict for { number distance } $raised {
      if { $distance > $worst } {
        set worst $distance
        set removed $number
      }
    }
    puts "spare_distance: cluster $removed removed, its cells then up to [um $worst] um from another cluster"
  } elseif { ![dict exists $clusters $removed] } {
    failure "no cluster $removed to remove"
  } else {
    puts "spare_distance: cluster $removed removed"
  }
  # the stage marks spares and the clock and scan nets dont_touch, which
  # odb enforces on delete as well
  foreach member [dict get $clusters $removed] {
    set inst [lindex $member 0]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
  }
  dict unset clusters $removed
}

# every cluster holds a scan flop and a tie
set failed 0
if { [dict size $clusters] == 0 } {
  failure "no spare clusters (spare_cNN_*)"
}
puts "spare_distance: [dict size $clusters] clusters, [llength $cells] standard cells, limit $limit_um um"
set points [centres $clusters]
foreach number [lsort [dict keys $clusters]] {
  set members [dict get $clusters $number]
  set kinds [dict create]
  foreach member $members {
    lassign $member inst kind master
    dict lappend kinds $kind $master
  }
  set holds 0
  foreach kind {hold hop clk} {
    if { [dict exists $kinds $kind] } {
      incr holds [llength [dict get $kinds $kind]]
    }
  }
  if { ![dict exists $points $number] } {
    puts "spare_distance: cluster $number holds only hold, hop or clock buffers"
    set failed 1
    continue
  }
  lassign [dict get $points $number] x y
  set hold_text [expr { $holds == 1 ? "1 hold, hop or clock buffer" : "$holds hold, hop or clock buffers" }]
  puts "cluster $number centre [um $x] [um $y] um, [expr { [llength $members] - $holds }] cells and $hold_text"
  foreach { kind pattern } {flop SDFH* tie TIELO*} {
    if { ![dict exists $kinds $kind] } {
      puts "spare_distance: cluster $number has no $kind"
      set failed 1
    } elseif { [lsearch -not -glob [dict get $kinds $kind] $pattern] >= 0 } {
      puts "spare_distance: cluster $number has a $kind that is not a $pattern cell ([dict get $kinds $kind])"
      set failed 1
    }
  }
}

# distance from every cell to its nearest cluster
set limit [expr { $limit_um * $units }]
set largest -1
set beyond 0
foreach cell $cells {
  lassign $cell name master x y
  set nearest {}
  dict for { number point } $points {
    set distance [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
    if { $nearest eq {} || $distance < [lindex $nearest 1] } {
      set nearest [list $number $distance]
    }
  }
  lassign $nearest number distance
  if { $distance > $limit } {
    incr beyond
  }
  if { $distance > $largest } {
    set largest $distance
    set worst [list $name $master $x $y $number]
  }
}
lassign $worst name master x y number
puts "spare_distance: largest distance [um $largest] um, from $name ($master) at [um $x] [um $y] um\
  to cluster $number"
if { $beyond > 0 } {
  puts "spare_distance: $beyond cells lie more than $limit_um um from their nearest cluster"
  set failed 1
}
if { $failed } {
  puts "spare_distance FAIL"
  exit 1
}
puts "spare_distance PASS"
