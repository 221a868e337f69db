set root [file normalize [file dirname [info script]]/..]
set failures 0

proc failure { text } {
  global failures
  puts "FAIL  $text"
  incr failures
}

proc stop_on_failures { } {
  global failures
  if { $failures > 0 } {
    puts "spare_map: $failures failed, no map written"
    exit 1
  }
}

proc um { block value } {
  return [format %.3f [expr { double($value) / [$block getDbUnitsPerMicron] }]]
}

# build is a link, so paths are given from the checkout either way
proc shown { path } {
  global root
  set path [file normalize $path]
  foreach { prefix shown_as } [list [file dirname [file normalize $root/build/x]]/ build/ $root/ {}] {
    if { [string first $prefix $path] == 0 } {
      return $shown_as[string range $path [string length $prefix] end]
    }
  }
  return $path
}

# inputs
set inputs [dict create]
foreach { key variable } {top_odb SPARE_MAP_TOP_ODB slice_odb SPARE_MAP_SLICE_ODB
                          top_chains SPARE_MAP_TOP_CHAINS slice_chains SPARE_MAP_SLICE_CHAINS} {
  if { ![info exists ::env($variable)] } {
    failure "$variable is not set"
  } elseif { ![file isfile $::env($variable)] } {
    failure "missing $::env($variable)"
  } else {
    dict set inputs $key $::env($variable)
  }
}
if { ![info exists ::env(SPARE_MAP_RST)] } {
  failure "SPARE_MAP_RST is not set"
}
stop_on_failures

read_db [dict get $inputs top_odb]
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db [dict get $inputs slice_odb]
set blocks [dict create aou [ord::get_db_block] aou_slice [[$slice_db getChip] getBlock]]

# chain lengths and clocks from the stitcher's reports
set reports [dict create]
foreach level {aou aou_slice} key {top_chains slice_chains} {
  set stream [open [dict get $inputs $key]]
  set lines [split [string trimright [read $stream]] \n]
  close $stream
  if { [lrange [lindex $lines 0] 0 2] ne {chain clock flops} } {
    failure "[dict get $inputs $key]: no chain table header"
    continue
  }
  foreach line [lrange $lines 1 end] {
    if { [string trim $line] eq "" } {
      continue
    }
    if { ![regexp {^([0-9]+)\s+(\S+)\s+([0-9]+)\s+\S+\s+\S+\s*$} $line -> bit clock length] } {
      failure "[dict get $inputs $key]: unparsed line '$line'"
      continue
    }
    dict set reports $level $bit [list $clock $length]
  }
  if { ![dict exists $reports $level] } {
    failure "[dict get $inputs $key]: no chains"
  }
}
stop_on_failures

# chain pins fed by a net, through buffers and inverters
proc chain_successors { net } {
  set found {}
  set frontier [list $net]
  set seen [dict create]
  for { set depth 0 } { $depth < 64 && [llength $frontier] > 0 } { incr depth } {
    set following {}
    foreach current $frontier {
      if { [dict exists $seen $current] } {
        continue
      }
      dict set seen $current 1
      foreach bterm [$current getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
          lappend found [list port [$bterm getName] {}]
        }
      }
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if { [string match SDFH* [$master getName]] && $pin eq "SI" } {
          lappend found [list flop $inst {}]
        } elseif { [$master isBlock] && [string match scan_in* $pin] } {
          lappend found [list block $inst $pin]
        } elseif { [regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName]] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend following [$output getNet]
            }
          }
        }
      }
    }
    set frontier $following
  }
  return $found
}

