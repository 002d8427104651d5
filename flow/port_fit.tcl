# PHY port buffers sized on the extracted routes for the PHY's window

# Buffers between a port and the first cell that is not a buffer, in the
# order that the data passes them. Antenna diodes on the nets are no loads.
# An output's chain reaches past the inverters that setup repair put on its
# way: on one layout a hold buffer from the global routes stood between two
# of them, 0.14 ns at slow that the extracted wires did not need (runs/28).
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
    set through [expr {$direction eq "output" && [regexp {^sg13g2_inv} [get_property $inst ref_name]]
                       && ![port_fit_inverter $inst]}]
    if {!$through && ![regexp {^sg13g2_(buf|dlygate)} [get_property $inst ref_name]]
        && ![port_fit_inverter $inst]} {
      break
    }
    set other [expr {$direction eq "input" ? "output" : "input"}]
    set next [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == $other"]]
    if {$through} {
      # The setup repair's inverters stay, and the buffers behind them are
      # the chain's too
    } elseif {$direction eq "input"} {
      lappend chain $inst
    } else {
      set chain [linsert $chain 0 $inst]
    }
    set net $next
  }
  return $chain
}

# Whether an instance is one of the inverters of a pair that the fit put in
# place of a port's buffers (fit_two_cells)
proc port_fit_inverter {inst} {
  return [string match port_fit_inv* [get_full_name $inst]]
}

# The cells that each position of a chain may take: inverters for the fit's
# own inverters, port_fit_cells for buffers
proc chain_cells {chain} {
  return [lmap inst $chain {expr {[port_fit_inverter $inst] ? $::port_fit_inverter_cells : $::port_fit_cells}}]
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

# Early and late arrival (ns) of the clock's rising edge at a register's
# clock pin at a corner
proc pin_clock_arrival {pin clock corner} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    flow_fail "no arrival of $clock at [get_full_name $pin] at $corner for the port fit"
  }
  return [list $early $late]
}

# Sign-off times each corner in a session of its own, and the budgets count
# there from the register nearest that corner's mean arrival; the flow's
# session, with both corners, takes the one register nearest the mean at
# both. The top's clk_core registers stand in groups about 0.05 ns apart, and
# the two picks can differ (runs/27). The functional mode's clock sinks also
# differ from the layout's: there lockup latches count too, and two of them
# are clocked by other clocks (runs/28). Given the folder of an extraction
# that the database still matches, the register is read as sign-off reads it,
# in a session a corner on the functional constraints
# (flow/signoff_reference.tcl); without one, it is the edge-triggered
# register nearest the mean here. For each corner: the register, and how
# much earlier and later its clock arrives than at the flow's reference (ns).
proc signoff_reference_shift {clock {folder ""}} {
  set flow_pin [lindex [at_mean_arrival $clock] 3]
  if {$folder eq ""} {
    set sinks [::clock_arrival::sinks $clock]
  }
  set shift {}
  foreach corner {slow fast} {
    if {$folder ne ""} {
      set chosen [get_pins [signoff_reference_pin $clock $corner $folder]]
    } else {
      if {![dict exists $sinks $corner]} {
        flow_fail "no $clock register at $corner for the port fit's reference"
      }
      set pins [dict get $sinks $corner]
      set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
      set ranked {}
      dict for {pin time} $pins {
        lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
      }
      set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    }
    lassign [pin_clock_arrival $flow_pin $clock $corner] flow_early flow_late
    lassign [pin_clock_arrival $chosen $clock $corner] early late
    dict set shift $corner [list [get_full_name $chosen] [expr {$early - $flow_early}] [expr {$late - $flow_late}]]
    puts [format "Port fit reference at %s: sign-off's %s, flow's %s, early %+.4f ns, late %+.4f ns" $corner \
            [get_full_name $chosen] [get_full_name $flow_pin] [expr {$early - $flow_early}] [expr {$late - $flow_late}]]
  }
  set ::port_fit_shift $shift
}

