# PHY ports of ferdinand_nfc, flat across the hierarchy. In the router's
# timer it measures one corner; under tclsh it checks both corners against
# the netlist's ports and writes the table:
#   tclsh phy_timing_view.tcl NETLIST SLOW.tsv FAST.tsv COMMIT OUT.rst

set budget 3.9
set rb_bound 3.0
set corners {slow fast}

proc view_fail {message} {
  puts "PHY VIEW FAIL: $message"
  exit 1
}

# Table
if {[info commands read_verilog] eq ""} {
  if {[llength $argv] != 5} {
    puts "usage: tclsh phy_timing_view.tcl NETLIST SLOW.tsv FAST.tsv COMMIT OUT.rst"
    exit 1
  }
  lassign $argv netlist_file slow_file fast_file commit rst_file

  # PHY ports as the netlist declares them, one name a bit
  if {![file readable $netlist_file]} {
    view_fail "missing netlist $netlist_file"
  }
  set ports {}
  set channel [open $netlist_file]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+ferdinand_nfc\M} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*endmodule} $line]} {
      break
    }
    if {!$inside || ![regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(phy\d+_\w+)\s*;} \
                        $line -> direction msb lsb name]} {
      continue
    }
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  close $channel
  set channels [lsort -unique [lmap name [dict keys $ports] {regsub {^phy(\d+)_.*} $name {\1}}]]
  if {$channels ne {0 1 2 3}} {
    view_fail "phy ports of channels {$channels} in $netlist_file, planned 0 to 3"
  }

  # Both corners' measurements
  set number {-?\d+\.\d+}
  set figures [dict create]
  foreach corner $corners file [list $slow_file $fast_file] {
    if {![file readable $file]} {
      view_fail "missing $file, the $corner corner"
    }
    set channel [open $file]
    set rows 0
    set ended 0
    while {[gets $channel line] >= 0} {
      set fields [split $line "\t"]
      set parsed 0
      switch -- [lindex $fields 0] {
        corner {
          if {[llength $fields] == 2} {
            if {[lindex $fields 1] ne $corner} {
              view_fail "$file holds the [lindex $fields 1] corner, not $corner"
            }
            set parsed 1
          }
        }
        layout {
          if {[llength $fields] == 4 && [regexp {^[0-9a-f]{32}$} [lindex $fields 2]]} {
            dict set figures $corner layout [lindex $fields 1] [lrange $fields 2 3]
            set parsed 1
          }
        }
        reference {
          if {[llength $fields] == 8 && [regexp "^$number$" [lindex $fields 3]]} {
            dict set figures $corner reference [lrange $fields 1 end]
            set parsed 1
          }
        }
        port {
          lassign $fields - name direction check register clock reference pin slack
          set times [list $clock $reference $pin]
          if {[string match phy*_rb_n* $name]} {
            set valid [expr {$times eq {- - -} && (($check eq "bound" && [regexp "^$number$" $slack])
                                                   || ($check eq "hold" && $slack eq "false_path"))}]
          } else {
            set valid [expr {$check in {setup hold} && [regexp "^$number $number $number $number$" "$times $slack"]}]
          }
          if {[llength $fields] == 9 && $valid && $register ne ""} {
            if {![dict exists $ports $name]} {
              view_fail "$file names $name, which the netlist does not declare"
            }
            dict set figures $corner port $name $check [list $register $clock $reference $pin $slack]
            incr rows
            set parsed 1
          }
        }
        end {
          if {[llength $fields] == 2 && [lindex $fields 1] == $rows} {
            set ended 1
            set parsed 1
          }
        }
      }
      if {!$parsed || ($ended && [lindex $fields 0] ne "end")} {
        view_fail "unparsed line in $file: $line"
      }
    }
    close $channel
    if {!$ended} {
      view_fail "$file ends before its end line"
    }
    foreach key {layout reference} {
      if {![dict exists $figures $corner $key]} {
        view_fail "no $key line in $file"
      }
    }
  }

  # Completeness
  if {[dict get $figures slow layout] ne [dict get $figures fast layout]} {
    view_fail "the corners were measured on different layouts"
  }
  dict for {name direction} $ports {
    set checks [expr {[string match phy*_rb_n* $name] ? {bound hold} : {setup hold}}]
    foreach corner $corners {
      foreach check $checks {
        if {![dict exists $figures $corner port $name $check]} {
          view_fail "no $check row for $name at the $corner corner"
        }
      }
    }
  }


  source [file join [file dirname [info script]] rst_table.tcl]

  set top_layout [dict get $figures slow layout ferdinand_nfc]
  set block_layout [dict get $figures slow layout nfc_channel]
  set rst [open $rst_file w]
  set title "PHY ports, flat timing"
  puts $rst [string repeat = [string length $title]]
  puts $rst $title
  puts $rst [string repeat = [string length $title]]
  puts $rst ""
  puts $rst "Generated by scripts/phy_timing_view.tcl (make phy-timing-view) from the"
  puts $rst "final layouts of ferdinand_nfc (md5 [lindex $top_layout 0], [lindex $top_layout 1] UTC)"
  puts $rst "and nfc_channel (md5 [lindex $block_layout 0], [lindex $block_layout 1] UTC) with the"
  puts $rst "parasitics that sign-off extracted from them, at commit $commit."
  puts $rst ""
  puts $rst "The four channels are linked into the top as one design, so each path runs"
  puts $rst "from the pin to the channel's own register. Times are in nanoseconds from the"
  puts $rst "clk_core edge that launches the data. The budgets are [format %.1f $budget] ns in and out"
  puts $rst "against clk_core for setup and 0.0 ns for hold, counted from the clock"
  puts $rst "arrival at the reference pin. For an output, pin is the data arrival at the"
  puts $rst "pin; for an input, the time the data are required there. Clock is the clock"
  puts $rst "arrival at the register and reference that at the reference pin, each early"
  puts $rst "or late as the check takes it."
  puts $rst ""
  puts $rst "R/B# is asynchronous: set_max_delay [format %.1f $rb_bound] -ignore_clock_latency from the pin to"
  puts $rst "the first synchronizer stage, hold a false path. Its slack is against that"
  puts $rst "bound, and no clock latency enters it."

  puts $rst ""
  puts $rst "Reference"
  puts $rst "---------"
  puts $rst ""
  puts $rst "The reference is the top's own clk_core register nearest the mean arrival"
  puts $rst "over the top's own registers, the channels' left out, as the top's sign-off"
  puts $rst "counts it with the channels hardened. Its pick with the channels as timing"
  puts $rst "models is given beside it."
  puts $rst ""
  set rows {}
  foreach corner $corners {
    lassign [dict get $figures $corner reference] clock pin mean early late signoff_pin signoff_arrival
    lappend rows [list $corner $pin $mean $early $late $signoff_pin $signoff_arrival]
  }
  puts $rst [simple_table {corner "reference pin" mean early late "sign-off pin" "sign-off arrival"} $rows]

  puts $rst ""
  puts $rst "Worst slack"
  puts $rst "-----------"
  puts $rst ""
  set rows {}
  foreach n {0 1 2 3} {
    set row [list phy$n]
    foreach check {setup hold bound} {
      foreach corner $corners {
        set worst ""
        dict for {name entries} [dict get $figures $corner port] {
          if {![string match phy${n}_* $name] || ![dict exists $entries $check]} {
            continue
          }
          set slack [lindex [dict get $entries $check] 4]
          if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
          }
        }
        lappend row $worst
      }
    }
    lappend rows $row
  }
  puts $rst [simple_table {ports "setup slow" "setup fast" "hold slow" "hold fast" \
                             "R/B# slow" "R/B# fast"} $rows]

  foreach n {0 1 2 3} {
    set title "Channel $n: phy${n}_* to u_channel$n"
    puts $rst ""
    puts $rst $title
    puts $rst [string repeat - [string length $title]]
    puts $rst ""
    set rows {}
    foreach name [lsort -dictionary [dict keys $ports]] {
      if {![string match phy${n}_* $name]} {
        continue
      }
      set kind [dict get $ports $name]
      set checks {setup hold}
      if {[string match phy*_rb_n* $name]} {
        set kind "async"
        set checks {bound hold}
      }
      foreach check $checks {
        set register [lindex [dict get $figures slow port $name $check] 0]
        set row [list $name $kind [string map [list u_channel$n/ {}] $register] $check]
        foreach corner $corners {
          lassign [dict get $figures $corner port $name $check] measured clock reference pin slack
          if {$measured ne $register} {
            view_fail "$name: register $register at the slow corner, $measured at $corner"
          }
          lappend row $clock $reference $pin [string map {_ { }} $slack]
        }
        lappend rows $row
      }
    }
    puts $rst [simple_table {port direction register check "clock slow" "reference slow" "pin slow" \
                               "slack slow" "clock fast" "reference fast" "pin fast" "slack fast"} $rows]
  }
  close $rst
  puts "PHY VIEW written to $rst_file: [dict size $ports] ports, corners $corners"
  exit 0
}