# position of every flop from scan_in, a slice chain counted by its report
set positions [dict create]
dict for { level block } $blocks {
  dict for { bit entry } [dict get $reports $level] {
    lassign $entry clock length
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      failure "$level: no net on scan_in\[$bit\]"
      continue
    }
    set net [$bterm getNet]
    set count 0
    set after "scan_in\[$bit\]"
    while { 1 } {
      set found [chain_successors $net]
      if { [llength $found] != 1 } {
        failure "$level: chain $bit has [llength $found] successors after $after"
        break
      }
      lassign [lindex $found 0] kind object pin
      if { $kind eq "port" } {
        if { $object ne "scan_out\[$bit\]" } {
          failure "$level: chain $bit reaches $object"
        }
        break
      }
      if { $kind eq "block" } {
        regexp {\[([0-9]+)\]} $pin -> inner
        if { ![dict exists $reports aou_slice $inner] } {
          failure "$level: chain $bit passes [$object getName] $pin, which the slice's report lacks"
          break
        }
        incr count [lindex [dict get $reports aou_slice $inner] 1]
        set after "[$object getName] scan_out\[$inner\]"
        set net [[$object findITerm "scan_out\[$inner\]"] getNet]
      } else {
        incr count
        set name [$object getName]
        if { [dict exists $positions $level $name] } {
          failure "$level: chain $bit loops back to $name"
          break
        }
        dict set positions $level $name [list $bit $count]
        set after $name
        set net [[$object findITerm QN] getNet]
      }
      if { $net eq "NULL" } {
        failure "$level: chain $bit is open after $after"
        break
      }
    }
    if { $count != $length } {
      failure "$level: chain $bit holds $count flops, its report gives $length"
    }
  }
}
stop_on_failures

# clusters by number
proc short { master } {
  return [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
}

set rows [dict create]
set suffixes [dict create]
dict for { level block } $blocks {
  set clusters [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match spare_* $name] } {
      continue
    }
    if { ![regexp {^spare_c([0-9][0-9])_([a-z0-9_]+)_([0-9]+)$} $name -> number kind index] } {
      failure "$level: $name does not follow spare_cNN_<kind>_<n>"
      continue
    }
    dict lappend clusters $number [list $inst $kind $index]
    dict set suffixes [regsub {.*(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] {\1}] 1
  }
  if { [dict size $clusters] == 0 } {
    failure "$level: no spare clusters"
    continue
  }
  foreach number [lsort [dict keys $clusters]] {
    set xs {}
    set ys {}
    set kinds [dict create]
    set ties {}
    set flops {}
    foreach member [lsort -dictionary -index 2 [dict get $clusters $number]] {
      lassign $member inst kind index
      set master [[$inst getMaster] getName]
      if { $kind ni {hold hop clk} } {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      if { $kind eq "tie" } {
        set net NULL
        foreach iterm [$inst getITerms] {
          if { [$iterm isOutputSignal] } {
            set net [$iterm getNet]
          }
        }
        if { $net eq "NULL" } {
          failure "$level: [$inst getName] drives no net"
          continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
          if { [$iterm isInputSignal] } {
            incr loads
          }
        }
        lappend ties "tie_$index ([short $master], $loads)"
      } elseif { $kind eq "flop" } {
        lappend flops $inst
      } else {
        dict lappend kinds "$kind [short $master]" $index
      }
    }
    if { [llength $xs] == 0 } {
      failure "$level: cluster $number holds only hold, hop or clock buffers"
      continue
    }
    if { [llength $flops] != 1 } {
      failure "$level: cluster $number has [llength $flops] flops"
      continue
    }
    if { [llength $ties] == 0 } {
      failure "$level: cluster $number has no tie"
    }
    set flop [lindex $flops 0]
    set clock [[$flop findITerm CLK] getNet]
    if { $clock eq "NULL" } {
      failure "$level: [$flop getName] has no clock"
      continue
    }
    set driver ""
    foreach iterm [$clock getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver "[[$iterm getInst] getName] ([short [[[$iterm getInst] getMaster] getName]])"
      }
    }
    foreach bterm [$clock getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set driver "port [$bterm getName]"
      }
    }
    if { $driver eq "" } {
      failure "$level: clock net [$clock getName] of [$flop getName] has no driver"
      continue
    }
    if { ![dict exists $positions $level [$flop getName]] } {
      failure "$level: [$flop getName] is on no chain"
      continue
    }
    lassign [dict get $positions $level [$flop getName]] bit position
    set cells {}
    set holds {}
    foreach key [lsort [dict keys $kinds]] {
      lassign $key kind master
      set text "[llength [dict get $kinds $key]] $kind ($master)"
      if { $kind in {hold hop clk} } {
        lappend holds $text
      } else {
        lappend cells $text
      }
    }
    set cells [concat $cells $holds]
    dict lappend rows $level [list $number \
      "[um $block [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]]\
       [um $block [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]" \
      [join $cells ", "] \
      [join $ties ", "] \
      "[$flop getName] ([short [[$flop getMaster] getName]])" \
      [$clock getName] $driver \
      "$bit ([lindex [dict get $reports $level $bit] 0])" \
      "$position of [lindex [dict get $reports $level $bit] 1]"]
  }
}
stop_on_failures

