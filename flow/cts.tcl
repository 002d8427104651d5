# Clock tree: trees, constraints again with the tree built, setup and hold repair

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/clock.tcl

read_corner_libraries $timing_corners
read_db $build/3_place.odb
read_corner_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
if {[read_constraints $::env(FLOW_SDC)] > 0} {
  flow_fail "constraints match nothing"
}

# Bank gates among their registers, then trees
place_bank_gates
detailed_placement
set start [clock seconds]
source [file dirname [info script]]/clock_tree_$level.tcl
build_clock_trees
global_connect
estimate_parasitics -placement
balance_clock_trees
puts "Clock trees took [expr {[clock seconds] - $start}] s"
report_cts -out_file $build/4_cts_tree.txt

# Legal places for the tree's cells before any timing is read
detailed_placement

read_tree_constraints
estimate_parasitics -placement
write_summary 4_cts_tree $clock_skip_patterns

# Long nets get repeaters before the timing repair, where a level asks for it
if {$max_wire_length > 0} {
  repair_electrical
}

# Setup, then hold at both corners. The SRAM inputs need close to a nanosecond
# of hold at the slow corner, and their delay cells are sized with the margin.
set start [clock seconds]
# Options that a level's settings add to the setup repairs (none by default)
if {![info exists cts_setup_options]} {
  set cts_setup_options {}
}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning {*}$cts_setup_options
hold_exempt_relax $hold_margin
repair_timing -hold -hold_margin $hold_margin
read_tree_constraints
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning {*}$cts_setup_options
detailed_placement
puts "Repair after the tree took [expr {[clock seconds] - $start}] s"

# Scan inputs
# The layout's constraints take no hold check from the scan inputs, which
# carry nothing while scan_en is low. In shift mode the tester's 0 ns minimum
# meets the first flop of a chain over almost no wire, so every scan input
# gets one delay cell.
# The delay cell goes behind the port's own buffer, which sign-off wants
# right at the port.
foreach port [get_ports $scan_input_pattern] {
  set name [string map {[ _ ] _} [get_name $port]]
  set net [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[lindex $loads 0] getMaster] getName]]} {
    set delay [insert_buffer -net [get_nets -of_objects [get_pins [[lindex $loads 0] getName]/X]] \
      -buffer_cell $scan_input_delay -buffer_name ${name}_delay -net_name ${name}_delay]
  } else {
    set delay [insert_buffer -net [get_nets -of_objects $port] -buffer_cell $scan_input_delay \
      -buffer_name ${name}_delay -net_name ${name}_delay]
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell $scan_input_buffer \
      -buffer_name ${name}_buffer -net_name ${name}_buffer
  }
  # Later setup repairs would take the delay cell out again
  set_dont_touch $delay
}
detailed_placement

if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal after the tree: $message"
}
estimate_parasitics -placement
write_summary 4_cts $clock_skip_patterns
write_timing_reports 4_cts

write_db $build/4_cts.odb