# The reference register's clock pin at a corner on the extraction in folder
# (its final.def and final_CORNER.spef), read once for each extraction
proc signoff_reference_pin {clock corner folder} {
  set spef [file join $folder final_$corner.spef]
  set key [list $folder $clock $corner [file mtime $spef] [file size $spef]]
  if {[info exists ::port_fit_references] && [dict exists $::port_fit_references $key]} {
    return [dict get $::port_fit_references $key]
  }
  set result [file join $folder reference_$corner.txt]
  file delete -force $result
  set saved $::env(FLOW_BUILD)
  set ::env(FLOW_BUILD) $folder
  set ::env(REFERENCE_CORNER) $corner
  set ::env(REFERENCE_CLOCK) $clock
  set ::env(REFERENCE_SDC) $::port_fit_signoff_sdc
  set failed [catch {exec openroad -threads 1 -no_init -exit $::flow_scripts/signoff_reference.tcl \
                       >& [file join $folder reference_$corner.log]}]
  set ::env(FLOW_BUILD) $saved
  if {$failed || ![file exists $result]} {
    flow_fail "no reference register for $clock at $corner, see [file join $folder reference_$corner.log]"
  }
  set file [open $result]
  set pin [string trim [read $file]]
  close $file
  dict set ::port_fit_references $key $pin
  return $pin
}

# Setup at slow and hold at fast through a port (ns), without the layout's
# allowance on the PHY budgets and from sign-off's reference at each corner.
# An input's data leave with the reference's clock (late at slow, early at
# fast); an output's are caught by it (early at slow, late at fast). On the
# extracted routes the inputs' figures equal those of sign-off's slack check;
# the outputs' came out up to 0.18 ns lower than sign-off's (runs/27).
proc port_signoff_slacks {port direction} {
  lassign [port_slacks $port $direction] setup hold
  lassign [dict get $::port_fit_shift slow] -> slow_early slow_late
  lassign [dict get $::port_fit_shift fast] -> fast_early fast_late
  set setup [expr {$setup * 1e9 - $::phy_layout_allowance}]
  set hold [expr {$hold * 1e9}]
  if {$direction eq "input"} {
    return [list [expr {$setup - $slow_late}] [expr {$hold + $fast_early}]]
  }
  return [list [expr {$setup + $slow_early}] [expr {$hold - $fast_late}]]
}

# Whether cells of a port's chain, read as {keeps setup hold}, do better than
# the best so far. Hold at its floor comes first, since it holds at either
# grade; then centred directions take the largest of the smaller of setup
# and hold, the others the most setup. Where no choice keeps the floor, the
# most hold.
proc fit_better {direction candidate best} {
  if {$best eq ""} {
    return 1
  }
  lassign $candidate keeps setup hold
  lassign $best best_keeps best_setup best_hold
  if {$direction in $::port_fit_centred} {
    set setup [expr {min($setup, $hold)}]
    set best_setup [expr {min($best_setup, $best_hold)}]
  }
  return [expr {($keeps && (!$best_keeps || $setup > $best_setup)) || (!$keeps && !$best_keeps && $hold > $best_hold)}]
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
# go where the chain does better without them. Timed before the ECO routes
# it, the joined net has no wire yet, which makes the path faster than it
# will be: hold as read is the least it will come to, and setup the most.
# With a floor, hold has to keep it without them and setup has to gain
# port_fit_removal_gain (ns) on that reading; a centred direction sizes the
# shorter chain again and compares it as size_chain does. A buffer that
# stays is put back with its cell at its place. Returns {chain best}.
proc fit_remove_buffers {port direction chain best} {
  set floor [port_fit_floor $direction]
  set kept $chain
  set port_buffer [port_own_buffer $direction $chain]
  foreach inst $chain {
    if {$inst eq $port_buffer} {
      continue
    }
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set db_inst [[ord::get_db_block] findInst $name]
    lassign [instance_center $db_inst] x y
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]] \
                 -filter "direction == input"]
    set at [lsearch -exact $kept $inst]
    set shorter [lreplace $kept $at $at]
    remove_buffers [list $inst]
    if {$direction in $::port_fit_centred} {
      set with [size_chain $port $direction $shorter [chain_cells $shorter]]
      set removed [fit_better $direction $with $best]
    } else {
      lassign [port_signoff_slacks $port $direction] setup hold
      set with [list [expr {$hold >= $floor}] $setup $hold [lmap i $shorter {get_property $i ref_name}]]
      set removed [expr {$hold >= $floor && $setup - [lindex $best 1] >= $::port_fit_removal_gain}]
    }
    if {$removed} {
      puts [format "Port fit %s: %s %s removed, setup %.3f ns, hold %.3f ns" [get_full_name $port] $name $cell \
              [lindex $with 1] [lindex $with 2]]
      set kept $shorter
      set best $with
      continue
    }
    set net [get_nets -of_objects [lindex $loads 0]]
    set back [insert_buffer -net $net -buffer_cell $cell -load_pins $loads -location [list $x $y]]
    set kept [linsert $shorter $at $back]
    foreach i $kept c [lindex $best 3] {
      replace_cell $i $c
    }
  }
  return [list $kept $best]
}

