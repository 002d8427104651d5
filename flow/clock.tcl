# Clock tree parts placed by script: buffers, repeater lines, H-trees and
# delay padding against a target arrival

# Wire estimates for the padding: placement before routing, global routes
# once they stand
set clock_estimate -placement

# Parasitics for the padding. On the global routes, a level that sets
# reroute_clock_pads has the nets that a pad has changed routed again first,
# since their old routes no longer reach their pins.
proc estimate_clock {} {
  if {$::clock_estimate eq "-global_routing" && [info exists ::reroute_clock_pads]
      && $::reroute_clock_pads} {
    global_route -end_incremental
    global_route -start_incremental
  }
  estimate_parasitics $::clock_estimate
}

# A clock buffer at x y in microns, with a new net on its output
proc clock_buffer {name cell x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [dbu [snap $x 0.48]] [dbu [snap $y 3.78]]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clock_connect {net inst} {
  set input [$inst findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Repeaters from a driving buffer to a point, evenly spaced in a straight
# line with the given number of steps; the last one stands at the point
proc clock_line {name from x y steps cell} {
  lassign [instance_center $from] x0 y0
  set driver $from
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set inst [clock_buffer ${name}_$step $cell [expr {$x0 + ($x - $x0) * $share}] \
                [expr {$y0 + ($y - $y0) * $share}]]
    clock_connect [clock_output $driver] $inst
    set driver $inst
  }
  return $driver
}

# Clock pins onto the net of a tap
proc move_sinks {pins net} {
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

# H-tree over one row of leaves: a root buffer at the clock's source, a drop
# to the centre of the row, a trunk to the middle of each pair of leaves and
# a branch to each leaf, with the same number of repeaters on every way. A
# leaf at the centre takes a chain of as many buffers, or of centre_steps
# where given. Each leaf is {name x sinks}; the leaves are given west to east,
# pairs first, then the centre one. Returns the taps' nets by leaf name.
proc build_htree {name source_net source_x source_y leaves y hop cell {centre_steps ""}} {
  set block [ord::get_db_block]
  set pairs [lrange $leaves 0 end-1]
  set centre_leaf [lindex $leaves end]
  set pair_middles {}
  foreach {west east} $pairs {
    lappend pair_middles [expr {([lindex $west 1] + [lindex $east 1]) / 2.0}]
  }
  set centre_x [expr {([lindex $pair_middles 0] + [lindex $pair_middles end]) / 2.0}]

  # Steps on each part of the way, the same for every leaf
  set trunk 0.0
  set branch 0.0
  set index 0
  foreach {west east} $pairs {
    set middle [lindex $pair_middles $index]
    set trunk [expr {max($trunk, abs($middle - $centre_x))}]
    set branch [expr {max($branch, abs([lindex $west 1] - $middle), abs([lindex $east 1] - $middle))}]
    incr index
  }
  set drop_steps [expr {max(1, int(ceil((abs($source_y - $y) + abs($source_x - $centre_x)) / $hop)))}]
  set trunk_steps [expr {max(1, int(ceil($trunk / $hop)))}]
  set branch_steps [expr {max(1, int(ceil($branch / $hop)))}]
  puts "H-tree $name: centre x $centre_x, $drop_steps drop, $trunk_steps trunk and $branch_steps branch steps"

  # Root and drop to the centre
  set root [clock_buffer ${name}_root $cell $source_x [expr {$source_y - 4.0}]]
  set loads {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  clock_connect $source_net $root
  set centre [clock_line ${name}_drop $root $centre_x $y $drop_steps $cell]

  # Pairs
  set taps {}
  set index 0
  foreach {west east} $pairs {
    set middle [clock_line ${name}_trunk$index $centre [lindex $pair_middles $index] $y $trunk_steps $cell]
    foreach leaf [list $west $east] {
      lassign $leaf leaf_name x sinks
      set tap [clock_line ${name}_$leaf_name $middle $x $y $branch_steps $cell]
      move_sinks $sinks [clock_output $tap]
      dict set taps $leaf_name [clock_output $tap]
    }
    incr index
  }

  # Centre leaf. Without centre_steps it takes the same wire as the other
  # ways, out along the band and back, so that its delay scales from slow to
  # fast as theirs does: a chain of buffers side by side is all cell delay,
  # and left the top's registers behind it 0.1 ns late at slow against the
  # channels' when balanced at fast.
  # Where htree_centre_from_root names the tree, the centre leaf starts at
  # the root with the drop's steps and wire added to its own, so that the
  # drop drives the two trunks alone.
  lassign $centre_leaf leaf_name x sinks
  if {$centre_steps eq ""} {
    set steps [expr {$trunk_steps + $branch_steps}]
    set start $centre
    set way [expr {$trunk + $branch}]
    if {[info exists ::htree_centre_from_root] && $name in $::htree_centre_from_root} {
      set steps [expr {$steps + $drop_steps}]
      set start $root
      set way [expr {$way + abs($source_y - $y) + abs($source_x - $centre_x)}]
    }
    set out_steps [expr {($steps + 1) / 2}]
    set turn [clock_line ${name}_${leaf_name}_out $start [expr {$x - $way / 2.0}] $y \
      $out_steps $cell]
    set tap [clock_line ${name}_$leaf_name $turn $x $y [expr {$steps - $out_steps}] $cell]
  } else {
    set tap [clock_line ${name}_$leaf_name $centre $x $y $centre_steps $cell]
  }
  move_sinks $sinks [clock_output $tap]
  dict set taps $leaf_name [clock_output $tap]

  # Loads left on the source net stay there (the scan clock mux, lockups)
  return $taps
}

# Clock pins of the registers, sorted out of a list of pins
proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master ne "NULL" && ![$master isBlock]} {
      lappend found $pin
    }
  }
  return $found
}

# Mean arrival of rising clock edges at the given pins, early and late averaged
proc mean_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Buffers right after the driver of a clock net until the mean arrival at the
# given pins reaches the target
proc pad_clock_net {net pins target corner buffer_cells name} {
  set mean [mean_arrival $pins $corner]
  set before $mean
  set added {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    lassign [instance_center $driver] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set core [[ord::get_db_block] getCoreArea]
    set y [expr {min(max($y, [um [$core yMin]] + 8.0), [um [$core yMax]] - 8.0)}]
  }
  # Where the level names a pad_load_buffer, that cell drives the loads and
  # the padding goes ahead of it, so that no small buffer drives a tree's
  # root. Gaps under 0.3 ns, as between the H-trees' taps, take none.
  set load_buffers 0
  if {[info exists ::pad_load_buffer] && $target - $mean > 0.3} {
    set load_buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $::pad_load_buffer \
      -buffer_name $name -net_name $name -location [list $x $y]]
    set net [[[[ord::get_db_block] findInst [get_full_name $load_buffer]] findITerm A] getNet]
    set load_buffers 1
    estimate_clock
    set before $mean
    set mean [mean_arrival $pins $corner]
  }
  while {$mean < $target && [llength $added] + $load_buffers < 16} {
    set before $mean
    lappend added [insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $buffer_cells end] \
      -buffer_name $name -net_name $name -location [list $x $y]]
    estimate_clock
    set mean [mean_arrival $pins $corner]
  }
  # The last buffer takes the size that comes nearest, or goes if the gap
  # without it is smaller still
  if {[llength $added] > 0} {
    set last [lindex $added end]
    set best ""
    set best_gap [expr {abs($target - $before)}]
    foreach cell $buffer_cells {
      replace_cell $last $cell
      estimate_clock
      set gap [expr {abs([mean_arrival $pins $corner] - $target)}]
      if {$gap < $best_gap} {
        set best $cell
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      remove_buffers [get_cells [get_full_name $last]]
      set added [lrange $added 0 end-1]
    } else {
      replace_cell $last $best
    }
    estimate_clock
    set mean [mean_arrival $pins $corner]
  }
  puts [format "Clock padding %s: %d buffers, mean arrival %.3f ns against %.3f ns" \
    $name [expr {[llength $added] + $load_buffers}] $mean $target]
  return $added
}

