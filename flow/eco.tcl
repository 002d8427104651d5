# ECO on the routed database: electrical repair on the extracted wires
#
# The global routes' estimates miss nets that the detailed router leads round
# the SRAMs: a FIFO register's 530 um net came out at 300 fF where the
# estimate had left it under 240. Here the routed nets are extracted, the
# drivers over their limits with the level's eco_margin in hand get buffers
# or larger cells, and only the nets whose pins changed or moved are routed
# again. With nothing to mend, the routed database passes on as it is.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/stage.tcl

open_stage $build/5_2_route.odb
set block [ord::get_db_block]

# Sign-off's extraction and corner scaling. The router's own extractor read
# the clk_half_out line and the AXI4-Lite output paths differently, and hold
# repaired on its figures missed sign-off's at those outputs by 0.2 ns.
extract_corners $build/5_3_eco_before

# Cells and places, to find what a repair changed
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Nets whose pins changed or moved since the snapshot lose their wires and
# are routed again; the incremental global route ends here. Returns the
# number of cells new, resized or moved.
proc route_changed_nets {before label} {
  global build
  set touched [dict create]
  set changed_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "$label: $changed_cells cells new, resized or moved; [dict size $touched] nets to route again"
  if {$changed_cells == 0} {
    global_route -end_incremental
    return 0
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  route_detailed $build/5_3_eco_drc.rpt "$label detailed route"
  set antenna_violations [repair_routed_antennas $build/5_3_eco_drc.rpt $build/5_3_eco_antennas.rpt]
  puts "Antenna violations after the $label: $antenna_violations"
  if {$antenna_violations > 0} {
    flow_fail "$antenna_violations antenna violations after the $label"
  }
  route_again_on_markers $build/5_3_eco_drc.rpt "$label detailed route"
  stop_on_router_markers $build/5_3_eco_drc.rpt "after the $label"
  return $changed_cells
}

# Slew and capacitance violations as timed now, printed; returns their sum
proc electrical_violations {when} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "$when, at sign-off's extraction: $slews slew and $caps capacitance violations"
  return [expr {$slews + $caps}]
}

# The ECO's electrical repair, with the level's eco_margin in hand
proc eco_repair_design {} {
  repair_design -cap_margin $::eco_margin -slew_margin $::eco_margin -max_wire_length $::max_wire_length
}

set before [cell_places]
electrical_violations "Before the ECO"

global_route -start_incremental

# Clock balance on the extracted wires
# The trees were balanced on the global routes' estimates. Those put the top's
# clk_half tree, which spreads over the whole band on long CTS wires, 0.3 ns
# later at slow than its extracted wires do, so its registers came out that
# far ahead of the channels' and of the top's other trees. A group that is
# early by more than clock_tolerance gets buffers after its gate, measured on
# the extracted wires, and the forwarded clock follows its registers. Only
# the PHY ports' reference below is also taken back when it is late.
set clock_tolerance 0.05
if {[llength $hardened_blocks] > 0} {
  source [file dirname [info script]]/clock.tcl
  source [file dirname [info script]]/clock_tree_$level.tcl
  # New short nets stay unannotated until they are routed, and the rest keep
  # their extracted values
  proc estimate_clock {} {}

  proc gate_group {gate} {
    set driver [lindex [instances_matching $::centre_generator.$gate*] 0]
    set net [clock_output $driver]
    return [list $net [register_clock_pins [clock_sinks $net]]]
  }
  set groups {}
  foreach clock {clk_core clk_half} gate {u_gate_core u_gate_half} {
    set corner [dict get $balance_corner $clock]
    lassign [gate_group $gate] net pins
    lappend groups ${clock}_eco_balance $net $pins \
      [expr {[channel_pin_arrival $clock $corner] + [channel_insertion $clock $corner]}] $corner
  }
  set host_net [clock_output [[ord::get_db_block] findInst [tap_driver htree_host host]]]
  set host_offset [expr {[info exists host_eco_offset] ? $host_eco_offset : 0.0}]
  lappend groups clk_host_eco_balance $host_net [register_clock_pins [clock_sinks $host_net]] \
    [expr {[channel_pin_arrival clk_host slow] + [channel_insertion clk_host slow] + $host_offset}] slow

  foreach {name net pins target corner} $groups {
    set mean [mean_arrival $pins $corner]
    puts [format "ECO clock %s: mean arrival %.3f ns against %.3f ns at %s" $name $mean $target $corner]
    if {$target - $mean > $clock_tolerance} {
      pad_clock_net $net $pins $target $corner $balance_buffers $name
    }
  }

  # The top's clk_core registers are the PHY ports' reference. Padded on the
  # global routes' estimates, they came out 0.1 ns after the channels' port
  # registers at fast on the extracted wires, and the PHY outputs took
  # hold-delay cells. A group that is late is padded again from scratch.
  set corner [dict get $balance_corner clk_core]
  set core_groups [list clk_core_top_balance \
    [[lindex [instances_matching $centre_generator.u_gate_core*] 0] getName] \
    [expr {[channel_pin_arrival clk_core $corner] + [channel_insertion clk_core $corner]}]]
  foreach channel [channel_instances] {
    set index [string index [$channel getName] end]
    foreach inst [instances_matching reset_branch${index}_*] {
      if {[regexp "^reset_branch${index}_\\d+$" [$inst getName]]} {
        lappend core_groups reset_branch${index}_balance [$inst getName] \
          [expr {[mean_arrival [get_pins [$channel getName]/clk_core] $corner] \
                 + [channel_insertion clk_core $corner]}]
      }
    }
  }
  foreach {name driver target} $core_groups {
    set pins [register_clock_pins [clock_sinks [clock_output [[ord::get_db_block] findInst $driver]]]]
    set mean [mean_arrival $pins $corner]
    puts [format "ECO clock %s: mean arrival %.3f ns against %.3f ns at %s" $name $mean $target $corner]
    if {$mean - $target > $clock_tolerance} {
      repad $driver $pins $target $name $corner
    }
  }

  lassign [gate_group u_gate_half] net pins
  set target [expr {[mean_arrival $pins slow] + $forward_offset}]
  set forward_net [clock_output [lindex [instances_matching $forward_gate_pattern] 0]]
  set port [get_ports clk_half_out]
  set arrival [mean_arrival $port slow]
  puts [format "ECO clock clk_half_out: pin arrival %.3f ns against %.3f ns" $arrival $target]
  if {$target - $arrival > $clock_tolerance} {
    pad_clock_net $forward_net $port $target slow $balance_buffers clk_half_out_eco_balance
  }
}

