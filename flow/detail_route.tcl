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

# Markers that the router's own rounds leave stay on the same few nets (the
# clk_core H-tree's drop beside the descriptor SRAMs on TopMetal1 in runs/24):
# those nets lose their wires and are routed again from their guides
set rounds 0
while {[router_marker_count $build/5_2_route_drc.rpt] > 0 && $rounds < 2} {
  incr rounds
  set report [open $build/5_2_route_drc.rpt]
  set names {}
  foreach {match name} [regexp -all -inline -line {net:(\S+)} [read $report]] {
    lappend names $name
  }
  close $report
  set ripped 0
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  if {$ripped == 0} {
    break
  }
  route_detailed $build/5_2_route_drc.rpt "Detailed route after $ripped nets ripped up"
}
stop_on_router_markers $build/5_2_route_drc.rpt "after detailed routing"

write_db $build/5_2_route.odb
