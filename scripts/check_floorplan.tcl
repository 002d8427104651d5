# Holds a placed design and the flow's settings to the floorplan and scan
# targets. Reads the DEF in CHECK_DEF with the settings of FLOW_LEVEL, prints
# one line for each fault, and exits 1 if there is any.

set flow [file normalize [file dirname [info script]]/../flow]
source $flow/common.tcl

read_libraries slow
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0
set row_height 3.78

proc fault {message} {
  global faults
  puts "CHECK FAIL: $message"
  incr faults
}

proc pass {message} {
  puts "check: $message"
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc standard_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore]} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return ""
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]]]
}

# Each matching signal port lies on the given edge, on one of the layers,
# and between x_low and x_high (the whole edge if not given).
proc check_pin_side {patterns edge layers {x_low -1e9} {x_high 1e9} {what ""}} {
  global die
  set ports [ports_matching $patterns]
  if {[llength $ports] == 0} {
    fault "no ports match $patterns"
    return
  }
  set bad 0
  foreach port $ports {
    set box [pin_box $port]
    if {$box eq ""} {
      fault "port $port has no pin"
      incr bad
      continue
    }
    lassign $box layer x0 y0 x1 y1
    set on_edge [expr {
      ($edge eq "bottom" && abs($y0 - [um [$die yMin]]) < 0.01) ||
      ($edge eq "top" && abs($y1 - [um [$die yMax]]) < 0.01) ||
      ($edge eq "left" && abs($x0 - [um [$die xMin]]) < 0.01) ||
      ($edge eq "right" && abs($x1 - [um [$die xMax]]) < 0.01)}]
    if {!$on_edge} {
      fault "port $port is not on the $edge edge"
      incr bad
    } elseif {[lsearch -exact $layers $layer] < 0} {
      fault "port $port is on $layer, not on $layers"
      incr bad
    } elseif {$edge eq "top" || $edge eq "bottom"} {
      set x [expr {($x0 + $x1) / 2}]
      if {$x < $x_low || $x > $x_high} {
        fault [format "port %s at x %.2f lies outside %.2f to %.2f%s" $port $x $x_low $x_high $what]
        incr bad
      }
    }
  }
  if {$bad == 0} {
    pass "[llength $ports] ports $patterns on the $edge edge"
  }
}

# Scan chains
# Each chain is traced from its scan input through SCD pins, lockup latches
# and buffers to a scan output. At the top a chain may pass through a
# channel, whose own check covers its inside.

proc scan_flop {inst} {
  return [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]
}

proc scan_latch {inst} {
  return [regexp {^sg13g2_dllrq} [[$inst getMaster] getName]]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Root of the clock on a pin: a port or the cell that is not a buffer
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [plain_name [lindex [$net getBTerms] 0]]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    # A register bank's gate belongs to the tree that clocks it
    if {$driver ne "" && [is_bank_gate $driver]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|clkbuf|dlygate)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? [plain_name $net] : [plain_name $driver]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "-"
}

# Scan loads of a net, through buffers: SCD pins, latch inputs, channel
# scan inputs and scan output ports, as {kind object}
proc scan_loads {net {depth 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[scan_flop $inst] && $pin eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[scan_latch $inst] && $pin eq "D"} {
      lappend loads [list latch $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend loads [list block $iterm]
    } elseif {$depth < 64 && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output [expr {$depth + 1}]]
      }
    }
  }
  return $loads
}

proc sync_stage {inst} {
  if {[regexp {^(.*)\.stage\[(\d+)\]\$[^.]*$} [plain_name $inst] -> prefix index]} {
    return [list $prefix $index]
  }
  return ""
}

