# Top trees: H-trees of clk_core to the five clock generators and of clk_host
# to the four channels and the host logic, local trees behind them, and the
# top's own registers balanced to the channels' registers behind their pins

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set channels [instances_matching $channel_pattern]
set core_source [[$block findBTerm clk_core] getNet]
set host_mux [lindex [instances_matching $clock_mux_pattern] 0]
set host_source [clock_output $host_mux]
set row_top [um [[[lindex $channels 0] getBBox] yMax]]

# Placement left repeaters on the forwarded clock's way to its pin. They go,
# and a line of clock buffers takes their place below.
set forward_gate [lindex [instances_matching $forward_gate_pattern] 0]
set forward_net [clock_output $forward_gate]
set port_buffer ""
set repeaters {}
set net $forward_net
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
puts "Forwarded clock: [llength $repeaters] repeaters of the placement removed"

# clk_core H-tree: a tap at each generator drives its gates and its phase
# counter, which therefore stays ahead of the gates and out of balancing. The
# channels' taps are evened out. The top generator's tap is left a little
# early, because the forwarded clock has a long way to its pin behind it.
set leaves {}
set centre {}
foreach generator [lsort -unique [lmap inst [instances_matching $clock_gen_gates] {
                      lindex [split [$inst getName] .] 0}]] {
  set sinks {}
  set xs {}
  foreach inst [instances_matching $generator.*] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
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
set leaves [lsort -real -index 1 $leaves]
set box [[$block findBTerm clk_core] getBBox]
set core_taps [build_htree htree_core $core_source [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
  [um [$box yMin]] [concat $leaves [list $centre]] [expr {$row_top + $core_htree_height}] \
  $htree_hop $htree_buffer]
global_connect
estimate_parasitics -placement
equalize_taps $core_taps slow $balance_buffers $centre_generator

# clk_host H-tree: a tap at each channel's clk_host pin, and the centre tap
# for the top's own host logic and SRAMs
set leaves {}
set channel_host_pins {}
foreach channel $channels {
  set iterm [$channel findITerm clk_host]
  lappend leaves [list [$channel getName] [lindex [instance_center $channel] 0] [list $iterm]]
  lassign [instance_center $channel] x
  set box [$iterm getBBox]
  lset leaves end 1 [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set sinks {}
foreach iterm [$host_source getITerms] {
  if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]
      || [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $sram_master} {
    lappend sinks $iterm
  }
}
lassign [instance_center $host_mux] host_x host_y
set host_taps [build_htree htree_host $host_source $host_x $host_y \
  [concat [lsort -real -index 1 $leaves] [list [list host $host_x $sinks]]] \
  [expr {$row_top + $host_htree_height}] $htree_hop $htree_buffer $host_centre_steps]

# Local trees behind the taps and the top generator's gates
set top_generator [lindex [instances_matching $centre_generator.u_gate_core*] 0]
set top_core_net [clock_output $top_generator]
set top_half_net [clock_output [lindex [instances_matching $centre_generator.u_gate_half*] 0]]
global_connect
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -clk_nets [list [[dict get $host_taps host] getName] [$top_core_net getName] [$top_half_net getName]]
estimate_parasitics -placement

# The channels' clk_host taps are evened out. The host logic's tap is short,
# since its own tree comes behind it, and it is padded to the channels below.
equalize_taps $host_taps slow $balance_buffers host

# Each channel generator's reset registers get a branch of their own, so
# that the gate drives the channel's clk_core pin alone
set reset_branches {}
foreach channel $channels {
  set index [string index [$channel getName] end]
  set net [[$channel findITerm clk_core] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set gate [lindex [$net getITerms] 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set branch [insert_buffer -buffer_cell [lindex $balance_buffers end] -load_pins $registers \
    -buffer_name reset_clock$index -net_name reset_clock$index -location [instance_center $gate]]
  lappend reset_branches $channel [get_full_name $branch] $registers
}
estimate_parasitics -placement

# Balance to the channels: their pins' arrival plus their own insertion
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

# The top's clk_core and clk_half registers behind the top generator
foreach {clock net} [list clk_core $top_core_net clk_half $top_half_net] {
  set target [expr {[channel_pin_arrival $clock slow] + [channel_insertion $clock slow]}]
  pad_clock_net $net [register_clock_pins [clock_sinks $net]] $target slow $balance_buffers \
    ${clock}_top_balance
}

# The reset registers, against their own channel
foreach {channel branch registers} $reset_branches {
  set target [expr {[mean_arrival [get_pins [$channel getName]/clk_core] slow] \
                    + [channel_insertion clk_core slow]}]
  pad_clock_net [clock_output [$block findInst $branch]] $registers $target slow \
    $balance_buffers ${branch}_balance
}

# Host logic and SRAMs behind the centre tap
set host_net [dict get $host_taps host]
set target [expr {[channel_pin_arrival clk_host slow] + [channel_insertion clk_host slow]}]
pad_clock_net $host_net [register_clock_pins [clock_sinks $host_net]] $target slow $balance_buffers \
  clk_host_top_balance

# Forwarded clock: a line of buffers to the west pin, then padded to the mean
# arrival of the AXI4-Lite registers' clock, which its budgets count from
set forward_net [clock_output $forward_gate]
lassign [instance_center $port_buffer] x y
set steps [expr {max(1, int(ceil(abs([lindex [instance_center $forward_gate] 0] - $x) / $forward_hop)))}]
set line_start [clock_buffer forward_line_0 $htree_buffer {*}[instance_center $forward_gate]]
move_sinks [list [$line_start findITerm A]] $forward_net
set line_end [clock_line forward_line $line_start $x $y $steps $htree_buffer]
move_sinks [list [$port_buffer findITerm A]] [clock_output $line_end]
replace_cell [get_cells [$port_buffer getName]] $forward_port_buffer
global_connect
estimate_parasitics -placement
set top_half_net [clock_output [lindex [instances_matching $centre_generator.u_gate_half*] 0]]
set target [mean_arrival [register_clock_pins [clock_sinks $top_half_net]] slow]
pad_clock_net $forward_net [get_ports clk_half_out] $target slow $balance_buffers clk_half_out_balance

global_connect
