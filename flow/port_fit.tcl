# PHY port buffers sized on the extracted routes for the PHY's window

# Buffers between a port and the first cell that is not a buffer, in the
# order that the data passes them. Antenna diodes on the nets are no loads.
proc port_buffer_chain {port direction} {
  set chain {}
  set net [get_nets [get_full_name $port]]
  while {1} {
    set side [expr {$direction eq "input" ? "input" : "output"}]
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
      if {![regexp {antenna} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] != 1} {
      break
    }
    set inst [get_cells -of_objects [lindex $pins 0]]
    if {![regexp {^sg13g2_(buf|dlygate)} [get_property $inst ref_name]]} {
      break
    }
    set other [expr {$direction eq "input" ? "output" : "input"}]
    set next [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == $other"]]
    if {$direction eq "input"} {
      lappend chain $inst
    } else {
      set chain [linsert $chain 0 $inst]
    }
    set net $next
  }
  return $chain
}

# Worst setup slack at slow and worst hold slack at fast through a port
proc port_slacks {port direction} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach corner {slow fast} delay {max min} {
    set path [find_timing_paths -corner $corner -path_delay $delay $side $port]
    lappend slacks [expr {[llength $path] ? [$path slack] : 1e-6}]
  }
  return $slacks
}

# PHY port buffers sized for the PHY's window. The repairs on the global
# routes' estimates leave delay cells on PHY ports (0.27 ns at slow on an
# input, 0.41 ns on an output) where the extracted wires keep 0.08 to 0.2 ns
# of hold at fast. Here each port's chain of buffers takes the cells, out of
# port_fit_cells, that give the most setup slack at slow while hold at fast
# keeps port_fit_hold_floor (ns); where no choice keeps it, the one with the most
# hold. Cells keep their places; detailed placement and the ECO's routing
# follow.
proc fit_port_buffers {} {
  global port_fit_inputs port_fit_outputs port_fit_cells port_fit_hold_floor
  set changed 0
  foreach direction {input output} patterns [list $port_fit_inputs $port_fit_outputs] {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
      flow_fail "no port matches the port fit's $direction patterns"
    }
    foreach port $ports {
      set chain [port_buffer_chain $port $direction]
      if {[llength $chain] == 0} {
        flow_fail "port [get_full_name $port] has no buffer to size"
      }
      if {[llength $chain] > 3} {
        flow_fail "port [get_full_name $port] has [llength $chain] buffers in a row, more than the fit tries"
      }
      set before [lmap inst $chain {get_property $inst ref_name}]
      set choices [list {}]
      foreach inst $chain {
        set longer {}
        foreach choice $choices {
          foreach cell $port_fit_cells {
            lappend longer [concat $choice $cell]
          }
        }
        set choices $longer
      }
      set best ""
      foreach choice $choices {
        foreach inst $chain cell $choice {
          replace_cell $inst $cell
        }
        lassign [port_slacks $port $direction] setup hold
        set keeps [expr {$hold * 1e9 >= $port_fit_hold_floor}]
        if {$best eq ""
            || ($keeps && (![lindex $best 0] || $setup > [lindex $best 1]))
            || (!$keeps && ![lindex $best 0] && $hold > [lindex $best 2])} {
          set best [list $keeps $setup $hold $choice]
        }
      }
      lassign $best keeps setup hold choice
      foreach inst $chain cell $choice {
        replace_cell $inst $cell
      }
      if {$choice ne $before} {
        incr changed
      }
      puts [format "Port fit %s: %s -> %s, setup %.3f ns at slow, hold %.3f ns at fast" \
              [get_full_name $port] [join $before ,] [join $choice ,] [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
    }
  }
  puts "Port fit: $changed ports with new cells"
}