# Clock pins that a clock net reaches through the buffers of its tree and
# the register banks' gates
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [is_bank_gate $inst]} {
      set next [clock_output $inst]
      if {$next ne "NULL"} {
        lappend found {*}[clock_sinks $next]
      }
    } else {
      lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# One insertion target for a group of clocks on ports: the earlier trees are
# padded right after their ports up to the mean arrival of the latest one.
proc balance_clock_roots {clocks buffer_cells corner} {
  set pins {}
  set means {}
  foreach clock $clocks {
    dict set pins $clock [register_clock_pins [all_registers -clock [get_clocks $clock] -clock_pins]]
    dict set means $clock [mean_arrival [dict get $pins $clock] $corner]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  foreach clock $clocks {
    pad_clock_net [[[ord::get_db_block] findBTerm $clock] getNet] [dict get $pins $clock] \
      $target $corner $buffer_cells ${clock}_balance
  }
}

# Taps of an H-tree brought to the latest one, so that the hand-placed ways
# differ only by what their wires do
proc equalize_taps {taps corner buffer_cells {skip {}}} {
  set pins {}
  set means {}
  dict for {name net} $taps {
    if {[lsearch -exact $skip $name] >= 0} {
      continue
    }
    dict set pins $name [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    dict set means $name [mean_arrival [dict get $pins $name] $corner]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  dict for {name net} $taps {
    if {[lsearch -exact $skip $name] >= 0} {
      continue
    }
    pad_clock_net $net [dict get $pins $name] $target $corner $buffer_cells ${name}_tap
  }
}

# SRAM clock pins brought to the mean arrival of the registers of their own
# tree. The tree builder clocks a macro pin up to 0.8 ns ahead of the
# registers at slow, and the SRAM's Liberty has no clock latency inside the
# macro, so its pin counts in the skew like a register's. Each early pin gets
# a buffer of its own right at the pin, and padding ahead of that buffer.
proc balance_macro_clocks {corner buffer_cells tolerance} {
  set block [ord::get_db_block]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend srams $inst
    }
  }
  foreach inst $srams {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![regexp {^[AB]_CLK$} $pin_name] || [$iterm getNet] eq "NULL"} {
        continue
      }
      # Padding from an earlier round goes first
      set old {}
      set net [$iterm getNet]
      while {1} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![string match sram_clock_* [$driver getName]]} {
          break
        }
        lappend old {*}[get_cells [$driver getName]]
        set net [[$driver findITerm A] getNet]
      }
      if {[llength $old] > 0} {
        remove_buffers $old
        estimate_clock
      }

      set root [$iterm getNet]
      for {set depth 0} {$depth < 32 && [llength [$root getBTerms]] == 0} {incr depth} {
        set driver ""
        foreach other [$root getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
          break
        }
        set root [[$driver findITerm A] getNet]
      }
      set registers [register_clock_pins [clock_sinks $root]]
      set pin [get_pins [$inst getName]/$pin_name]
      set target [mean_arrival $registers $corner]
      set arrival [mean_arrival $pin $corner]
      if {$target eq "" || $arrival eq ""} {
        flow_fail "no clock arrival at [$inst getName]/$pin_name or its registers"
      }
      puts [format "SRAM clock %s/%s: %.3f ns against its registers' mean %.3f ns" \
        [$inst getName] $pin_name $arrival $target]
      if {$target - $arrival <= $tolerance} {
        continue
      }
      set name sram_clock_[string map {. _ [ _ ] _} [$inst getName]]_${pin_name}_
      set box [$iterm getBBox]
      insert_buffer -load_pins $pin -buffer_cell [lindex $buffer_cells end] \
        -buffer_name $name -net_name $name \
        -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      set net [$iterm getNet]
      estimate_clock
      pad_clock_net $net $pin $target $corner $buffer_cells ${name}pad
    }
  }
}

# Each register bank's gate to the middle of its registers. Placement puts a
# gate by its enable logic, up to 2.2 mm from the registers at the top, and
# the tree behind it then took up to 1.1 ns at slow. The enable has the
# whole cycle to travel instead.
proc place_bank_gates {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_bank_gate $inst]} {
      continue
    }
    set xs {}
    set ys {}
    set nets [list [clock_output $inst]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$sink getMaster] getName]]} {
          lappend nets [clock_output $sink]
        } else {
          lassign [instance_center $sink] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation [dbu [snap $x 0.48]] [dbu [snap $y 3.78]]
    incr moved
  }
  puts "Bank gates placed among their registers: $moved"
}