# The cells out of cells_per_position for each buffer of a chain that do
# best by fit_better, on sign-off's reading. Leaves the chain with them and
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
    lassign [port_signoff_slacks $port $direction] setup hold
    set candidate [list [expr {$hold >= [port_fit_floor $direction]}] $setup $hold $choice]
    if {[fit_better $direction $candidate $best]} {
      set best $candidate
    }
  }
  foreach inst $chain cell [lindex $best 3] {
    replace_cell $inst $cell
  }
  return $best
}

# One more buffer, of port_fit_extra_cells, beside the port's own buffer:
# with a floor, where the cells alone reach it only with a delay cell, since
# a small buffer takes a tenth of a nanosecond less at slow; in a centred
# direction, beside a port buffer that stands alone. It stays where the
# longer chain does better. Returns {chain best}.
proc fit_extra_buffer {port direction chain best} {
  set centred [expr {$direction in $::port_fit_centred}]
  if {$centred ? [llength $chain] > 1 : (![regexp {dlygate} [lindex $best 3]] && [lindex $best 0])} {
    return [list $chain $best]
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
  if {$centred ? [fit_better $direction $with $best]
      : ([lindex $with 0] && (![lindex $best 0] || [lindex $with 1] > [lindex $best 1]))} {
    puts [format "Port fit %s: one more buffer, %s, setup %.3f ns, hold %.3f ns" [get_full_name $port] \
            [join [lindex $with 3] ,] [lindex $with 1] [lindex $with 2]]
    return [list $longer $with]
  }
  remove_buffers [list $extra]
  foreach inst $chain cell $before {
    replace_cell $inst $cell
  }
  return [list $chain $best]
}

# Two new cells in place of a centred input's chain: a pair of inverters
# (kind inverter) or two buffers (kind buffer). One buffer or two move an
# input's data in steps of about 0.09 ns at slow and 0.03 ns at fast, wider
# than the window left at some inputs; a pair's two stages, sized apart, fall
# between those steps and on either side of them (runs/28). The two cells
# stand at the chain's first cell and take the cells, out of
# port_fit_inverter_cells or port_fit_cells, that do best by fit_better; they
# stay where they do better than the chain by gain (ns) on both sides, and
# the chain then goes. Returns {chain best}.
proc fit_two_cells {port direction chain best kind gain} {
  if {$direction ni $::port_fit_centred || $direction ne "input"} {
    return [list $chain $best]
  }
  set block [ord::get_db_block]
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set before [lmap inst $chain {get_property $inst ref_name}]
  lassign [[$block findInst [get_full_name $first]] getLocation] x y
  set in_pin [get_pins -of_objects $first -filter "direction == input"]
  set out_pin [get_pins -of_objects $last -filter "direction == output"]
  set in_net [get_nets -of_objects $in_pin]
  set out_net [get_nets -of_objects $out_pin]
  disconnect_pin $in_net $in_pin
  disconnect_pin $out_net $out_pin
  if {$kind eq "inverter"} {
    lassign [list port_fit_inv Y $::port_fit_inverter_cells] prefix output cells
  } else {
    lassign [list port_fit_buf X $::port_fit_cells] prefix output cells
  }
  set n 1
  while {[$block findInst $prefix${n}_a] ne "NULL"} {
    incr n
  }
  make_instance $prefix${n}_a [lindex $cells 0]
  make_instance $prefix${n}_b [lindex $cells 0]
  set mid [make_net $prefix${n}_net]
  connect_pin $in_net [get_pins $prefix${n}_a/A]
  connect_pin $mid [get_pins $prefix${n}_a/$output]
  connect_pin $mid [get_pins $prefix${n}_b/A]
  connect_pin $out_net [get_pins $prefix${n}_b/$output]
  foreach name [list $prefix${n}_a $prefix${n}_b] {
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set pair [list [get_cells $prefix${n}_a] [get_cells $prefix${n}_b]]
  set with [size_chain $port $direction $pair [chain_cells $pair]]
  lassign $best keeps setup hold
  set against [list $keeps [expr {$setup + $gain}] [expr {$hold + $gain}] [lindex $best 3]]
  if {[fit_better $direction $with $against]} {
    # The chain's own nets between its cells go with it
    set inner {}
    foreach inst [lrange $chain 0 end-1] {
      lappend inner [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    }
    foreach inst $chain {
      delete_instance $inst
    }
    foreach net $inner {
      delete_net $net
    }
    global_connect
    puts [format "Port fit %s: %s pair %s in place of %s, setup %.3f ns, hold %.3f ns" [get_full_name $port] $kind \
            [join [lindex $with 3] ,] [join $before ,] [lindex $with 1] [lindex $with 2]]
    return [list $pair $with]
  }
  delete_instance [lindex $pair 0]
  delete_instance [lindex $pair 1]
  delete_net $mid
  connect_pin $in_net $in_pin
  connect_pin $out_net $out_pin
  foreach inst $chain cell $before {
    replace_cell $inst $cell
  }
  return [list $chain $best]
}

# The ports of the fit, by direction
proc port_fit_ports {direction} {
  set patterns [expr {$direction eq "input" ? $::port_fit_inputs : $::port_fit_outputs}]
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    flow_fail "no port matches the port fit's $direction patterns"
  }
  return $ports
}

proc port_chain {port direction} {
  set chain [port_buffer_chain $port $direction]
  if {[llength $chain] == 0} {
    flow_fail "port [get_full_name $port] has no buffer to size"
  }
  if {[llength $chain] > 3} {
    flow_fail "port [get_full_name $port] has [llength $chain] buffers in a row, more than the fit tries"
  }
  return $chain
}

# One port's chain: its cells, then one more buffer or one fewer where that
# does better, then an inverter pair in its place where that does better.
# Returns {chain best}.
proc fit_port {port direction} {
  set chain [port_chain $port $direction]
  set best [size_chain $port $direction $chain [chain_cells $chain]]
  lassign [fit_extra_buffer $port $direction $chain $best] chain best
  if {[llength $chain] > 1} {
    lassign [fit_remove_buffers $port $direction $chain $best] chain best
  }
  lassign [fit_two_cells $port $direction $chain $best inverter 0.0] chain best
  return [list $chain $best]
}

# PHY port buffers sized for the PHY's window. The repairs on the global
# routes' estimates leave delay cells on PHY ports (0.27 ns at slow on an
# input, 0.41 ns on an output) where the extracted wires keep 0.08 to 0.2 ns
# of hold at fast. Each port's chain of buffers takes the cells, out of
# port_fit_cells, that do best by fit_better; then one more buffer or one
# fewer where that does better. Cells keep their places; detailed placement and the ECO's
# routing follow.
proc fit_port_buffers {} {
  signoff_reference_shift $::port_fit_clock
  set changed 0
  foreach direction {input output} {
    foreach port [port_fit_ports $direction] {
      set before [lmap inst [port_chain $port $direction] {get_property $inst ref_name}]
      lassign [fit_port $port $direction] chain best
      set choice [lmap inst $chain {get_property $inst ref_name}]
      lassign [port_signoff_slacks $port $direction] setup hold
      if {$choice ne $before} {
        incr changed
      }
      puts [format "Port fit %s: %s -> %s, setup %.3f ns at slow, hold %.3f ns at fast" \
              [get_full_name $port] [join $before ,] [join $choice ,] $setup $hold]
    }
  }
  puts "Port fit: $changed ports with new cells"
}

# On the ECO's routes, extracted: the centred directions' chains that keep
# less than port_refit_target (ns) of setup or hold sized again on their own
# wires, each buffer where it stands; the others stay as they are, since
# each new cell moves its neighbours' wires too. New cells stay where they
# gain port_refit_gain (ns) on the present ones, so that a pass does not
# undo the last one's choice on the wires that it rerouted. A chain of
# buffers is then weighed against an inverter pair on its wires, and a pair
# against two buffers; the new cells' own net has no wire yet, and hold read
# so came out up to 6 ps above the routed figure (runs/28), so the other kind
# stays only where it gains port_refit_switch_gain (ns) on both sides.
# Returns the number of ports with new cells.
proc refit_port_buffers {folder} {
  signoff_reference_shift $::port_fit_clock $folder
  set changed 0
  foreach direction $::port_fit_centred {
    foreach port [port_fit_ports $direction] {
      set chain [port_chain $port $direction]
      set before [lmap inst $chain {get_property $inst ref_name}]
      lassign [port_signoff_slacks $port $direction] setup hold
      if {$hold >= [port_fit_floor $direction] && min($setup, $hold) >= $::port_refit_target} {
        continue
      }
      set now [list [expr {$hold >= [port_fit_floor $direction]}] [expr {$setup - $::port_refit_gain}] \
                 [expr {$hold - $::port_refit_gain}] $before]
      set best [size_chain $port $direction $chain [chain_cells $chain]]
      if {![fit_better $direction $best $now]} {
        foreach inst $chain cell $before {
          replace_cell $inst $cell
        }
        set best $now
      }
      set other [expr {[port_fit_inverter [lindex $chain 0]] ? "buffer" : "inverter"}]
      lassign [fit_two_cells $port $direction $chain $best $other $::port_refit_switch_gain] chain best
      if {[lindex $best 3] ne $before} {
        incr changed
        puts [format "Port refit %s: %s -> %s, setup %.3f ns at slow, hold %.3f ns at fast" \
                [get_full_name $port] [join $before ,] [join [lindex $best 3] ,] [lindex $best 1] [lindex $best 2]]
      }
    }
  }
  puts "Port refit: $changed ports with new cells"
  return $changed
}

# The centred directions' ports at their worst
proc report_port_fit {when folder} {
  signoff_reference_shift $::port_fit_clock $folder
  foreach direction $::port_fit_centred {
    set worst_setup ""
    set worst_hold ""
    foreach port [port_fit_ports $direction] {
      lassign [port_signoff_slacks $port $direction] setup hold
      if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
        set worst_setup [list $setup [get_full_name $port]]
      }
      if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
        set worst_hold [list $hold [get_full_name $port]]
      }
    }
    puts [format "%s, PHY %ss without the layout's allowance: setup %.3f ns at slow (%s), hold %.3f ns at fast (%s)" $when \
            $direction [lindex $worst_setup 0] [lindex $worst_setup 1] [lindex $worst_hold 0] [lindex $worst_hold 1]]
  }
}
