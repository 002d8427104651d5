# Global route: layer adjustments, routing, timing repair on the routes

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/clock.tcl

open_stage $build/4_cts.odb

# Antenna diodes where nets cross a hardened partition's edge: the
# partition's abstract carries no antenna values, so the router cannot see
# the gates and wires behind its pins. A diode goes beside every input pin
# of the partition and beside every gate that one of its outputs drives.
proc place_partition_diodes {diode_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_cell]
  set count 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::hardened_blocks [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        # Just outside the partition, across the edge from the pin
        set pin [$iterm getBBox]
        set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        if {[$pin yMin] <= [$box yMin]} {
          set y [expr {[um [$box yMin]] - 4.0}]
        } else {
          set y [expr {[um [$box yMax]] + 2.0}]
        }
        set places [list [list $x $y]]
      } else {
        set places {}
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {$load_inst ne $inst && [$load isInputSignal] && ![[$load_inst getMaster] isBlock]} {
            lappend places [instance_center $load_inst]
          }
        }
      }
      foreach place $places {
        lassign $place x y
        set diode [odb::dbInst_create $block $master antenna_partition_$count]
        $diode setLocation [dbu [snap $x 0.48]] [dbu [snap $y 3.78]]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
      }
    }
  }
  return $count
}

if {[llength $hardened_blocks] > 0} {
  set diodes [place_partition_diodes $antenna_diode]
  global_connect
  detailed_placement
  puts "Antenna diodes at the partitions' edges: $diodes"
}

# Capacity held back for the detailed router. Metal2 carries the cells' pin
# access and the SRAM pins, so it keeps the most room.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set start [clock seconds]
global_route -verbose -congestion_report_file $build/5_1_grt_congestion.rpt -guide_file $build/5_1_grt.guide
puts "Global route took [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
write_summary 5_1_grt_routed $clock_skip_patterns

# Repair on the routes
set start [clock seconds]
global_route -start_incremental

# The trees are balanced again on their routes. The placement's estimates of
# long clock wires are off by tens of picoseconds in the channel and by
# several hundred on the top's long lines.
source [file dirname [info script]]/clock_tree_$level.tcl
set clock_estimate -global_routing
balance_clock_trees
detailed_placement

# The port budgets count from a register picked at the mean clock arrival when
# the constraints are read, so they are read again on the balanced trees. Read
# before the balance, the PHY outputs' reference register came out 0.12 ns
# after the mean at fast, and those outputs took hold-delay cells that
# sign-off, which picks the register on the final layout, did not need.
read_tree_constraints
estimate_parasitics -global_routing
repair_electrical
# Options that a level's settings add to the setup repair (none by default)
if {![info exists grt_setup_options]} {
  set grt_setup_options {}
}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning {*}$grt_setup_options
hold_exempt_relax $hold_margin
repair_timing -hold -hold_margin $hold_margin
read_tree_constraints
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
