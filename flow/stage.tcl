# Shared steps of the stages after placement

set timing_corners {slow fast}
# Sign-off extracts with the kit's nominal rules and times the slow corner
# with 12% more wire capacitance and the fast one with 12% less. The
# estimates that the repairs use follow the same spread.
set corner_wire_capacitance {slow 1.12 fast 0.88 typ 1.0}

set flow_scripts [file dirname [info script]]

# Parasitics of the database as it stands, one SPEF a corner in folder from
# flow/parasitics.tcl (OpenROAD's extractor, the one sign-off runs, with its
# corner scaling), read for each corner of the session
proc extract_corners {folder} {
  global timing_corners flow_scripts build
  file mkdir $folder
  if {[file normalize $folder] ne [file normalize $build]} {
    write_def $folder/final.def
  }
  set files [lmap corner {typ slow fast} {file join $folder final_$corner.spef}]
  file delete -force {*}$files
  set saved $::env(FLOW_BUILD)
  set ::env(FLOW_BUILD) $folder
  set failed [catch {exec openroad -threads $::env(THREADS) -no_init -exit \
                       $flow_scripts/parasitics.tcl >& $folder/parasitics.log}]
  set ::env(FLOW_BUILD) $saved
  if {$failed} {
    flow_fail "extraction failed, see [file join $folder parasitics.log]"
  }
  foreach file $files {
    if {![file exists $file]} {
      flow_fail "extraction wrote no [file tail $file], see [file join $folder parasitics.log]"
    }
  }
  foreach corner $timing_corners {
    read_spef -corner $corner $folder/final_$corner.spef
  }
}

# The final database's parasitics, written beside it; final.spef is the
# nominal one
proc final_parasitics {} {
  extract_corners $::build
  file copy -force $::build/final_typ.spef $::build/final.spef
}

# Electrical repair, with the level's max_wire_length and electrical_margin
proc repair_electrical {} {
  set arguments [list -max_wire_length $::max_wire_length]
  if {[info exists ::electrical_margin] && $::electrical_margin > 0} {
    lappend arguments -cap_margin $::electrical_margin -slew_margin $::electrical_margin
  }
  repair_design {*}$arguments
}

# Detailed routing of what is not yet routed, its markers in drc_report
proc route_detailed {drc_report {label "Detailed route"}} {
  global signal_layers
  set start [clock seconds]
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
  puts "$label took [expr {[clock seconds] - $start}] s"
}

# The routed wires can break the antenna rules where the global routes did
# not: diodes on the routed nets, and the router again, up to three rounds.
# Returns the violations left.
proc repair_routed_antennas {drc_report antenna_report} {
  set violations [check_antennas -report_file $antenna_report]
  puts "Antenna violations after routing: $violations"
  set round 0
  while {$violations > 0 && $round < 3} {
    incr round
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    route_detailed $drc_report
    set violations [check_antennas -report_file $antenna_report]
    puts "Antenna violations after repair round $round: $violations"
  }
  return $violations
}

# The router's own markers in drc_report: a layout with any goes no further
proc router_marker_count {drc_report} {
  set report [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $markers
}

# An incremental route can leave a few markers where the first rounds did
# not close; the router is run again on them, up to two more times. Markers
# that outlast those rounds stay on the same few nets (the clk_core H-tree's
# drop beside the descriptor SRAMs on TopMetal1 in runs/24), so those nets
# then lose their wires and are routed again from their guides, up to twice.
proc route_again_on_markers {drc_report label} {
  set round 0
  while {[router_marker_count $drc_report] > 0 && $round < 2} {
    incr round
    puts "Router markers before round $round again: [router_marker_count $drc_report]"
    route_detailed $drc_report "$label, again"
  }
  set round 0
  while {[router_marker_count $drc_report] > 0 && $round < 2} {
    incr round
    set report [open $drc_report]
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
    route_detailed $drc_report "$label, after $ripped nets ripped up"
  }
}

proc stop_on_router_markers {drc_report where} {
  set markers [router_marker_count $drc_report]
  puts "Router markers $where: $markers"
  if {$markers > 0} {
    flow_fail "$markers router markers $where ([file tail $drc_report])"
  }
}

# Database of an earlier stage, with both corners, the wire values, the
# routing layers and the constraints as they stand once the tree is built
proc open_stage {database} {
  global timing_corners signal_layers
  read_corner_libraries $timing_corners
  read_db $database
  read_corner_wire_values
  set_routing_layers -signal $signal_layers
  set_dont_use $::dont_use_cells
  read_tree_constraints
}

# The platform's wire values, with each corner's capacitance scaled
proc read_corner_wire_values {} {
  global platform timing_corners corner_wire_capacitance
  read_wire_values
  set file [open $platform/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  foreach corner $timing_corners {
    set factor [dict get $corner_wire_capacitance $corner]
    foreach line $lines {
      if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]
          && [regexp -- {-capacitance\s+(\S+)} $arguments -> capacitance]
          && ![string match "*-via*" $arguments]} {
        regsub -- {-capacitance\s+\S+} $arguments "-capacitance [expr {$capacitance * $factor}]" arguments
        $command {*}$arguments -corner $corner
      }
    }
  }
}

