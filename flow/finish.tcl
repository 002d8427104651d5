# Finish: fill, final database, DEF and netlist, then extracted timing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/stage.tcl

# A level with an ECO stage finishes from it
if {[info exists eco_margin]} {
  open_stage $build/5_3_eco.odb
} else {
  open_stage $build/5_2_route.odb
}

# Plain fill cells alone, since the kit's decap cells break Metal1 spacing
# beside the routed wires
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} {
  flow_fail "final placement is not legal: $message"
}
check_supplies
stop_on_faults finish

# The database and DEF go out before extraction, which drops the router's
# patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build/final_power.v

# Extracted timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
write_summary 6_final $clock_skip_patterns
write_timing_reports 6_final
