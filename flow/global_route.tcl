# Global route: layer adjustments, routing, timing repair on the routes

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/stage.tcl

open_stage $build/4_cts.odb

# Capacity held back for the detailed router. Metal2 carries the cells' pin
# access and the SRAM pins, so it keeps the most room.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set start [clock seconds]
global_route -congestion_report_file $build/5_1_grt_congestion.rpt -guide_file $build/5_1_grt.guide
puts "Global route took [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
write_summary 5_1_grt_routed $clock_skip_patterns

# Repair on the routes
set start [clock seconds]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_grt_congestion.rpt
puts "Repair on the routes took [expr {[clock seconds] - $start}] s"

if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal after global route: $message"
}
estimate_parasitics -global_routing
write_summary 5_1_grt $clock_skip_patterns
write_timing_reports 5_1_grt

write_db $build/5_1_grt.odb
