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

# The register that drives a net, through buffers that repair put in
proc scan_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [is_register $driver]} {
      return $driver
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net $input
  }
  return ""
}

# Every register is a scan flop; once stitched, the chains have the planned
# count and length
proc check_scan {expected_chains longest} {
  set plain 0
  set scan {}
  foreach inst [standard_cells] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_df} $master]} {
      incr plain
    } elseif {[regexp {^sg13g2_sdf} $master]} {
      lappend scan $inst
    }
  }
  if {$plain > 0} {
    fault "$plain registers are not scan flops"
  } else {
    pass "all [llength $scan] registers are scan flops"
  }

  # A flop whose SCD comes from another flop's Q is stitched
  set next {}
  set heads 0
  set stitched 0
  foreach inst $scan {
    set scd [[$inst findITerm SCD] getNet]
    if {$scd eq "NULL"} {
      fault "scan input of [$inst getName] is unconnected"
      continue
    }
    set driver [scan_source $scd]
    if {$driver ne "" && $driver ne $inst} {
      incr stitched
    } elseif {[llength [$scd getBTerms]] > 0} {
      incr heads
    }
  }
  if {$stitched == 0 && $heads == 0} {
    pass "scan chains are not stitched yet; SCD holds each flop"
    return
  }
  if {$heads != $expected_chains} {
    fault "$heads scan chains start at ports, planned $expected_chains"
  } else {
    pass "$heads scan chains"
  }
  set average [expr {double([llength $scan]) / max($heads, 1)}]
  if {$average > $longest} {
    fault [format "scan chains average %.0f flops, over %d" $average $longest]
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
  # Utilization, a few points under the target until the tree and repair
  lassign [utilization $cell_growth] placed final
  lassign $placed_utilization low high
  set message [format "utilization %.1f%% placed (%.0f%% to %.0f%% allowed, target %.0f%%), %.1f%% with %.0f%% more cell area" \
    [expr {100 * $placed}] [expr {100 * $low}] [expr {100 * $high}] \
    [expr {100 * $target_utilization}] [expr {100 * $final}] [expr {100 * $cell_growth}]]
  if {$placed < $low || $placed > $high} {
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
