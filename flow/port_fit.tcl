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
    if {[llength $path] == 0} {
      flow_fail "port [get_full_name $port] has no timed path at $corner for the port fit"
    }
    lappend slacks [$path slack]
  }
  return $slacks
}

# A direction's hold floor at fast (ns)
proc port_fit_floor {direction} {
  return [dict get $::port_fit_hold_floor $direction]
}

# The buffer at the port itself: first on an input's way, last on an output's
proc port_own_buffer {direction chain} {
  return [expr {$direction eq "input" ? [lindex $chain 0] : [lindex $chain end]}]
}

# Buffers that the repairs put between the port's own buffer and the channel
# go where hold at fast keeps the floor without them. Timed before the ECO
# routes it, the joined net has no wire yet, which makes the path faster than
# it will be: hold as read is the least it will come to, and setup has to gain
# port_fit_removal_gain (ns) on that reading. A buffer that stays is put back
# with its cell at its place.
proc fit_remove_buffers {port direction chain} {
  set floor [port_fit_floor $direction]
  set kept {}
  set port_buffer [port_own_buffer $direction $chain]
  lassign [port_slacks $port $direction] setup hold
  foreach inst $chain {
    if {$inst eq $port_buffer} {
      lappend kept $inst
      continue
    }
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set db_inst [[ord::get_db_block] findInst $name]
    lassign [instance_center $db_inst] x y
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] \
                 -filter "direction == input"]
    remove_buffers [list $inst]
    lassign [port_slacks $port $direction] new_setup new_hold
    if {$new_hold * 1e9 >= $floor && ($new_setup - $setup) * 1e9 >= $::port_fit_removal_gain} {
      puts [format "Port fit %s: %s %s removed, setup %.3f ns, hold %.3f ns" [get_full_name $port] $name $cell \
              [expr {$new_setup * 1e9}] [expr {$new_hold * 1e9}]]
      set setup $new_setup
      set hold $new_hold
      continue
    }
    set net [get_nets -of_objects [lindex $loads 0]]
    set back [insert_buffer -net $net -buffer_cell $cell -load_pins $loads -location [list $x $y]]
    lappend kept $back
  }
  return $kept
}

# The cells out of cells_per_position for each buffer of a chain that give
# the most setup at slow with hold at fast at the floor; where no choice keeps
# the floor, the one with the most hold. Leaves the chain with them and
# returns {keeps setup hold cells}.
proc size_chain {port direction chain cells_per_position} {
  set choices [list {}]
  foreach inst $chain cells $cells_per_position {
    set longer {}
    foreach choice $choices {
      foreach cell $cells {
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
    set keeps [expr {$hold * 1e9 >= [port_fit_floor $direction]}]
    if {$best eq ""
        || ($keeps && (![lindex $best 0] || $setup > [lindex $best 1]))
        || (!$keeps && ![lindex $best 0] && $hold > [lindex $best 2])} {
      set best [list $keeps $setup $hold $choice]
    }
  }
  foreach inst $chain cell [lindex $best 3] {
    replace_cell $inst $cell
  }
  return $best
}

# One more buffer, of port_fit_extra_cells, beside the port's own buffer,
# where the cells alone reach the hold floor only with a delay cell: a small
# buffer takes a tenth of a nanosecond less at slow. It stays where it gives
# more setup with the floor kept.
proc fit_extra_buffer {port direction chain best} {
  if {![regexp {dlygate} [lindex $best 3]] && [lindex $best 0]} {
    return $chain
  }
  set before [lindex $best 3]
  set port_buffer [port_own_buffer $direction $chain]
  set db_inst [[ord::get_db_block] findInst [get_full_name $port_buffer]]
  lassign [instance_center $db_inst] x y
  if {$direction eq "input"} {
    set net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
    set extra [insert_buffer -net $net -buffer_cell [lindex $::port_fit_extra_cells 0] -location [list $x $y]]
    set longer [linsert $chain 1 $extra]
  } else {
    set net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == input"]]
    set extra [insert_buffer -net $net -buffer_cell [lindex $::port_fit_extra_cells 0] -location [list $x $y]]
    set longer [linsert $chain end-1 $extra]
  }
  set extra [get_cells [get_full_name $extra]]
  set positions {}
  foreach inst $longer {
    lappend positions [expr {$inst eq $extra ? $::port_fit_extra_cells : $::port_fit_cells}]
  }
  set with [size_chain $port $direction $longer $positions]
  if {[lindex $with 0] && (![lindex $best 0] || [lindex $with 1] > [lindex $best 1])} {
    puts [format "Port fit %s: one more buffer, %s, setup %.3f ns, hold %.3f ns" [get_full_name $port] \
            [join [lindex $with 3] ,] [expr {[lindex $with 1] * 1e9}] [expr {[lindex $with 2] * 1e9}]]
    return $longer
  }
  remove_buffers [list $extra]
  foreach inst $chain cell $before {
    replace_cell $inst $cell
  }
  return $chain
}

# PHY port buffers sized for the PHY's window. The repairs on the global
# routes' estimates leave delay cells on PHY ports (0.27 ns at slow on an
# input, 0.41 ns on an output) where the extracted wires keep 0.08 to 0.2 ns
# of hold at fast. Each port's chain of buffers takes the cells, out of
# port_fit_cells, that give the most setup at slow while hold at fast keeps
# the direction's floor; then one more buffer or one fewer where that gives
# more setup with the floor kept. Cells keep their places; detailed placement
# and the ECO's routing follow.
proc fit_port_buffers {} {
  global port_fit_inputs port_fit_outputs port_fit_cells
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
      set best [size_chain $port $direction $chain [lrepeat [llength $chain] $port_fit_cells]]
      set chain [fit_extra_buffer $port $direction $chain $best]
      set choice [lmap inst $chain {get_property $inst ref_name}]
      if {[llength $chain] > 1} {
        set chain [fit_remove_buffers $port $direction $chain]
        set choice [lmap inst $chain {get_property $inst ref_name}]
      }
      lassign [port_slacks $port $direction] setup hold
      if {$choice ne $before} {
        incr changed
      }
      puts [format "Port fit %s: %s -> %s, setup %.3f ns at slow, hold %.3f ns at fast" \
              [get_full_name $port] [join $before ,] [join $choice ,] [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
    }
  }
  puts "Port fit: $changed ports with new cells"
}