# The budgets' reference registers again, on the extracted and balanced trees
read_tree_constraints

eco_repair_design

# Hold on the extracted wires. The nets that the clock padding and the
# repair itself add carry no parasitics until they are routed, and at the
# AXI4-Lite outputs they took 56 ps of the repair's margin once routed, so
# it keeps 0.1 ns in hand.
set hold_margin_extracted 0.1
hold_exempt_relax $hold_margin_extracted
repair_timing -hold -hold_margin $hold_margin_extracted
read_tree_constraints
repair_timing -hold -hold_margin 0.0
if {[info exists port_fit_inputs]} {
  source [file dirname [info script]]/port_fit.tcl
  fit_port_buffers
}
detailed_placement
if {[catch {check_placement -verbose} message]} {
  flow_fail "placement is not legal after the ECO: $message"
}

route_changed_nets $before ECO

# The result, extracted again. A net that the ECO's routing led round a
# crowded area can come out over its driver's limit (an SRAM output at
# 72 fF against 64 on one layout), so a second electrical repair runs on
# these wires, and a violation left after it stops the flow.
extract_corners $build/5_3_eco_after

# The PHY inputs' window at 200 MHz is a few hundredths of a nanosecond wide,
# and the fit above reads the nets that it joins or adds with no wire. On the
# extracted routes the chains that keep less than 5 ps of setup or hold are
# sized again, each buffer where it stands, and only the nets of the cells
# that this changes are routed again; each further pass reads those routes in
# turn, until a pass changes nothing.
set port_refit_passes 3
set port_refit_target 0.005
set port_refit_switch_gain 0.005
if {[info exists port_fit_inputs]} {
  report_port_fit "After the ECO's routing" $build/5_3_eco_after
  for {set pass 1} {$pass <= $port_refit_passes} {incr pass} {
    set before [cell_places]
    global_route -start_incremental
    refit_port_buffers $build/5_3_eco_after
    detailed_placement
    if {[catch {check_placement -verbose} message]} {
      flow_fail "placement is not legal after the port refit: $message"
    }
    if {[route_changed_nets $before "port refit"] == 0} {
      break
    }
    extract_corners $build/5_3_eco_after
    report_port_fit "After port refit $pass" $build/5_3_eco_after
  }
}

if {[electrical_violations "After the ECO"] > 0} {
  set before [cell_places]
  global_route -start_incremental
  eco_repair_design
  detailed_placement
  if {[catch {check_placement -verbose} message]} {
    flow_fail "placement is not legal after the second electrical repair: $message"
  }
  route_changed_nets $before "second electrical repair"
  extract_corners $build/5_3_eco_after
  set left [electrical_violations "After the second electrical repair"]
  if {$left > 0} {
    flow_fail "$left slew and capacitance violations after the ECO"
  }
}

write_db $build/5_3_eco.odb
