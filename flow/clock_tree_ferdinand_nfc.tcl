# Top trees: H-trees of clk_core to the five clock generators and of clk_host
# to the four channels and the host logic, local trees behind them, and the
# top's own registers balanced to the channels' registers behind their pins

proc build_clock_trees {} {
  global channel_pattern clock_mux_pattern forward_gate_pattern clock_gen_gates centre_generator
  global core_htree_height host_htree_height htree_hop htree_buffer host_centre_steps
  global forward_hop forward_port_buffer balance_buffers sram_master
  global cts_cluster_size cts_cluster_diameter
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  set channels [channel_instances]
  set core_source [[$block findBTerm clk_core] getNet]
  set host_mux [lindex [instances_matching $clock_mux_pattern] 0]
  set host_source [clock_output $host_mux]
  set row_top [um [[[lindex $channels 0] getBBox] yMax]]

  # Placement may have left repeaters on the forwarded clock's way to its
  # pin. They go, and a line of clock buffers takes their place below.
  set forward_gate [lindex [instances_matching $forward_gate_pattern] 0]
  set net [clock_output $forward_gate]
  set port_buffer ""
  set repeaters {}
  while {$port_buffer eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
      }
    }
    set following [clock_output $next]
    if {[llength [$following getBTerms]] > 0} {
      set port_buffer $next
    } else {
      lappend repeaters [get_cells [$next getName]]
      set net $following
    }
  }
  if {[llength $repeaters] > 0} {
    remove_buffers $repeaters
  }

  # clk_core H-tree: a tap at each generator drives its gates and its phase
  # counter, which therefore stays ahead of the gates and out of balancing.
  set leaves {}
  set centre {}
  foreach generator [lsort -unique [lmap inst [instances_matching $clock_gen_gates] {
                        lindex [split [$inst getName] .] 0}]] {
    set sinks {}
    set xs {}
    foreach inst [instances_matching $generator.*] {
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend xs [lindex [instance_center $inst] 0]
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $core_source && [$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
    }
    set leaf [list $generator [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $sinks]
    if {[string match $centre_generator $generator]} {
      set centre $leaf
    } else {
      lappend leaves $leaf
    }
  }
  set box [[$block findBTerm clk_core] getBBox]
  set core_taps [build_htree htree_core $core_source [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [$box yMin]] [concat [lsort -real -index 1 $leaves] [list $centre]] \
    [expr {$row_top + $core_htree_height}] $htree_hop $htree_buffer]

  # clk_host H-tree: a tap at each channel's clk_host pin, and the centre
  # tap for the top's own host logic and SRAMs
  set leaves {}
  foreach channel $channels {
    set iterm [$channel findITerm clk_host]
    set box [$iterm getBBox]
    lappend leaves [list [$channel getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [list $iterm]]
  }
  set sinks {}
  foreach iterm [$host_source getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && (![$master isBlock] || [$master getName] eq $sram_master)} {
      lappend sinks $iterm
    }
  }
  lassign [instance_center $host_mux] host_x host_y
  set host_taps [build_htree htree_host $host_source $host_x $host_y \
    [concat [lsort -real -index 1 $leaves] [list [list host $host_x $sinks]]] \
    [expr {$row_top + $host_htree_height}] $htree_hop $htree_buffer $host_centre_steps]

  # Lockup latches left on either source net go to the nearest tap that has
  # room under the fanout limit of 8, so that no clock pin hangs on a wire
  # across the die
  foreach {source taps} [list $core_source $core_taps $host_source $host_taps] {
    foreach iterm [$source getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst getMaster] eq [$host_mux getMaster]
          || [string match htree_* [$inst getName]]} {
        continue
      }
      lassign [instance_center $inst] x y
      set nearest ""
      set distance 0.0
      dict for {leaf net} $taps {
        set fanout [llength [lmap tap_iterm [$net getITerms] {
          if {[$tap_iterm isInputSignal]} {set tap_iterm} else continue}]]
        if {$fanout >= 8} {
          continue
        }
        set driver [[lindex [lmap tap_iterm [$net getITerms] {
          if {[$tap_iterm isOutputSignal]} {set tap_iterm} else continue}] 0] getInst]
        lassign [instance_center $driver] tap_x tap_y
        set length [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$nearest eq "" || $length < $distance} {
          set nearest $net
          set distance $length
        }
      }
      if {$nearest eq ""} {
        flow_fail "no clock tap with room for [$inst getName]"
      }
      move_sinks [list $iterm] $nearest
    }
  }

  # Each channel generator's reset registers get a branch of their own, so
  # that the gate drives the channel's clk_core pin alone
  foreach channel $channels {
    set index [string index [$channel getName] end]
    set net [[$channel findITerm clk_core] getNet]
    set registers {}
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      } elseif {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend registers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $registers] > 0} {
      insert_buffer -buffer_cell [lindex $balance_buffers end] -load_pins $registers \
        -buffer_name reset_branch${index}_ -net_name reset_branch${index}_ -location [instance_center $gate]
    }
  }

  # Forwarded clock: a line of buffers from the gate to the west pin
  set forward_net [clock_output $forward_gate]
  lassign [instance_center $port_buffer] x y
  set steps [expr {max(1, int(ceil(abs([lindex [instance_center $forward_gate] 0] - $x) / $forward_hop)))}]
  set line_start [clock_buffer forward_line_0 $htree_buffer {*}[instance_center $forward_gate]]
  move_sinks [list [$line_start findITerm A]] $forward_net
  set line_end [clock_line forward_line $line_start $x $y $steps $htree_buffer]
  move_sinks [list [$port_buffer findITerm A]] [clock_output $line_end]
  replace_cell [get_cells [$port_buffer getName]] $forward_port_buffer
  global_connect

  # Local trees behind each register bank's gate first, which the tree
  # builder leaves without a tree unless it is listed. The trees behind the
  # host logic's tap and the top generator's gates come second, so that they
  # see the time behind each bank gate and reach its registers with the rest.
  # Built in one call, the gated registers came out up to 1 ns late.
  set gated_nets {}
  foreach inst [$block getInsts] {
    if {[is_bank_gate $inst]} {
      lappend gated_nets [[clock_output $inst] getName]
    }
  }
  if {[llength $gated_nets] > 0} {
    clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
      -sink_clustering_max_diameter $cts_cluster_diameter -clk_nets $gated_nets
  }
  set top_core_net [clock_output [lindex [instances_matching $centre_generator.u_gate_core*] 0]]
  set top_half_net [clock_output [lindex [instances_matching $centre_generator.u_gate_half*] 0]]
  clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -clk_nets [list [[dict get $host_taps host] getName] [$top_core_net getName] [$top_half_net getName]]
}