# Measurement at one corner
source [file join [file dirname [info script]] flat_design.tcl]

set table [open $::env(PHY_VIEW_TSV) w]
puts $table "corner\t$corner"
foreach {level def} [list $top_name $::env(OWN_TOP_DEF) $block_name $::env(OWN_BLOCK_DEF)] {
  set md5 [lindex [exec md5sum $def] 0]
  puts $table "layout\t$level\t$md5\t[clock format [file mtime $def] -format {%Y-%m-%d %H:%M} -gmt 1]"
}

# Reference pin
# The same clock arrival as the top's sign-off measures it, with the pin that
# the top's sign-off picked for comparison
if {![dict exists $port_references clk_core]} {
  view_fail "no clk_core reference: the constraints did not ask for one"
}
lassign [dict get $port_references clk_core] reference_name own_count own_mean
set reference [get_pins -quiet $reference_name]
if {[llength $reference] != 1} {
  view_fail "missing reference pin $reference_name"
}
set reference_early [get_property $reference arrival_min_rise]
set reference_late [get_property $reference arrival_max_rise]
set facts $::env(OWN_TOP_SIGNOFF)/timing/func/$parasitics_corner/sta.tsv
if {![file readable $facts]} {
  view_fail "missing $facts"
}
set signoff_reference {}
set channel [open $facts]
while {[gets $channel line] >= 0} {
  if {[string match "reference\tclk_core\t*" $line]} {
    set signoff_reference [lrange [split $line "\t"] 2 end]
  }
}
close $channel
if {[llength $signoff_reference] != 2 || ![string is double -strict [lindex $signoff_reference 1]]} {
  view_fail "no clk_core reference line in $facts"
}
puts $table [format "reference\tclk_core\t%s\t%.3f\t%.3f\t%.3f\t%s\t%.3f" $reference_name $own_mean \
  $reference_early $reference_late {*}$signoff_reference]
