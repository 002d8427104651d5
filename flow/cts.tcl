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

# Trees
set start [clock seconds]
source [file dirname [info script]]/clock_tree_$level.tcl
puts "Clock trees took [expr {[clock seconds] - $start}] s"
report_cts -out_file $build/4_cts_tree.txt

# Legal places for the tree's cells before any timing is read
detailed_placement

read_tree_constraints
estimate_parasitics -placement
write_summary 4_cts_tree $clock_skip_patterns

# Setup, then hold at both corners. The SRAM inputs need close to a nanosecond
# of hold at the slow corner, and their delay cells are sized with the margin.
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
detailed_placement
puts "Repair after the tree took [expr {[clock seconds] - $start}] s"

# Scan inputs
# The layout's constraints take no hold check from the scan inputs, which
# carry nothing while scan_en is low. In shift mode the tester's 0 ns minimum
# meets the first flop of a chain over almost no wire, so every scan input
# gets one delay cell.
foreach port [get_ports $scan_input_pattern] {
  set name [get_name $port]
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell $scan_input_delay \
    -buffer_name [string map {[ _ ] _} ${name}]_delay -net_name [string map {[ _ ] _} ${name}]_delay
}
detailed_placement

if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal after the tree: $message"
}
estimate_parasitics -placement
write_summary 4_cts $clock_skip_patterns
write_timing_reports 4_cts

write_db $build/4_cts.odb
