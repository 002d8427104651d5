# Scan chains stitched by location, after the first global placement
#
# Sourced by the placement stage. The scan flops already take scan_en on SCE
# and their own Q on SCD; here each SCD moves to the element ahead of it.

set scan_block [ord::get_db_block]
set scan_report $build/scan_chains.txt
set scan_order_file $build/scan_chains.order.tsv

proc scan_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# The clock tree of a register: the port or the cell output at the root of
# its clock net, through any buffers and bank gates.
proc scan_tree_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    flow_fail "scan flop [scan_name $inst] has no clock"
  }
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [scan_name [lindex [$net getBTerms] 0]]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return [scan_name $net]
    }
    set cell [$driver getInst]
    if {[is_bank_gate $cell]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    if {![scan_is_buffer $cell]} {
      regsub {\.u_(gate|mux)$} [scan_name $cell] "" tree
      return $tree
    }
    set net [[$cell findITerm A] getNet]
  }
  flow_fail "clock of [scan_name $inst] goes through too many buffers"
}

# Serpentine through the points {id x y} in horizontal bands; the band count
# that gives the shortest path wins.
proc scan_serpentine {points} {
  set count [llength $points]
  if {$count < 3} {
    return [lmap point $points {lindex $point 0}]
  }
  set ys [lmap point $points {lindex $point 2}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [expr {[tcl::mathfunc::max {*}$ys] + 1}]
  set best ""
  set best_length 0
  set most_bands [expr {min(80, max(1, $count / 2))}]
  for {set bands 1} {$bands <= $most_bands} {incr bands} {
    set height [expr {double($high - $low) / $bands}]
    set keyed {}
    foreach point $points {
      lassign $point id x y
      set band [expr {int(($y - $low) / $height)}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $along $id $x $y]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set length 0
    set previous ""
    foreach item $keyed {
      if {$previous ne ""} {
        incr length [expr {abs([lindex $item 3] - [lindex $previous 3]) + abs([lindex $item 4] - [lindex $previous 4])}]
      }
      set previous $item
    }
    if {$best eq "" || $length < $best_length} {
      set best_length $length
      set best [lmap item $keyed {lindex $item 2}]
    }
  }
  return $best
}

# Shorter paths by 2-opt: two steps that cross are swapped by reversing the
# run between them. Only steps up to 100 apart along the path are compared,
# which keeps this to a second or two for a thousand registers and takes
# some 15% off the serpentine's wire.
proc scan_untangle {order xs ys} {
  set count [llength $order]
  for {set pass 0} {$pass < 200} {incr pass} {
    set improved 0
    for {set a 0} {$a < $count - 2} {incr a} {
      set last [expr {min($count - 1, $a + 100)}]
      for {set b [expr {$a + 2}]} {$b < $last} {incr b} {
        set a1 [expr {$a + 1}]
        set b1 [expr {$b + 1}]
        set before [expr {abs([lindex $xs $a] - [lindex $xs $a1]) + abs([lindex $ys $a] - [lindex $ys $a1])
                          + abs([lindex $xs $b] - [lindex $xs $b1]) + abs([lindex $ys $b] - [lindex $ys $b1])}]
        set after [expr {abs([lindex $xs $a] - [lindex $xs $b]) + abs([lindex $ys $a] - [lindex $ys $b])
                         + abs([lindex $xs $a1] - [lindex $xs $b1]) + abs([lindex $ys $a1] - [lindex $ys $b1])}]
        if {$after < $before} {
          set order [lreplace $order $a1 $b {*}[lreverse [lrange $order $a1 $b]]]
          set xs [lreplace $xs $a1 $b {*}[lreverse [lrange $xs $a1 $b]]]
          set ys [lreplace $ys $a1 $b {*}[lreverse [lrange $ys $a1 $b]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan ports that the RTL leaves free: inputs that drive nothing and outputs
# held low by a tie cell, through buffers and inverters (timing-driven
# placement may put an inverter pair on the tie's net)
proc scan_free_inputs {} {
  set free {}
  foreach name [ports_matching {scan_in*}] {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend free $name
    }
  }
  return $free
}

proc scan_free_outputs {} {
  set free {}
  foreach name [ports_matching {scan_out*}] {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set inverted 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
      set driver [scan_driver $net]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^sg13g2_tie(lo|hi)} $master -> level]} {
        if {($level eq "lo") != $inverted} {
          lappend free $name
        }
        break
      }
      if {[regexp {^sg13g2_inv_} $master]} {
        set inverted [expr {!$inverted}]
      } elseif {![regexp {^sg13g2_buf_} $master]} {
        break
      }
      set net [[$cell findITerm A] getNet]
    }
  }
  return $free
}

# Buffers and ties left driving nothing, from a net towards its source
proc scan_remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set cell [[scan_driver $net] getInst]
    if {![regexp {^sg13g2_(buf_|inv_|tielo|tiehi)} [[$cell getMaster] getName]]} {
      return
    }
    set input [expr {[$cell findITerm A] eq "NULL" ? "NULL" : [[$cell findITerm A] getNet]}]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $input
  }
}

# The port at the far end of a net, through buffers
proc scan_port_upstream {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [scan_name [lindex [$net getBTerms] 0]]
    }
    set driver [scan_driver $net]
    if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "-"
}

proc scan_port_downstream {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [scan_name [lindex [$net getBTerms] 0]]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [scan_is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  return "-"
}

proc scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Registers and their trees
set scan_flops {}
foreach inst [$scan_block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set scan_flops [lsort -command compare_instance_names $scan_flops]
array unset scan_tree
foreach inst $scan_flops {
  set scan_tree($inst) [scan_tree_of $inst]
}

# Synchronizers
# Each nfc_sync and nfc_reset_sync keeps its stages in order, entered at
# stage[0] and left from its last stage, so that a stage never feeds more
# than the next stage and a lockup latch never follows an inner stage.
array unset scan_sync_stages
foreach inst $scan_flops {
  if {[regexp {^(.*)\.stage\\?\[(\d+)\\?\]\$[^.]*$} [$inst getName] -> prefix index]} {
    lappend scan_sync_stages($prefix) [list $index $inst]
  }
}
array unset scan_in_unit
set scan_units {}
set scan_sync_count 0
foreach prefix [lsort [array names scan_sync_stages]] {
  set stages [lmap item [lsort -integer -index 0 $scan_sync_stages($prefix)] {lindex $item 1}]
  set indices [lsort -integer [lmap item $scan_sync_stages($prefix) {lindex $item 0}]]
  for {set index 0} {$index < [llength $indices]} {incr index} {
    if {[lindex $indices $index] != $index} {
      flow_fail "synchronizer $prefix has stages $indices"
    }
  }
  for {set index 1} {$index < [llength $stages]} {incr index} {
    set ahead [lindex $stages [expr {$index - 1}]]
    set stage [lindex $stages $index]
    if {[[$ahead findITerm Q] getNet] ne [[$stage findITerm D] getNet]
        || $scan_tree($ahead) ne $scan_tree($stage)} {
      flow_fail "synchronizer $prefix: stage $index does not follow stage [expr {$index - 1}]"
    }
  }
  lappend scan_units $stages
  foreach stage $stages {
    set scan_in_unit($stage) 1
  }
  incr scan_sync_count
}
foreach inst $scan_flops {
  if {![info exists scan_in_unit($inst)]} {
    lappend scan_units [list $inst]
  }
}
puts "Scan: [llength $scan_flops] flops, $scan_sync_count synchronizers kept whole"

# Order by tree, then by location
# Each tree is one serpentine, so that a chain changes tree only where one
# tree's run ends. The largest trees come first.
array unset scan_tree_units
foreach unit $scan_units {
  set first [lindex $unit 0]
  set xs 0
  set ys 0
  foreach inst $unit {
    lassign [scan_center $inst] x y
    incr xs $x
    incr ys $y
  }
  set size [llength $unit]
  lappend scan_tree_units($scan_tree($first)) [list $unit [expr {$xs / $size}] [expr {$ys / $size}]]
}
set scan_trees {}
foreach tree [array names scan_tree_units] {
  lappend scan_trees [list $tree [llength $scan_tree_units($tree)]]
}
set scan_trees [lmap item [lsort -integer -decreasing -index 1 [lsort -index 0 $scan_trees]] {lindex $item 0}]

set scan_sequence {}
set scan_last ""
foreach tree $scan_trees {
  set points {}
  set index 0
  foreach item $scan_tree_units($tree) {
    lappend points [list $index [lindex $item 1] [lindex $item 2]]
    incr index
  }
  set order [scan_serpentine $points]
  set order [scan_untangle $order \
    [lmap index $order {lindex $points $index 1}] [lmap index $order {lindex $points $index 2}]]
  set run [lmap index $order {lindex $scan_tree_units($tree) $index}]
  # Start each run at the end nearer to where the last one stopped
  if {$scan_last ne ""} {
    set head [lrange [lindex $run 0] 1 2]
    set tail [lrange [lindex $run end] 1 2]
    if {[scan_distance $scan_last $tail] < [scan_distance $scan_last $head]} {
      set run [lreverse $run]
    }
  }
  set scan_last [lrange [lindex $run end] 1 2]
  foreach item $run {
    lappend scan_sequence [lindex $item 0]
  }
}

# Ports of the chains
set scan_inputs [scan_free_inputs]
set scan_outputs [scan_free_outputs]
if {[llength $scan_inputs] != $scan_chains || [llength $scan_outputs] != $scan_chains} {
  flow_fail "$scan_chains chains planned, free scan ports: [llength $scan_inputs] inputs, [llength $scan_outputs] outputs"
}

# Cut into chains of equal length; a synchronizer is never split
set scan_total [llength $scan_flops]
set scan_cut_chains {}
set chain {}
set filled 0
set index 1
foreach unit $scan_sequence {
  lappend chain $unit
  incr filled [llength $unit]
  if {$index < $scan_chains && $filled >= round(double($index) * $scan_total / $scan_chains)} {
    lappend scan_cut_chains $chain
    set chain {}
    incr index
  }
}
lappend scan_cut_chains $chain

# Each chain runs from its input pin to its output pin in the direction
# that keeps the two end wires shorter.
set scan_ordered {}
foreach chain $scan_cut_chains input $scan_inputs output $scan_outputs {
  set in_pin [scan_port_center $input]
  set out_pin [scan_port_center $output]
  set head [scan_center [lindex $chain 0 0]]
  set tail [scan_center [lindex $chain end end]]
  if {[scan_distance $in_pin $tail] + [scan_distance $out_pin $head]
      < [scan_distance $in_pin $head] + [scan_distance $out_pin $tail]} {
    set chain [lreverse $chain]
  }
  set flat {}
  foreach unit $chain {
    lappend flat {*}$unit
  }
  lappend scan_ordered $flat
}

# Stitching
# A lockup latch goes between two trees. It is open while the clock of the
# flop ahead is low, so the next tree sees the bit half a cycle later. Its
# reset is tied inactive. It is placed at the flop after it, because its
# output is bounded like a crossing while its input has a whole cycle, unless
# the level sets lockup_placement to "ahead": the latch then sits at the flop
# ahead of it, whose clock net it shares, and the long way to the next tree is
# a data wire.
if {![info exists lockup_placement]} {
  set lockup_placement after
}
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set order [open $scan_order_file w]
puts $order "chain\tposition\tkind\tinstance\ttree"
set report_lines {}
set scan_chain_lines {}
set scan_lockups 0
set scan_lengths {}
foreach chain $scan_ordered input $scan_inputs output $scan_outputs {
  regexp {\[(\d+)\]} $input -> number
  set in_bterm [$scan_block findBTerm $input]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block $input]
    $in_bterm connect $net
  }
  set ahead ""
  set trees {}
  set lockups 0
  set wire 0
  set position 0
  set last_point [scan_port_center $input]
  foreach inst $chain {
    set tree $scan_tree($inst)
    if {$ahead ne "" && $scan_tree($ahead) ne $tree} {
      set name scan_lockup_${number}_$lockups
      set latch [odb::dbInst_create $scan_block $latch_master $name]
      set tie [odb::dbInst_create $scan_block $tie_master ${name}_tie]
      set neighbour [expr {$lockup_placement eq "ahead" ? $ahead : $inst}]
      lassign [$neighbour getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setOrient [$neighbour getOrient]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set high [odb::dbNet_create $scan_block ${name}_high]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[$ahead findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $scan_block ${name}_q]
      [$latch findITerm Q] connect $net
      incr position
      puts $order "$number\t$position\tlockup\t$name\t[scan_name $ahead] to [scan_name $inst]"
      lappend report_lines [format "lockup %-22s chain %2d after %s (%s to %s)" \
        $name $number [scan_name $ahead] $scan_tree($ahead) $tree]
      incr lockups
    }
    if {[lindex $trees end] ne $tree} {
      lappend trees $tree
    }
    scan_connect [$inst findITerm SCD] $net
    set net [[$inst findITerm Q] getNet]
    set point [scan_center $inst]
    incr wire [scan_distance $last_point $point]
    set last_point $point
    incr position
    puts $order "$number\t$position\tflop\t[scan_name $inst]\t$tree"
    set ahead $inst
  }

  # The chain's end takes the place of the tie cell on the output. A last
  # flop that already drives a port gets a buffer of its own for scan_out,
  # so that no net carries two ports.
  set port $output
  set out_bterm [$scan_block findBTerm $port]
  set tie_net [$out_bterm getNet]
  $out_bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    set buffer [odb::dbInst_create $scan_block [[ord::get_db] findMaster sg13g2_buf_1] scan_out_buffer_$number]
    lassign [$ahead getLocation] x y
    $buffer setOrient [$ahead getOrient]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $scan_block scan_out_buffer_${number}_x]
    [$buffer findITerm X] connect $net
  }
  $out_bterm connect $net
  scan_remove_dead_drivers $tie_net
  incr wire [scan_distance $last_point [scan_port_center $port]]

  lappend scan_lengths [llength $chain]
  incr scan_lockups $lockups
  lappend scan_chain_lines [format "%-5d %-11s %-12s %6d %7d %9.0f  %s" $number $input $port \
    [llength $chain] $lockups [um $wire] [join $trees " > "]]
}
close $order
global_connect