proc check_scan {expected_chains longest} {
  set block [ord::get_db_block]
  set flops {}
  # Spare flops stay off the chains by name (the plan, Spare cells)
  set plain 0
  set spares 0
  foreach inst [standard_cells] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      incr spares
    } elseif {[regexp {^sg13g2_df} $master]} {
      incr plain
    } elseif {[scan_flop $inst]} {
      lappend flops $inst
    }
  }
  if {$plain > 0} {
    fault "$plain registers are not scan flops"
  } else {
    pass "all [llength $flops] registers are scan flops; $spares spare cells left out of the chains"
  }

  # Last stage of each synchronizer
  array set last_stage {}
  foreach inst $flops {
    set stage [sync_stage $inst]
    if {$stage ne ""} {
      lassign $stage prefix index
      if {![info exists last_stage($prefix)] || $index > $last_stage($prefix)} {
        set last_stage($prefix) $index
      }
    }
  }

  set own {}
  set through {}
  set lockups 0
  set on_chain 0
  set blocks [lsort -command compare_instance_names [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm {scan_in[0]}] ne "NULL" ? $inst : [continue]}
  }]]
  foreach port [ports_matching {scan_in*}] {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL" || [llength [scan_loads $net]] == 0} {
      continue
    }
    set elements {}
    set ended ""
    for {set steps 0} {$steps <= [llength $flops] + 100} {incr steps} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fault "scan chain from $port [expr {[llength $loads] ? "forks" : "stops"}] at net [plain_name $net]"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set ended [$object getName]
        break
      }
      lappend elements [list $kind $object]
      if {$kind eq "block"} {
        set net [[[$object getInst] findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]] getNet]
      } else {
        set net [[$object findITerm Q] getNet]
      }
      if {$net eq "NULL"} {
        fault "scan chain from $port stops at [plain_name $object]"
        break
      }
    }
    if {$ended eq ""} {
      continue
    }
    regexp {\[(\d+)\]} $port -> in_index
    regexp {\[(\d+)\]} $ended -> out_index
    if {$in_index != $out_index} {
      fault "scan chain from $port ends at $ended"
    }

    # A chain through a channel enters the pin of its own number
    if {[llength $elements] == 1 && [lindex $elements 0 0] eq "block"} {
      set iterm [lindex $elements 0 1]
      regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> pin_index
      set per_block [llength [lsearch -all -glob [lmap term [[[$iterm getInst] getMaster] getMTerms] {$term getName}] scan_in*]]
      set position [lsearch -exact $blocks [$iterm getInst]]
      if {$pin_index != $in_index % $per_block || $position != $in_index / $per_block} {
        fault "$port reaches [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
      }
      lappend through $port
      continue
    }

    # Own chain: lockups between trees, synchronizers whole
    set length 0
    set ahead ""
    set latch ""
    foreach element $elements {
      lassign $element kind object
      if {$kind eq "block"} {
        fault "scan chain from $port mixes a channel with own registers"
        continue
      }
      if {$kind eq "latch"} {
        if {$latch ne "" || $ahead eq ""} {
          fault "lockup latch [plain_name $object] does not follow a flop"
        } elseif {[clock_root [$object findITerm GATE_N]] ne [clock_root [$ahead findITerm CLK]]} {
          fault "lockup latch [plain_name $object] is not clocked by the tree of [plain_name $ahead]"
        }
        set latch $object
        incr lockups
        continue
      }
      incr length
      if {$ahead ne ""} {
        set changes [expr {[clock_root [$ahead findITerm CLK]] ne [clock_root [$object findITerm CLK]]}]
        if {$changes && $latch eq ""} {
          fault "scan chain from $port passes from [plain_name $ahead] to [plain_name $object], another clock tree, without a lockup latch"
        } elseif {!$changes && $latch ne ""} {
          fault "lockup latch [plain_name $latch] lies between flops of one clock tree"
        }
        set before [sync_stage $ahead]
        set after [sync_stage $object]
        if {$before ne "" && [lindex $before 1] < $last_stage([lindex $before 0])
            && ($latch ne "" || $after ne [list [lindex $before 0] [expr {[lindex $before 1] + 1}]])} {
          fault "scan chain leaves synchronizer [lindex $before 0] from stage [lindex $before 1]"
        }
        if {$after ne "" && [lindex $after 1] > 0
            && ($before ne [list [lindex $after 0] [expr {[lindex $after 1] - 1}]])} {
          fault "scan chain enters synchronizer [lindex $after 0] at stage [lindex $after 1]"
        }
      } else {
        set first [sync_stage $object]
        if {$first ne "" && [lindex $first 1] > 0} {
          fault "scan chain enters synchronizer [lindex $first 0] at stage [lindex $first 1]"
        }
      }
      set ahead $object
      set latch ""
    }
    if {$latch ne ""} {
      fault "scan chain from $port ends on lockup latch [plain_name $latch]"
    }
    if {$ahead ne ""} {
      set last [sync_stage $ahead]
      if {$last ne "" && [lindex $last 1] < $last_stage([lindex $last 0])} {
        fault "scan chain from $port ends on stage [lindex $last 1] of synchronizer [lindex $last 0]"
      }
    }
    incr on_chain $length
    lappend own [list $port $length]
  }

  if {[llength $own] == 0 && [llength $through] == 0} {
    fault "scan chains are not stitched"
    return
  }
  if {$on_chain != [llength $flops]} {
    fault "[expr {[llength $flops] - $on_chain}] of [llength $flops] scan flops are on no chain"
  }
  if {[llength $own] != $expected_chains} {
    fault "[llength $own] scan chains of own registers, planned $expected_chains"
  }
  if {[llength $own] > 0} {
    set lengths [lmap chain $own {lindex $chain 1}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set most [tcl::mathfunc::max {*}$lengths]
    set spread [expr {100.0 * ($most - $shortest) / max($most, 1)}]
    set message [format "%d scan chains of %d to %d flops (%.1f%% apart), %d lockup latches" \
      [llength $own] $shortest $most $spread $lockups]
    if {$most > $longest} {
      fault "$message: over $longest"
    } elseif {$spread > 10.0} {
      fault "$message: more than 10% apart"
    } else {
      pass $message
    }
  }
  if {[llength $blocks] > 0} {
    set expected 0
    foreach inst $blocks {
      incr expected [llength [lsearch -all -glob [lmap term [[$inst getMaster] getMTerms] {$term getName}] scan_in*]]
    }
    if {[llength $through] != $expected} {
      fault "[llength $through] scan chains pass through the channels, planned $expected"
    } else {
      pass "$expected scan chains pass through the channels, each from its own ports"
    }
  }
}