# The SDC again with the tree built, so that the port budgets count from the
# registers' mean clock arrival. It is read once a session, because a delay
# with a reference pin cannot be replaced.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  if {[read_constraints $::env(FLOW_SDC)] > 0} {
    flow_fail "constraints match nothing after the tree"
  }
  set_propagated_clock [all_clocks]
}

# Worst and total negative slack and failing endpoints, by corner
proc slack_figures {corner delay} {
  # Lockup latches borrow time and end at zero slack; they are left out of
  # the worst slack.
  set latches [all_registers -level_sensitive]
  set worst ""
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 20 \
                  -endpoint_path_count 1 -sort_by_slack] {
    if {$delay eq "max" && [lsearch -exact $latches [get_cells -of_objects [$path pin]]] >= 0} {
      continue
    }
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    if {[$path slack] < 0} {
      set total [expr {$total + [$path slack]}]
      incr failing
    }
  }
  if {$worst eq ""} {
    set worst 0.0
  }
  return [list [expr {$worst * 1e9}] [expr {$total * 1e9}] $failing]
}

# Clock arrival at every register clock pin of a clock, macros left out: the
# mean of early and late, so that the derates do not count as skew
proc clock_arrivals {clock corner} {
  set arrivals {}
  set name [get_name $clock]
  set head "($name ^) r "
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {$master ne "NULL" && [$master isBlock]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set at [string first $head $text]
    if {$at < 0} {
      continue
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

proc clock_figures {clock corner {skip {}}} {
  set times {}
  foreach {pin time} [clock_arrivals $clock $corner] {
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $pin]} {
        set skipped 1
      }
    }
    if {!$skipped} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return {}
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [lindex $times 0] $mean [lindex $times end] \
            [expr {[lindex $times end] - [lindex $times 0]}]]
}

# Stage summary: cells, slack at both corners, and each clock's arrivals
proc write_summary {stage {clock_skip {}}} {
  global build level timing_corners
  set summary [open $build/${stage}_summary.txt w]
  puts $summary "level $level stage $stage"
  lassign [cell_figures] cells buffers cell_area macro_area utilization
  puts $summary "cells $cells"
  puts $summary "buffers_and_delays $buffers"
  puts $summary [format "cell_area_um2 %.0f" $cell_area]
  puts $summary [format "macro_area_um2 %.0f" $macro_area]
  puts $summary [format "utilization_pct %.1f" $utilization]
  foreach corner $timing_corners {
    foreach {check delay} {setup max hold min} {
      lassign [slack_figures $corner $delay] worst total failing
      puts $summary [format "%-5s %-4s wns_ns %7.3f tns_ns %9.3f failing_endpoints %d" \
        $check $corner $worst $total $failing]
    }
  }
  foreach corner $timing_corners {
    foreach clock [all_clocks] {
      if {[$clock is_virtual]} {
        continue
      }
      set figures [clock_figures $clock $corner $clock_skip]
      if {[llength $figures] == 0} {
        continue
      }
      lassign $figures count least mean most spread
      puts $summary [format "clock %-12s %-4s sinks %5d arrival_ns min %6.3f mean %6.3f max %6.3f spread %6.3f" \
        [get_name $clock] $corner $count $least $mean $most $spread]
    }
  }
  close $summary
}

# Timing reports of a stage at both corners
proc write_timing_reports {stage} {
  global build timing_corners
  foreach corner $timing_corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
      -digits 3 > $build/${stage}_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 \
      > $build/${stage}_hold_$corner.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_electrical.txt
}

# Ports whose hold is repaired only where it misses, not to the repairs'
# margin. The PHY outputs' minimum bound leaves them only their
# clock-to-output, about 0.1 ns at fast, which is inside the hold margin, and
# the repair turned their port buffers into delay cells of 0.3 ns at fast and
# 0.8 ns at slow, where sign-off needed none; at 200 MHz the PHY inputs cannot
# carry such cells either. While a margin applies, their minimum input or
# output delay is raised by it, which lowers their hold requirement by as
# much, and read_tree_constraints restores it.
proc hold_exempt_relax {margin} {
  if {![info exists ::hold_exempt_clock]} {
    return
  }
  if {[info commands port_clock_reference] ne ""} {
    set reference [port_clock_reference $::hold_exempt_clock]
  } else {
    set reference [at_mean_arrival $::hold_exempt_clock]
  }
  foreach {kind patterns} [list outputs $::hold_exempt_outputs inputs $::hold_exempt_inputs] {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
      flow_fail "no port matches the hold-exempt $kind"
    }
    if {$kind eq "outputs"} {
      unset_output_delay -min $ports
      set_output_delay {*}$reference -min $margin $ports
    } else {
      unset_input_delay -min $ports
      set_input_delay {*}$reference -min $margin $ports
    }
    puts "Hold repair keeps no margin at [llength $ports] exempt $kind"
  }
}