# The constraints again, for the lockup latches and the scan ports' new loads
read_sdc $::env(FLOW_SDC)

# Every flop is now fed by the element ahead of it
set unstitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
    incr unstitched
  }
}
if {$unstitched > 0} {
  flow_fail "$unstitched scan flops are left out of the chains"
}

# Report
# Chains that pass through a hardened block were stitched at its own level,
# whose report gives their length.
foreach block_name $hardened_blocks {
  set inner_report $::env(FLOW_BUILD_ROOT)/$block_name/scan_chains.txt
  array unset inner_length
  if {[file exists $inner_report]} {
    set file [open $inner_report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^(\d+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+(\d+)\s} $line -> chain length]} {
        set inner_length($chain) $length
      }
    }
    close $file
  }
  foreach inst [lsort -command compare_instance_names [instances_of $block_name]] {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^scan_in\[(\d+)\]$} $pin -> chain] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set input [scan_port_upstream [$iterm getNet]]
      set output_net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      set output [expr {$output_net eq "NULL" ? "-" : [scan_port_downstream $output_net]}]
      set length [expr {[info exists inner_length($chain)] ? $inner_length($chain) : "-"}]
      if {![regexp {\[(\d+)\]} $input -> number]} {
        set number -
      }
      lappend scan_chain_lines [format "%-5s %-11s %-12s %6s %7s %9s  %s" $number $input $output $length - - \
        "inside [scan_name $inst], its chain $chain"]
    }
  }
}

set shortest [tcl::mathfunc::min {*}$scan_lengths]
set longest [tcl::mathfunc::max {*}$scan_lengths]
set report [open $scan_report w]
puts $report "Scan chains of $level, stitched by location after global placement"
puts $report ""
puts $report [format "%-5s %-11s %-12s %6s %7s %9s  %s" chain scan_in scan_out length lockups wire_um "clock trees in chain order"]
foreach line [lsort -dictionary $scan_chain_lines] {
  puts $report $line
}

puts $report ""
puts $report [format "%d registers in %d chains of %d to %d (%.1f%% apart), %d lockup latches, %d synchronizers kept whole" \
  $scan_total [llength $scan_lengths] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] \
  $scan_lockups $scan_sync_count]
foreach line $report_lines {
  puts $report $line
}
close $report
puts "Scan: [llength $scan_lengths] chains of $shortest to $longest flops, $scan_lockups lockup latches"
if {$longest > $scan_chain_longest} {
  puts "Warning: scan chains up to $longest flops, over $scan_chain_longest"
}