# Layers: signals end at the level's top layer, supplies have pins on their own
proc check_layers {top_signal_layer supply_layer} {
  global signal_layers
  set highest [lindex [split $signal_layers -] end]
  if {$highest ne $top_signal_layer} {
    fault "signal routing reaches $highest, not $top_signal_layer"
  } else {
    pass "signal routing layers $signal_layers"
  }
  set top_level [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set kind [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$kind eq "POWER" || $kind eq "GROUND"} {
          if {[$layer getName] ne $supply_layer} {
            fault "supply pin [$bterm getName] on [$layer getName], not on $supply_layer"
            return
          }
        } elseif {[$layer getRoutingLevel] > $top_level} {
          fault "pin [$bterm getName] on [$layer getName], above $top_signal_layer"
        }
      }
    }
  }
}

proc utilization {growth} {
  set core [[ord::get_db_block] getCoreArea]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  return [list [expr {($cells + $macros) / $core_area}] \
    [expr {($cells * (1.0 + $growth) + $macros) / $core_area}]]
}

if {$level eq "nfc_channel"} {
  # Utilization with the area that the trees and repairs will add. One row
  # of the outline moves it by target / rows, so it can be held no closer.
  lassign [utilization $placed_cell_growth] placed final
  set core [[ord::get_db_block] getCoreArea]
  set rows [expr {round([um [$core dy]] / $row_height)}]
  set tolerance [expr {$target_utilization / $rows}]
  set message [format "utilization %.1f%% placed, %.2f%% with %.1f%% more cell area (target %.0f%% within %.2f points, what one of %d rows moves it)" \
    [expr {100 * $placed}] [expr {100 * $final}] [expr {100 * $placed_cell_growth}] \
    [expr {100 * $target_utilization}] [expr {100 * $tolerance}] $rows]
  if {abs($final - $target_utilization) > $tolerance} {
    fault $message
  } else {
    pass $message
  }

  # SRAMs against the north edge at both corners, pins facing south
  set srams [lsort -command compare_instance_names [macros_of $sram_master]]
  if {[llength $srams] != 2} {
    fault "[llength $srams] burst SRAMs, planned 2"
  }
  set west ""
  set east ""
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$sram getOrient] ne "R0"} {
      fault "SRAM [$sram getName] is in [$sram getOrient], not R0 with its pins facing south"
    }
    if {[um [expr {[$core yMax] - [$box yMax]}]] >= $row_height} {
      fault "SRAM [$sram getName] is not against the north edge"
    }
    if {[$box xMin] == [$core xMin]} {
      set west $sram
    } elseif {[um [expr {[$core xMax] - [$box xMax]}]] < 0.48} {
      set east $sram
    } else {
      fault "SRAM [$sram getName] is at neither corner"
    }
  }

  # Keep-outs: no cell within the keep-out of an SRAM
  foreach sram $srams {
    set box [$sram getBBox]
    set margin [dbu $sram_keepout]
    set close 0
    foreach inst [standard_cells] {
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMax] + $margin && [$cell xMax] > [$box xMin] - $margin
          && [$cell yMin] < [$box yMax] + $margin && [$cell yMax] > [$box yMin] - $margin} {
        incr close
      }
    }
    if {$close > 0} {
      fault "$close cells within the $sram_keepout um keep-out of [$sram getName]"
    } else {
      pass "keep-out of $sram_keepout um around [$sram getName] is clear"
    }
  }

  # Pins by prefix
  if {$west ne "" && $east ne ""} {
    set gap_low [um [[$west getBBox] xMax]]
    set gap_high [um [[$east getBBox] xMin]]
    set middle [expr {($gap_low + $gap_high) / 2}]
    check_pin_side [concat $north_pins_west $north_pins_east $clock_pins] top $pin_layers \
      $gap_low $gap_high " (the gap between the SRAMs)"
    check_pin_side $clock_pins top $pin_layers [expr {$middle - 10}] [expr {$middle + 10}] \
      " (the middle of the gap)"
  }
  check_pin_side $phy_pins bottom $pin_layers

  # PHY port registers near their pins
  set far 0
  set registers 0
  foreach port [ports_matching $phy_pins] {
    lassign [pin_box $port] - x0 y0 x1 y1
    foreach inst [port_registers [list $port]] {
      incr registers
      lassign [$inst getLocation] x y
      set distance [expr {abs([um $x] - ($x0 + $x1) / 2) + abs([um $y] - $y0)}]
      if {$distance > $phy_register_reach} {
        incr far
      }
    }
  }
  if {$registers == 0} {
    fault "no PHY port registers found"
  } elseif {$far > 0} {
    fault "$far of $registers PHY port registers lie over $phy_register_reach um from their pins"
  } else {
    pass "$registers PHY port registers within $phy_register_reach um of their pins"
  }

  check_layers Metal5 TopMetal1
  check_scan $scan_chains $scan_chain_longest
} else {
  # Channels in a row along the south edge, alike and evenly apart
  set channels [lsort -command compare_instance_names [macros_of nfc_channel]]
  if {[llength $channels] != 4} {
    fault "[llength $channels] channels, planned 4"
  }
  set previous ""
  foreach channel $channels {
    set box [$channel getBBox]
    if {[$channel getOrient] ne [[lindex $channels 0] getOrient]} {
      fault "channel [$channel getName] is in [$channel getOrient], unlike the others"
    }
    if {abs([um [expr {[$box yMin] - [$core yMin]}]] - $south_strip) > $row_height} {
      fault "channel [$channel getName] is not on the south strip"
    }
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {abs($gap - $channel_spacing) > 1.0} {
        fault [format "channels %s and %s are %.1f um apart, planned %.0f" \
          [$previous getName] [$channel getName] $gap $channel_spacing]
      }
    }
    set previous $channel
  }
  if {$faults == 0} {
    pass "[llength $channels] channels in one row, $channel_spacing um apart, over the south strip"
  }

  # Top SRAMs facing south at the middle of the north edge
  set before $faults
  foreach sram [macros_of $sram_master] {
    if {[$sram getOrient] ne "R0"} {
      fault "SRAM [$sram getName] is in [$sram getOrient], not R0 with its pins facing south"
    }
    set x [um [expr {([[$sram getBBox] xMin] + [[$sram getBBox] xMax]) / 2}]]
    set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
    if {abs($x - $middle) > $sram_row_reach} {
      fault "SRAM [$sram getName] is far from the middle of the north edge"
    }
  }
  if {$faults == $before} {
    pass "[llength [macros_of $sram_master]] SRAMs in R0 at the middle of the north edge"
  }

  # Pins by prefix; each channel's PHY pins right under it
  check_pin_side $host_pins top $pin_layers
  check_pin_side $north_control_pins top $pin_layers
  check_pin_side $west_pins left $west_pin_layers
  set index 0
  foreach channel $channels {
    set box [$channel getBBox]
    check_pin_side [list "phy${index}_*"] bottom $pin_layers \
      [um [$box xMin]] [um [$box xMax]] " (under [$channel getName])"
    incr index
  }

  check_layers TopMetal1 TopMetal2
  check_scan $scan_chains $scan_chain_longest
}

if {$faults > 0} {
  puts "CHECK FAIL: $faults faults against the floorplan and scan targets"
  exit 1
}
puts "CHECK PASS: floorplan and scan targets"