# copies of the slice at the top
set copies {}
foreach inst [[dict get $blocks aou] getInsts] {
  if { [[$inst getMaster] getName] eq "aou_slice" } {
    lappend copies "[$inst getName] in [$inst getOrient]"
  }
}

# the document
set lines {}
lappend lines "Spare-cell map" "==============" ""
lappend lines "This file is generated by ``scripts/spare_map.tcl`` through ``make spare-map`` from the routed databases\
  ``[shown [dict get $inputs top_odb]]`` and ``[shown [dict get $inputs slice_odb]]`` and the chain reports\
  ``[shown [dict get $inputs top_chains]]`` and ``[shown [dict get $inputs slice_chains]]``, and is not edited by hand." ""
lappend lines "Both levels carry clusters of spare cells, so that a logic fix can be made in metal alone.\
  Each cluster holds one scan flop, gates whose inputs are held low by tie cells next to them, and the hold buffers\
  of its re-stitched scan hops, which stand by the flops of those hops. A hop longer than 15 um has a hop buffer\
  beside its driver, and a spare flop more than 30 um from its leaf's driver is clocked by a copy of that driver\
  (clk) beside it. Gate outputs are open.\
  The slice has [llength [dict get $rows aou_slice]] clusters. The top holds [llength $copies] copies of the slice\
  ([join $copies {, }]), each with the slice's clusters, and [llength [dict get $rows aou]] clusters of its own." ""
set named {}
foreach suffix [lsort [dict keys $suffixes]] {
  lappend named "``$suffix``"
}
if { [llength $named] == 1 } {
  set suffix_text "Masters are given without their common suffix [lindex $named 0]."
} else {
  set suffix_text "Masters are given without their suffix, which is one of [join $named {, }]."
}
lappend lines "The centre of a cluster is the midpoint of the bounding box of its cells other than hold, hop and clock buffers,\
  in um from the lower-left corner of the level's die. $suffix_text\
  Each tie is given with the number of inputs that it drives. The flop is clocked from the leaf net given, whose\
  driver follows it. Its position counts the flops of its chain from ``scan_in``, starting at 1, and a top chain\
  that runs through a slice counts that slice chain's flops." ""

foreach level {aou aou_slice} title {"Top level" "Slice"} {
  set block [dict get $blocks $level]
  set die [$block getDieArea]
  lappend lines $title [string repeat - [string length $title]] ""
  lappend lines "The die is [um $block [$die dx]] x [um $block [$die dy]] um." ""
  lappend lines ".. list-table::" "   :header-rows: 1" ""
  set header {Cluster "Centre (um)" Cells "Ties (master, inputs)" Flop "Clock leaf" "Leaf driver" "Chain (clock)" Position}
  foreach row [concat [list $header] [dict get $rows $level]] {
    set prefix "   * - "
    foreach value $row {
      lappend lines "$prefix$value"
      set prefix "     - "
    }
  }
  lappend lines ""
}
set stream [open $::env(SPARE_MAP_RST) w]
puts -nonewline $stream [join $lines \n]
close $stream
foreach level {aou aou_slice} {
  puts "spare_map: $level [llength [dict get $rows $level]] clusters"
}
puts "spare_map: written to $::env(SPARE_MAP_RST)"
