# Flat timing of ferdinand_nfc with its four channels, one corner a session

source [file join [file dirname [info script]] flat_design.tcl]

set faults {}
set unannotated_limit $::env(OWN_UNANNOTATED_LIMIT)
set summary [open $out/flat_timing.txt w]

proc emit {line} {
  global summary
  puts $line
  puts $summary $line
}

emit "flat_timing corner $corner"
emit "input top $top_netlist $top_spef"
emit "input block $block_netlist $block_spef instances $block_instances"

# Clock arrivals that the port budgets count from
dict for {clock figures} $port_references {
  lassign $figures pin own own_mean all all_mean arrival latches
  emit [format "reference %s mean %.3f ns over %d own registers and %d latches, %.3f ns over all %d; pin %s at %.3f ns" \
    $clock $own_mean $own $latches $all_mean $all $pin $arrival]
}
if {![dict size $port_references]} {
  lappend faults "no port budget reference measured"
}

# Annotation
emit [format "annotation unannotated_drivers %d without_loads %d with_loads %d limit %d" \
  $unannotated_count $unannotated_unloaded [llength $unannotated] $unannotated_limit]
foreach name [lrange $unannotated 0 19] {
  emit "unannotated $name"
}
if {[llength $unannotated] > $unannotated_limit} {
  lappend faults "[llength $unannotated] loaded nets without parasitics (limit $unannotated_limit)"
}

# Clocks at the registers
# A flip-flop that no clock reaches is left untimed without a word, so a
# broken clock net shows here.
# Spare flops have their clock tied low until an ECO uses them, and are
# left out by name (the plan, Spare cells).
set unclocked {}
set unclocked_spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    if {[string match *spare_*_flop_*/CLK [get_full_name $pin]]} {
      incr unclocked_spares
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
}
emit "unclocked_registers [llength $unclocked]"
emit "unclocked_spare_flops $unclocked_spares (left out by name)"
foreach name [lrange $unclocked 0 9] {
  emit "unclocked $name"
}
if {[llength $unclocked]} {
  lappend faults "[llength $unclocked] flip-flops without a clock"
}

# Worst and total negative slack of the paths captured by one clock, or of
# all paths where no clock is given
proc slack_figures {delay {clock {}}} {
  set to {}
  if {$clock ne ""} {
    set to [list -to [get_clocks $clock]]
  }
  set worst ""
  foreach path [find_timing_paths {*}$to -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths {*}$to -path_delay $delay -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    if {[$path slack] < 0} {
      set total [expr {$total + [$path slack]}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

# Slack by capture clock, then over every path group
set clock_names [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
foreach clock [concat $clock_names all] {
  set line "clock $clock"
  foreach {check delay} {setup max hold min} {
    if {$clock eq "all"} {
      lassign [slack_figures $delay] worst total failing
    } else {
      lassign [slack_figures $delay $clock] worst total failing
    }
    if {$worst eq ""} {
      append line " $check none"
      continue
    }
    append line " $check wns [ns $worst] tns [ns $total] failing $failing"
    if {$worst < 0 && $clock eq "all"} {
      lappend faults "$check slack [ns $worst] ns, $failing endpoints, tns [ns $total] ns"
    }
  }
  emit $line
}
if {[llength $clock_names] == 0} {
  lappend faults "no clock defined"
}

# Paths across a channel's boundary
# Worst paths through any pin of a channel instance, in either direction,
# and the paths that fail there
set boundary_pins {}
foreach inst $block_instances {
  lappend boundary_pins {*}[get_pins $inst/*]
}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -through $boundary_pins -path_delay $delay -group_path_count 10 \
               -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend faults "no $check path across a channel boundary"
  }
  foreach path [lrange $paths 0 9] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set launch [get_full_name [get_property $path startpoint_clock]]
    set capture [get_full_name [get_property $path endpoint_clock]]
    emit [format "boundary %s slack %s from %s (%s) %s to %s (%s) %s" $check [ns [$path slack]] \
      $from [scope_of $from] $launch $to [scope_of $to] $capture]
  }
  set failing [find_timing_paths -through $boundary_pins -path_delay $delay -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0]
  set count 0
  foreach path $failing {
    if {[$path slack] < 0} {
      incr count
    }
  }
  emit "boundary $check failing $count"
}

# Reports of the worst paths for reading
set report $out/flat_paths.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 \
  -fields {slew capacitance fanout} > $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report
report_checks -through $boundary_pins -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -through $boundary_pins -path_delay min -group_path_count 5 -digits 3 >> $report

if {[llength $faults]} {
  emit "FLAT TIMING FAIL ($corner): [join $faults {; }]"
  close $summary
  exit 1
}
emit "FLAT TIMING PASS ($corner)"
close $summary
