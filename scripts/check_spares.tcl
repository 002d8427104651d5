# Spare cells of a layout: kinds per island, tie connections and open outputs,
# islands that the level's settings name, and the reach of every register.
# Reads the DEF in CHECK_DEF with the settings of FLOW_LEVEL. Spares named in
# SPARES_USED (patterns) may be wired into the logic; any other spare that the
# logic drives or loads fails. Ends with SPARES PASS or SPARES FAIL.

set flow [file normalize [file dirname [info script]]/../flow]
source $flow/common.tcl
source $flow/spares.tcl

set used_patterns {}
if {[info exists ::env(SPARES_USED)]} {
  set used_patterns $::env(SPARES_USED)
}

read_libraries slow
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set faults 0

proc fault {message} {
  global faults
  puts "SPARES FAIL: $message"
  incr faults
}

proc listed_as_used {name} {
  foreach pattern $::used_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Spares by island and kind, from their names
set kinds {}
foreach {kind cell count} $spare_kinds {
  lappend kinds $kind
  set expected($kind) $count
  set kind_cell($kind) $cell
}
set name_pattern "^${spare_prefix}(.+)_([join [concat $kinds tiehigh tielow] |])_(\[0-9\]+)\$"
set islands {}
set spare_area 0.0
set unparsed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}* $name]} {
    continue
  }
  if {![regexp $name_pattern $name -> island kind index]} {
    fault "spare $name does not name its island and kind"
    incr unparsed
    continue
  }
  if {[lsearch -exact $islands $island] < 0} {
    lappend islands $island
  }
  lappend members($island) $inst
  lappend cells($island,$kind) $inst
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[info exists kind_cell($kind)] && [$master getName] ne $kind_cell($kind)} {
    fault "spare $name is a [$master getName], planned $kind_cell($kind)"
  }
}

# Every planned island is there, with every kind
foreach {island patterns} $spare_islands {
  if {[lsearch -exact $islands $island] < 0} {
    fault "island $island (registers $patterns) has no spare cells"
  }
}

# A spare is unused while each input comes from a spare tie of its island and
# its outputs drive nothing
proc tie_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
      if {[regexp "^$::spare_prefix.*_tie(high|low)_\[0-9\]+\$" [$driver getName]]} {
        return [$driver getName]
      }
      return "logic [$driver getName]"
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return "port [[lindex [$net getBTerms] 0] getName]"
  }
  return "nothing"
}

proc output_loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

set used {}
set table {}
foreach island [lsort $islands] {
  set row [list $island]
  set free_total 0
  foreach kind [concat $kinds tiehigh tielow] {
    set free 0
    set count 0
    if {[info exists cells($island,$kind)]} {
      foreach inst $cells($island,$kind) {
        incr count
        set name [$inst getName]
        set wired {}
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
          }
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isInputSignal]} {
            set source [tie_source $iterm]
            if {![string match ${spare_prefix}${island}_tie* $source]} {
              lappend wired "$pin from $source"
            }
          } elseif {[string match tie* $kind]} {
            set loads [output_loads $iterm]
            if {$loads > $spare_tie_fanout} {
              fault "tie $name drives $loads loads, more than $spare_tie_fanout"
            }
            foreach other [[$iterm getNet] getITerms] {
              set load [[$other getInst] getName]
              if {$other ne $iterm && ![string match ${spare_prefix}${island}_* $load]} {
                lappend wired "$pin to [$other getInst] [[$other getMTerm] getName]"
                break
              }
            }
          } elseif {[output_loads $iterm] > 0} {
            lappend wired "$pin drives [output_loads $iterm] loads"
          }
        }
        if {[llength $wired] == 0} {
          incr free
        } elseif {[listed_as_used $name]} {
          lappend used [list $name $wired]
        } else {
          fault "spare $name is wired into the logic: [join $wired {, }]"
        }
      }
    }
    if {![string match tie* $kind] && $count != $expected($kind)} {
      fault "island $island holds $count $kind, planned $expected($kind)"
    }
    lappend row "$free/$count"
    incr free_total $free
  }
  lappend table $row
}

# Reach: every register within spare_reach of an island's nearest cell
set worst 0.0
set worst_register ""
set registers 0
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_name $cell]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  incr registers
  set place [inst_center $inst]
  set nearest ""
  foreach island $islands {
    foreach spare $members($island) {
      set distance [manhattan $place [inst_center $spare]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest eq ""} {
    break
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register [$inst getName]
  }
}
if {$registers == 0} {
  fault "no registers found"
} elseif {[llength $islands] == 0} {
  fault "no spare cells found"
} elseif {$worst > $spare_reach} {
  fault [format "register %s lies %.0f um from the nearest spare, more than %.0f um" $worst_register $worst $spare_reach]
}

# Table: free of planned, for each kind
puts [format "%-14s %s" island [join [lmap kind [concat $kinds tiehigh tielow] {format %-8s $kind}] ""]]
foreach row $table {
  puts [format "%-14s %s" [lindex $row 0] [join [lmap cell [lrange $row 1 end] {format %-8s $cell}] ""]]
}
# The gate, if any, ahead of a used spare flop's clock
proc clock_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return "the ungated tree"
    }
    if {[regexp {^sg13g2_tie} [[$driver getMaster] getName]]} {
      return ""
    }
    if {[is_bank_gate $driver]} {
      return "gate [$driver getName]"
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return "the ungated tree"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "the ungated tree"
}

foreach entry $used {
  set clocked [clock_gate_of [$block findInst [lindex $entry 0]]]
  if {$clocked ne ""} {
    set clocked " (clocked by $clocked)"
  }
  puts "used: [lindex $entry 0]: [join [lindex $entry 1] {, }]$clocked"
}
foreach pattern $used_patterns {
  set matched 0
  foreach entry $used {
    if {[string match $pattern [lindex $entry 0]]} {
      set matched 1
    }
  }
  if {!$matched} {
    fault "no used spare matches $pattern"
  }
}
set count 0
foreach island $islands {
  incr count [llength $members($island)]
}
set summary [format "%d islands, %d spare cells, %.1f um2, %d used; %d registers within %.0f um (furthest %.0f um)" \
  [llength $islands] $count $spare_area [llength $used] $registers $spare_reach $worst]
if {$faults > 0} {
  puts "SPARES FAIL: $faults faults; $summary"
  exit 1
}
puts "SPARES PASS: $summary"