puts "reference clk_core pin $reference_name early $reference_early late $reference_late"

proc worst_path {direction port delay} {
  set paths [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 \
               -endpoint_path_count 1 -sort_by_slack]
  return [lindex $paths 0]
}

proc register_of {pin} {
  return [file dirname [get_full_name $pin]]
}

# Within a picosecond
proc same_time {a b} {
  expr {abs($a - $b) < 1e-3}
}

# Ports
set ports [lsort -dictionary [lmap port [get_ports phy*] {get_full_name $port}]]
if {![llength $ports]} {
  view_fail "no phy ports in $top_name"
}
set rows 0
set worst {}
proc note_worst {check slack} {
  global worst
  if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
    dict set worst $check $slack
  }
}
foreach name $ports {
  if {![regexp {^phy(\d+)_} $name -> n]} {
    view_fail "unparsed port name $name"
  }
  set port [get_ports $name]
  set direction [get_property $port direction]

  # R/B#, asynchronous
  if {[string match phy*_rb_n* $name]} {
    set path [worst_path -from $port max]
    if {$path eq "" || ![$path is_path_delay]} {
      view_fail "$name: no max delay path"
    }
    if {![same_time [ns [$path target_clk_time]] $rb_bound]} {
      view_fail "$name: bound [ns [$path target_clk_time]] ns, planned $rb_bound ns"
    }
    set register [register_of [get_property $path endpoint]]
    if {![string match u_channel$n/* $register]} {
      view_fail "$name reaches $register, outside u_channel$n"
    }
    puts $table "port\t$name\t$direction\tbound\t$register\t-\t-\t-\t[ns [$path slack]]"
    note_worst bound [ns [$path slack]]
    set hold [worst_path -from $port min]
    if {$hold ne ""} {
      view_fail "$name: hold timed with slack [ns [$hold slack]] ns, the constraints make it a false path"
    }
    puts $table "port\t$name\t$direction\thold\t$register\t-\t-\t-\tfalse_path"
    incr rows 2
    continue
  }

  foreach {check delay} {setup max hold min} {
    set external [expr {$check eq "setup" ? $budget : 0.0}]
    if {$direction eq "input"} {
      set path [worst_path -from $port $delay]
    } else {
      set path [worst_path -to $port $delay]
    }
    if {$path eq ""} {
      view_fail "$name: no $check path"
    }
    if {[get_full_name [$path target_clk]] ne "clk_core"} {
      view_fail "$name: $check path captured by [get_full_name [$path target_clk]], not clk_core"
    }
    set slack [ns [$path slack]]
    set pin_arrival [get_property [lindex [get_property $path points] 0] arrival]

    # An input is launched from the reference pin, late for setup and early
    # for hold, through the drive cell that the constraints put at the port.
    if {$direction eq "input"} {
      set register [register_of [get_property $path endpoint]]
      set clock [ns [$path target_clk_delay]]
      set reference [expr {$check eq "setup" ? $reference_late : $reference_early}]
      set drive [expr {$pin_arrival - $external - $reference}]
      if {$drive < 0 || $drive > 0.1} {
        view_fail "$name: $check data reach the pin at $pin_arrival ns, not $external ns after the reference at $reference ns"
      }
      set sign [expr {$check eq "setup" ? 1 : -1}]
      set pin [format %.3f [expr {$pin_arrival + $sign * $slack}]]
    } else {
      set register [register_of [get_property $path startpoint]]
      set clock_pin [get_pins -of_objects [get_cells $register] -filter "is_register_clock == 1"]
      if {[llength $clock_pin] != 1} {
        view_fail "$name: missing clock pin of $register"
      }
      set clock [get_property $clock_pin [expr {$check eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]]
      set reference [ns [$path target_clk_delay]]
      set expected [expr {$check eq "setup" ? $reference_early : $reference_late}]
      if {![same_time $reference $expected] || ![same_time [ns [$path margin]] $external]} {
        view_fail "$name: $check counts [ns [$path margin]] ns from $reference ns, planned $external ns from $expected ns"
      }
      set pin [ns [$path data_arrival_time]]
    }
    if {![string match u_channel$n/* $register]} {
      view_fail "$name reaches $register, outside u_channel$n"
    }
    puts $table [format "port\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $name $direction $check $register \
      $clock $reference $pin $slack]
    note_worst $check $slack
    incr rows
  }
}
puts $table "end\t$rows"
close $table
puts "PHY VIEW DONE ($corner): [llength $ports] ports, $rows rows in $::env(PHY_VIEW_TSV); worst slack [join [lmap {check slack} $worst {string cat "$check $slack"}] {, }] ns"
