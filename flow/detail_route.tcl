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

# Routing, antenna rounds, and the router's markers
route_detailed $build/5_2_route_drc.rpt
repair_routed_antennas $build/5_2_route_drc.rpt $build/5_2_route_antennas.rpt
route_again_on_markers $build/5_2_route_drc.rpt "Detailed route"
stop_on_router_markers $build/5_2_route_drc.rpt "after detailed routing"

write_db $build/5_2_route.odb
