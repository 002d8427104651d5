# Detailed route: antenna diodes on the global routes, then the routing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/stage.tcl

open_stage $build/5_1_grt.odb

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal after the antenna repair: $message"
}

# Routing
proc route_detailed {} {
  global build signal_layers
  set start [clock seconds]
  detailed_route -output_drc $build/5_2_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
  puts "Detailed route took [expr {[clock seconds] - $start}] s"
}
route_detailed

# The routed wires can break the antenna rules where the global routes did
# not: diodes on the routed nets, and the router again, up to three rounds
set antenna_violations [check_antennas -report_file $build/5_2_route_antennas.rpt]
puts "Antenna violations after routing: $antenna_violations"
set round 0
while {$antenna_violations > 0 && $round < 3} {
  incr round
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  route_detailed
  set antenna_violations [check_antennas -report_file $build/5_2_route_antennas.rpt]
  puts "Antenna violations after repair round $round: $antenna_violations"
}

# The router's own markers: a layout with any goes no further
set report [open $build/5_2_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "Router markers: $markers"
if {$markers > 0} {
  flow_fail "$markers router markers after detailed routing (5_2_route_drc.rpt)"
}

write_db $build/5_2_route.odb
