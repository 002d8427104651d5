# Hand-off folder of one level: the signed-off layout, views, parasitics and
# constraints, with a manifest of what made each file
#   tclsh handoff.tcl LEVEL TARGET BUILD RUNS OUT COMMIT [RUN_TABLE ...]
# RUNS pairs each speed grade with its sign-off folder, the main grade first
# ("200 build/signoff/nfc_channel 166 build/signoff/nfc_channel_166").

package require json

if {[llength $argv] < 6} {
  puts "usage: tclsh handoff.tcl LEVEL TARGET BUILD RUNS OUT COMMIT \[RUN_TABLE ...\]"
  exit 1
}
lassign $argv level target build runs out commit
set run_tables [lrange $argv 6 end]
set faults {}
if {[llength $runs] < 2 || [llength $runs] % 2 || [dict size $runs] != [llength $runs] / 2} {
  puts "HANDOFF FAIL ($level): RUNS must pair distinct grades with sign-off folders, not '$runs'"
  exit 1
}

proc fault {message} {
  global faults
  lappend faults $message
}

proc digest {tool file} {
  lindex [exec $tool $file] 0
}

proc utc {file} {
  clock format [file mtime $file] -format "%Y-%m-%d %H:%M UTC" -gmt 1
}

# clk_core period of a grade, as the constraints set it
set grade_file [file join [file dirname [info script]] .. constraints grade.sdc]
proc grade_period {grade} {
  global grade_file
  set ::env(NFC_GRADE) $grade
  if {[catch {uplevel #0 [list source $grade_file]} message]} {
    fault "no clk_core period for grade $grade in $grade_file: $message"
    return ""
  }
  return $::nfc_core_period
}

# Sign-off runs, one a grade
# Every design file that a run hashed must still be the one it checked: a
# changed channel view or GDS, or a new layout, leaves the run signing off
# something else than what would be handed off. The bench's files only get a
# note, since the hand-off holds no bench. Each run must also have timed
# clk_core at its own grade, since its constraints go out under that grade's
# name.
set flow_def $build/$level/final.def
if {![file readable $flow_def]} {
  fault "missing $flow_def"
}
set checked {}
set signoff_runs {}
foreach {grade signoff} $runs {
  set report_file $signoff/report.json
  dict set signoff_runs $grade "$signoff (no report)"
  if {![file readable $report_file]} {
    fault "missing $report_file"
  } else {
    set channel [open $report_file]
    if {[catch {json::json2dict [read $channel]} report]} {
      set report {}
    }
    close $channel
    if {![dict exists $report verdict] || ![dict exists $report inputs]} {
      fault "unparsed $report_file: no verdict or inputs"
    } else {
      set verdict [dict get $report verdict]
      set signoff_run "$signoff ($verdict, report [utc $report_file])"
      dict set signoff_runs $grade $signoff_run
      if {$verdict ne "PASS"} {
        fault "sign-off verdict $verdict in $report_file"
      }
      dict for {path hash} [dict get $report inputs] {
        if {![file readable $path]} {
          fault "missing $path, an input of the sign-off run in $signoff"
        } elseif {[digest sha256sum $path] ne $hash} {
          if {[string match tb/* $path] || [string match model/* $path]} {
            puts "HANDOFF NOTE ($level): $path changed since the sign-off run in $signoff"
          } else {
            fault "$path changed since the sign-off run in $signoff"
          }
        } else {
          dict lappend checked [file normalize $path] $signoff_run
        }
      }

      set period [grade_period $grade]
      if {![dict exists $report figures period_clk_core_ns]} {
        fault "no period_clk_core_ns in $report_file"
      } elseif {$period ne "" && abs([dict get $report figures period_clk_core_ns] - $period) > 0.0005} {
        fault "the sign-off run in $signoff timed clk_core at [dict get $report figures period_clk_core_ns] ns, not the $grade MHz grade's $period ns"
      }
    }
  }

  # The constraints come from sign-off and the views and parasitics from the
  # flow: both must stand for the one layout
  set signoff_def $signoff/layout/final.def
  if {![file readable $signoff_def]} {
    fault "missing $signoff_def"
  } elseif {[file readable $flow_def] && [catch {exec cmp -s $signoff_def $flow_def}]} {
    fault "the sign-off run in $signoff extracted another layout than $flow_def; run sign-off on the final layout first"
  }
}

# Files
# A file that a sign-off run wrote names that run's grade
set entries {}
proc entry {name corner source run {grade ""}} {
  global entries
  lappend entries [list $name $corner $source $run $grade]
}

# The constraints are those that each grade's run read, one file a mode and
# corner, with the grade's numbers written out, so they load without
# NFC_GRADE. The main grade's files keep their earlier names, and the other
# grades' files carry the grade in the name.
array set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set main_grade [lindex $runs 0]
entry $level.gds all $build/$level/final.gds "make gds-$target"
entry $level.lef all $build/$level/views/$level.lef "make views-$target"
entry $level.v all $build/$level/final.v "make final-$target"
foreach corner {slow typ fast} {
  set name $corner_names($corner)
  entry ${level}_$corner.lib $corner $build/$level/views/${level}_$corner.lib "make views-$target"
  entry ${level}_$corner.spef $corner $build/$level/final_$corner.spef "make final-$target"
  foreach {grade signoff} $runs {
    set tag ""
    if {$grade ne $main_grade} {
      set tag .$grade
    }
    foreach mode {func shift} {
      entry $level.$mode$tag.$corner.sdc $corner $signoff/timing/$mode/$name/effective.sdc \
        "sign-off timing, $mode mode, $grade MHz grade" $grade
    }
  }
}

# Run tables name the target and commit that wrote them, and the layouts by
# their md5 where they give it.
foreach table $run_tables {
  if {![file readable $table]} {
    entry [file tail $table] all $table "-"
    continue
  }
  set channel [open $table]
  set text [string map {"\n" " "} [read $channel 2000]]
  close $channel
  if {![regexp {Generated by \S+ \(make ([\w-]+)\).*? at commit ([\w-]+)} $text -> made_by made_at]} {
    fault "unparsed header of $table"
    continue
  }
  foreach {- layout md5} [regexp -all -inline {(\w+) \(md5 ([0-9a-f]{32})} $text] {
    set def $build/$layout/final.def
    if {![file readable $def]} {
      fault "missing $def, named by $table"
    } elseif {[digest md5sum $def] ne $md5} {
      fault "$table was made from another layout of $layout than $def; run make $made_by"
    }
  }
  entry [file tail $table] all $table "make $made_by at commit $made_at"
}

foreach entry $entries {
  lassign $entry name corner source
  if {![file readable $source]} {
    fault "missing $source"
  }
}

if {[llength $faults]} {
  foreach message $faults {
    puts "HANDOFF FAIL ($level): $message"
  }
  if {[file exists $out]} {
    file delete -force $out
    puts "HANDOFF ($level): removed the earlier hand-off in $out"
  }
  exit 1
}

# Copy and manifest
# The folder is filled beside the old one and then takes its place, so that a
# copy cut short leaves no folder that looks complete.
set staging $out.new
file delete -force $staging
file mkdir $staging
set manifest [open $staging/MANIFEST.tsv w]
puts $manifest "file\tcorner\tmd5\tsource\trun\tsignoff\tcommit"
foreach entry $entries {
  lassign $entry name corner source run grade
  set from [open $source rb]
  set to [open $staging/$name wb]
  fcopy $from $to
  close $from
  close $to
  if {$grade ne ""} {
    set signed [dict get $signoff_runs $grade]
  } elseif {[dict exists $checked [file normalize $source]]} {
    set signed "checked by [join [dict get $checked [file normalize $source]] {; }]"
  } else {
    set signed "-"
  }
  puts $manifest [join [list $name $corner [digest md5sum $staging/$name] $source $run $signed $commit] "\t"]
}
close $manifest
file delete -force $out
file rename $staging $out
puts "HANDOFF DONE ($level): [llength $entries] files and MANIFEST.tsv in $out"
