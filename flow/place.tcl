# Placement: global and detailed placement, placed timing, flow checks

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl

read_libraries slow
# FLOW_FLOORPLAN names another floorplan database, for the tests of the checks
if {[info exists ::env(FLOW_FLOORPLAN)]} {
  read_db $::env(FLOW_FLOORPLAN)
} else {
  read_db $build/2_floorplan.odb
}
read_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# The flow's constraints leave the scan enables free, so that shift paths are
# timed and repaired too.
read_constraints $::env(FLOW_SDC)
set_timing_derate -early [expr {1.0 - $timing_derate}]
set_timing_derate -late [expr {1.0 + $timing_derate}]

# Checks of the floorplan and constraints
check_constraints
check_macros
check_supplies -floorplanning
stop_on_faults floorplan

# Global placement
set start [clock seconds]
global_placement -timing_driven -density $place_density
puts "Global placement took [expr {[clock seconds] - $start}] s"

# Scan chains, stitched by location
source [file dirname [info script]]/scan_stitch.tcl

# Spare cells, after the chains so that none joins one
source [file dirname [info script]]/spares.tcl
insert_spares

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Detailed placement
detailed_placement
if {[catch {check_placement -verbose} message]} {
  check_fault "placement is not legal: $message"
}

# Cells anchored in the floorplan may move in later stages
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 3 > $build/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_place_electrical.txt

set summary [open $build/3_place_summary.txt w]
puts $summary "level $level"
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
lassign [cell_figures] cells buffers cell_area macro_area utilization
puts $summary [format "core_um %.2f x %.2f" [um [$core dx]] [um [$core dy]]]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "utilization_pct %.1f" $utilization]
puts $summary [format "utilization_with_growth_pct %.1f" \
  [expr {100.0 * ($cell_area * (1.0 + $placed_cell_growth) + $macro_area) / $core_area}]]
set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set worst [lindex [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1] 0]
  if {[llength $worst] == 0} {
    continue
  }
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [$path slack]}]
    incr failing
  }
  set period [expr {[dict exists $periods $group] ? [format %.3f [dict get $periods $group]] : "-"}]
  puts $summary [format "group %-12s period_ns %-7s wns_ns %7.3f tns_ns %9.3f failing_endpoints %d" \
    [string map {" " _} $group] $period [expr {[$worst slack] * 1e9}] [expr {$tns * 1e9}] $failing]
}
close $summary

# Checks of the placed design
check_supplies
stop_on_faults place

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
