# Shared reading and helpers for the stage scripts

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

source [file dirname [info script]]/$level.tcl

set_thread_count $::env(THREADS)

proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Register banks' clock gates (nfc_clock_gate instances named u_clock_gate*).
# They belong to the tree that clocks them: scan chains and clock balancing
# look through them to their registers. The clock generators' gates make
# clocks of their own and stay tree roots.
proc is_bank_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"
                && [regexp {(^|\.)u_clock_gate[^.]*\.u_gate$} [$inst getName]]}]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Libraries of one corner: the cells' views are the platform's and the
# SRAM's the kit's, as sign-off reads them
proc read_libraries {corner} {
  read_layout_views
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
}

# Libraries of several corners in one session, for the repairs after the
# tree. Views written from the layout take one corner a session.
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  read_layout_views
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_layout_views {} {
  global pdk_ref platform sram_master
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $pdk_ref/sg13g2_sram/lef/$sram_master.lef
  foreach {lef lib} [hardened_views slow] {
    read_lef $lef
  }
}

proc liberty_files {corner} {
  global pdk_ref platform sram_master
  array set stdcell_corner {
    slow slow_1p08V_125C
    typ typ_1p20V_25C
    fast fast_1p32V_m40C
  }
  array set sram_corner {
    slow slow_1p08V_125C
    typ typ_1p20V_25C
    fast fast_1p32V_m55C
  }
  set files [list $platform/lib/sg13g2_stdcell_$stdcell_corner($corner).lib \
    $pdk_ref/sg13g2_sram/lib/${sram_master}_$sram_corner($corner).lib]
  foreach {lef lib} [hardened_views $corner] {
    lappend files $lib
  }
  return $files
}

# Views of the hardened partitions that this level instantiates
proc hardened_views {corner} {
  set views {}
  foreach block $::hardened_blocks {
    set folder $::env(FLOW_BUILD_ROOT)/$block/views
    lappend views $folder/$block.lef $folder/${block}_$corner.lib
  }
  return $views
}

proc read_wire_values {} {
  global platform
  source $platform/setRC.tcl
}

# Routing tracks on the cells' grid; the platform's own tracks for the top metals
proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Instances whose master is one of the named cells
proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# Ports of the design whose names match one of the patterns, in bus order
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -command compare_port_names $found]
}

proc compare_port_names {a b} {
  regexp {^([^\[]*)(\[(\d+)\])?$} $a -> base_a - index_a
  regexp {^([^\[]*)(\[(\d+)\])?$} $b -> base_b - index_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  if {$index_a eq ""} {
    set index_a -1
  }
  if {$index_b eq ""} {
    set index_b -1
  }
  return [expr {$index_a - $index_b}]
}

# Pins spread evenly along one edge between two x positions, alternating
# over the given vertical layers and snapped to the 0.48 um tracks.
proc place_pin_row {ports edge x_start x_end layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {$edge eq "bottom"} {
    set y [um [$die yMin]]
  } else {
    set y [um [$die yMax]]
  }
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($x_end - $x_start) / ($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set x [snap [expr {$x_start + $index * $step}] 0.48]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size {0.2 0.8} \
      -force_to_die_boundary
    incr index
  }
}

# Registers on the first stage of a port: a register whose data pin an
# input port drives, or whose output drives an output port, through at most
# one buffer.
proc port_registers {ports} {
  set block [ord::get_db_block]
  set found {}
  foreach name $ports {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach inst [port_net_registers $net 1] {
      if {[lsearch -exact $found $inst] < 0} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc port_net_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[$iterm getMTerm] ne "NULL"
          && [lsearch -exact {CLK RESET_B SCD SCE} [[$iterm getMTerm] getName]] < 0} {
        lappend found $inst
      }
    } elseif {$depth > 0 && [[$inst getMaster] isCore]
              && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [$other getSigType] eq "SIGNAL"} {
          lappend found {*}[port_net_registers [$other getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Legal places for a few cells near target x positions, packed greedily into
# the rows from y_start upwards (direction 1) or downwards (-1): a cell takes
# the first row where it lands within reach of its target. Each item is
# {inst x}.
proc place_in_rows {items y_start direction row_count status {reach 20.0}} {
  set next_free [lrepeat $row_count -1e9]
  foreach item [lsort -real -index 1 $items] {
    lassign $item inst target
    set width [um [[$inst getMaster] getWidth]]
    set wanted [snap [expr {$target - $width / 2.0}] 0.48]
    set placed 0
    for {set row 0} {$row < $row_count && !$placed} {incr row} {
      set x [expr {max($wanted, [lindex $next_free $row])}]
      if {$x - $wanted > $reach && $row < $row_count - 1} {
        continue
      }
      set y [expr {$y_start + $direction * $row * 3.78}]
      set orient [row_orient_at $y $x $width]
      if {$orient eq ""} {
        continue
      }
      $inst setOrient $orient
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus $status
      lset next_free $row [expr {$x + $width}]
      set placed 1
    }
    if {!$placed} {
      puts "Warning: no place in the rows for [$inst getName] near x $target"
    }
  }
}

# Orientation of the row at height y, if it covers x to x + width
proc row_orient_at {y x width} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {abs([um [$box yMin]] - $y) < 0.01 && [um [$box xMin]] <= $x + 0.001
        && [um [$box xMax]] >= $x + $width - 0.001} {
      return [$row getOrient]
    }
  }
  return ""
}

# Cells (fill and decap aside), buffers and delay cells, cell and macro area,
# and utilization of the core
proc cell_figures {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^sg13g2_(fill|decap)} $name]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
        incr buffers
      }
    }
  }
  return [list $cells $buffers $cell_area $macro_area \
            [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}