# The hardened channels; the pattern alone also matches their taps' pads
proc channel_instances {} {
  set found {}
  foreach inst [instances_matching $::channel_pattern] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc channel_insertion {clock corner} {
  set summary [open $::env(FLOW_BUILD_ROOT)/nfc_channel/6_final_summary.txt]
  set text [read $summary]
  close $summary
  if {![regexp "clock $clock +$corner +sinks +\\d+ arrival_ns min +\\S+ mean +(\\S+)" $text -> mean]} {
    flow_fail "no $clock insertion at $corner in the channel's summary"
  }
  return $mean
}

proc channel_pin_arrival {clock corner} {
  set pins [get_pins -of_objects [get_cells $::channel_pattern] -filter "name == $clock"]
  set mean [mean_arrival $pins $corner]
  puts [format "Channel pins %s: mean arrival %.3f ns, insertion behind them %.3f ns" $clock $mean \
    [channel_insertion $clock $corner]]
  return $mean
}

# Padding of one group from scratch: earlier padding buffers go first, so
# that the group can also come earlier than it stood
proc repad {driver pins target name {corner slow}} {
  set old [get_cells -quiet ${name}*]
  if {[llength $old] > 0} {
    remove_buffers $old
    estimate_clock
  }
  set inst [[ord::get_db_block] findInst $driver]
  if {[llength $pins] == 0} {
    set pins [clock_load_pins [clock_output $inst]]
  }
  pad_clock_net [clock_output $inst] $pins $target $corner $::balance_buffers $name
}

proc clock_load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc tap_driver {tree leaf} {
  set last ""
  foreach inst [instances_matching ${tree}_${leaf}_*] {
    if {[regexp "^${tree}_${leaf}_(\\d+)$" [$inst getName] -> step]
        && ($last eq "" || $step > [lindex $last 0])} {
      set last [list $step [$inst getName]]
    }
  }
  return [lindex $last 1]
}

# Taps, the top's own registers and the forwarded clock against their
# targets, at the slow corner
proc balance_clock_trees {} {
  global channel_pattern centre_generator forward_gate_pattern
  set channels [channel_instances]

  # The channels' clk_host taps are evened out. The clk_core taps are not:
  # their H-tree is symmetric, and pads that the estimates asked for at two
  # of the four generators came out 0.15 ns late on the extracted wires, which
  # the PHY window at 200 MHz cannot carry. The top generator's tap is left
  # early, because the forwarded clock has a long way behind it.
  foreach {tree leaves} [list htree_host [lmap channel $channels {$channel getName}]] {
    set means {}
    foreach leaf $leaves {
      set old [get_cells -quiet ${leaf}_tap*]
      if {[llength $old] > 0} {
        remove_buffers $old
      }
    }
    estimate_clock
    foreach leaf $leaves {
      set driver [tap_driver $tree $leaf]
      dict set means $leaf [mean_arrival [clock_load_pins [clock_output \
        [[ord::get_db_block] findInst $driver]]] slow]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    foreach leaf $leaves {
      repad [tap_driver $tree $leaf] {} $target ${leaf}_tap
    }
  }

  # The top's clk_core and clk_half registers behind the top generator. The
  # top's clk_core registers are the PHY ports' reference, whose hold bound is
  # judged at fast: they are balanced to the channels there. Balanced at slow,
  # their padding, which scales less from slow to fast than the channels' own
  # trees, put them 0.09 ns after the port registers at fast, and the PHY
  # outputs took hold-delay cells that sign-off did not need.
  foreach clock {clk_core clk_half} gate {u_gate_core u_gate_half} {
    set corner [dict get $::balance_corner $clock]
    set driver [[lindex [instances_matching $centre_generator.$gate*] 0] getName]
    set pins [register_clock_pins [clock_sinks [clock_output [[ord::get_db_block] findInst $driver]]]]
    set target [expr {[channel_pin_arrival $clock $corner] + [channel_insertion $clock $corner]}]
    repad $driver $pins $target ${clock}_top_balance $corner
  }

  # Each channel generator's reset registers, against their own channel
  foreach channel $channels {
    set index [string index [$channel getName] end]
    set branch ""
    foreach inst [instances_matching reset_branch${index}_*] {
      if {[regexp "^reset_branch${index}_\\d+$" [$inst getName]]} {
        set branch $inst
      }
    }
    if {$branch eq ""} {
      continue
    }
    set corner [dict get $::balance_corner clk_core]
    set pins [register_clock_pins [clock_sinks [clock_output $branch]]]
    set target [expr {[mean_arrival [get_pins [$channel getName]/clk_core] $corner] \
                      + [channel_insertion clk_core $corner]}]
    repad [$branch getName] $pins $target reset_branch${index}_balance $corner
  }

  # Host logic and SRAMs behind the centre tap
  set driver [tap_driver htree_host host]
  set pins [register_clock_pins [clock_sinks [clock_output [[ord::get_db_block] findInst $driver]]]]
  set target [expr {[channel_pin_arrival clk_host slow] + [channel_insertion clk_host slow]}]
  repad $driver $pins $target clk_host_top_balance
  balance_macro_clocks slow $::balance_buffers $::sram_clock_tolerance

  # Forwarded clock, to the mean arrival of the AXI4-Lite registers' clock,
  # which its budgets count from, and the offset
  set driver [[lindex [instances_matching $centre_generator.u_gate_half*] 0] getName]
  set target [expr {[mean_arrival [register_clock_pins [clock_sinks [clock_output \
    [[ord::get_db_block] findInst $driver]]]] slow] + $::forward_offset}]
  set gate [[lindex [instances_matching $forward_gate_pattern] 0] getName]
  repad $gate [get_ports clk_half_out] $target clk_half_out_balance
}
