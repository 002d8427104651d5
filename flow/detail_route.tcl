# Detailed route: antenna diodes on the global routes, then the routing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/stage.tcl

open_stage $build/5_1_grt.odb

# Antennas
set diodes [repair_antennas $antenna_diode -ratio_margin $antenna_margin]
puts "Antenna diodes on the global routes: [llength $diodes]"
detailed_placement
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal after the antenna repair: $message"
}

# Routing
set start [clock seconds]
detailed_route -output_drc $build/5_2_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
puts "Detailed route took [expr {[clock seconds] - $start}] s"

set antenna_violations [check_antennas -report_file $build/5_2_route_antennas.rpt]
puts "Antenna violations after routing: $antenna_violations"

write_db $build/5_2_route.odb
