# Metal-only ECO of a released level: the patch that scripts/eco_patch.py
# computed (ECO_PATCH) is made on the base's final database
# (ECO_BASE_DATABASE) with its spare cells, and only the touched nets are
# routed again. No cell is added, removed, resized or moved, fill included;
# the stage fails if one is.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/stage.tcl

open_stage $::env(ECO_BASE_DATABASE)
set block [ord::get_db_block]

# Base layers as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The patch's commands
set touched [dict create]
set used_spares {}

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set ::touched [$net getName] $net
  }
}

proc eco_use_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "the patch names spare $name, which the base does not hold"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  lappend ::used_spares $name
}

proc eco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    flow_fail "the patch names cell $inst_name, which the base does not hold"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "cell $inst_name has no pin $pin"
  }
  touch [$iterm getNet]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm disconnect
  $iterm connect $net
  touch $net
}

global_route -start_incremental
source $::env(ECO_PATCH)
puts "ECO: [llength $used_spares] spare cells used ([join $used_spares {, }]),\
  [dict size $touched] nets to route again"

# Touched nets lose their wires; the rest keep theirs
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
route_detailed $build/revision_eco_drc.rpt "ECO detailed route"

# A diode would be a new cell: antenna faults stop the stage
set antenna_violations [check_antennas -report_file $build/revision_eco_antennas.rpt]
puts "Antenna violations after the ECO: $antenna_violations"
if {$antenna_violations > 0} {
  flow_fail "$antenna_violations antenna violations after the ECO, which a metal-only change cannot mend with diodes"
}
stop_on_router_markers $build/revision_eco_drc.rpt "after the ECO"

# Same cells, same places
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    puts "ECO changed cell $name"
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $before]} {
  flow_fail "the ECO changed $moved cells of the base"
}
global_connect
check_supplies
stop_on_faults revision_eco

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build/final_power.v

# Extracted timing at both corners, as the finish stage does
final_parasitics
write_summary revision_eco $clock_skip_patterns
write_timing_reports revision_eco
