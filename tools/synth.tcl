# Synthesis of one level with gatesyn
#
# Run from the project's root as `gatesyn tools/synth.tcl`, with the level's
# settings in the environment (tools/tools.mk sets them).

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
file mkdir $out

set_thread_count [setting THREADS 4]

# Libraries: standard cells first, since the first file sets the units. The
# cells' views are the platform's and the SRAM's the kit's, as in sign-off.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk_ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
foreach lib [setting SYNTH_EXTRA_LIBS] {
  read_liberty $lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $pdk_ref/sg13g2_sram/lef/${sram}.lef

# Scan flops come in after the floorplan, and delay cells with hold repair
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Registers stay one to one with the RTL for the sign-off equivalence and
# structure checks, with the RTL's polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set read_options [list -top $top]
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend read_options -parameter $parameter
}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}[setting SYNTH_FILES]
link_design

# Instantiated clock gates stay, the always-enabled ones too
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# Constraints
foreach sdc [setting SYNTH_SDC] {
  read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc
}

synthesize -stages $out/stages
write_netlist $out/1_synth.v
write_register_record $out/1_synth.registers.tsv

report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_timing.txt

# Reference for the equivalence check
write_reference -findings $out/reference.findings $out/reference.v

# Cell counts
foreach kind {all sequential buffers inverters clock_gates ties macros blocks} {
  set count($kind) 0
}
set area(cells) 0.0
set area(macros) 0.0
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  incr count(all)
  if {$cell_area eq ""} {
    # A black box: a hardened partition, synthesized on its own
    incr count(blocks)
    continue
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    incr count(macros)
    set area(macros) [expr {$area(macros) + $cell_area}]
    continue
  }
  set area(cells) [expr {$area(cells) + $cell_area}]
  if {[get_property $cell is_buffer]} {
    incr count(buffers)
  } elseif {[get_property $cell is_inverter]} {
    incr count(inverters)
  } elseif {[string match sg13g2_*gcp* $ref]} {
    incr count(clock_gates)
  } elseif {[string match sg13g2_tie* $ref]} {
    incr count(ties)
  } elseif {[regexp {^sg13g2_s?df|^sg13g2_dl} $ref]} {
    incr count(sequential)
  }
}
set standard_cells [expr {$count(all) - $count(macros) - $count(blocks)}]
set report [open $out/synth_counts.txt w]
puts $report "level $top"
puts $report "parameters [setting SYNTH_PARAMETERS default]"
puts $report "standard_cells $standard_cells"
puts $report "logic_cells_without_buffers [expr {$standard_cells - $count(buffers)}]"
puts $report "sequential $count(sequential)"
puts $report "buffers $count(buffers)"
puts $report "inverters $count(inverters)"
puts $report "clock_gates $count(clock_gates)"
puts $report "tie_cells $count(ties)"
puts $report "macros $count(macros)"
puts $report "hardened_blocks $count(blocks)"
puts $report [format "standard_cell_area_um2 %.1f" $area(cells)]
puts $report [format "macro_area_um2 %.1f" $area(macros)]
close $report
