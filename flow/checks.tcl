# Checks that stop the flow: constraints, macros and supplies

set check_faults 0

proc check_fault {message} {
  global check_faults
  puts "CHECK FAIL: $message"
  incr check_faults
}

# Constraints that name nothing: every query of the files must find objects
proc read_constraints {files} {
  utl::teeStringBegin
  foreach file $files {
    read_sdc $file
  }
  set messages [utl::teeStringEnd]
  set unmatched 0
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      check_fault "constraint matches nothing: $line"
      incr unmatched
    }
  }
  return $unmatched
}

# Every endpoint is timed and every register clocked. check_setup also lists
# endpoints that only a set_max_delay bounds (asynchronous inputs, the scan
# enable), a forwarded clock's port, and scan outputs that nothing drives
# before the chains are stitched; these pass, as in sign-off.
proc check_constraints {} {
  set faults 0
  utl::teeStringBegin
  check_setup -no_clock -generated_clocks -loops
  set messages [utl::teeStringEnd]
  foreach line [lsort -unique [split $messages "\n"]] {
    if {[regexp {^Warning: There (is|are) (\d+)} $line -> - count] && $count > 0} {
      check_fault "constraints: [string range $line 9 end]"
      incr faults
    }
  }

  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::teeStringEnd]
  set listed {}
  foreach line [split $messages "\n"] {
    if {[regexp {^  (\S+)$} $line -> name]} {
      set object [get_pins -quiet $name]
      if {$object eq ""} {
        set object [get_ports -quiet $name]
      }
      lappend listed {*}$object
    }
  }
  set timed {}
  if {[llength $listed] > 0} {
    foreach path [find_timing_paths -to $listed -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1] {
      dict set timed [get_full_name [$path pin]] 1
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set timed [get_full_name $source] 1
    }
  }
  set stitched [scan_chains_stitched]
  set untimed {}
  set unstitched 0
  foreach object $listed {
    set name [get_full_name $object]
    if {[dict exists $timed $name]} {
      continue
    }
    if {!$stitched && [string match $::scan_output_pattern $name]} {
      incr unstitched
      continue
    }
    lappend untimed $name
  }
  if {$unstitched > 0} {
    puts "Constraints: $unstitched scan outputs have no driver until the chains are stitched"
  }
  if {[llength $untimed] > 0} {
    check_fault "[llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]"
    incr faults
  } else {
    puts "Constraints: [llength $listed] endpoints are bounded by set_max_delay alone"
  }
  return $faults
}

# A scan flop whose SCD is not its own Q is part of a chain
proc scan_chains_stitched {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
      if {[[$inst findITerm SCD] getNet] ne [[$inst findITerm Q] getNet]} {
        return 1
      }
    }
  }
  return 0
}

# Macros inside the core, on the manufacturing and site grid, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      check_fault "macro $name is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      check_fault "macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      check_fault "macro $name is off the manufacturing grid"
      incr faults
    }
    if {($x - [$core xMin]) % $site_width != 0} {
      check_fault "macro $name is off the site grid"
      incr faults
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        check_fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr faults
      }
    }
  }
  return $faults
}

# Every supply pin on a net, and every supply net one connected grid
proc check_supplies {args} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {($kind eq "POWER" || $kind eq "GROUND") && [$iterm getNet] eq "NULL"} {
        check_fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr faults
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      check_fault "grid of $net: $message"
      incr faults
    }
  }
  return $faults
}

proc stop_on_faults {stage} {
  global check_faults
  if {$check_faults > 0} {
    flow_fail "$check_faults faults in the checks of the $stage stage"
  }
}
