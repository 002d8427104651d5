# Flat timing by path class, one corner a session: worst slack and failing
# endpoints of the PHY ports, the host and AXI4-Lite ports, the crossings
# among the NAND-side clocks and each unit's clk_core paths

source [file join [file dirname [info script]] flat_design.tcl]

set nand_clocks {clk_core clk_half clk_quarter clk_phase clk_half_out}
set check [expr {$corner eq "fast" ? "hold" : "setup"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]

# Unit of a register: the channel copy and the module instance below it
proc unit_of {name} {
  set scope top
  if {[regexp {^(u_channel\d+)/(.*)$} $name -> inst local]} {
    set scope channel
    set name $local
  }
  if {[regexp {^(u_[a-z_]+[0-9]*)[./]} $name -> unit]} {
    return "$scope $unit"
  }
  return "$scope (own)"
}

proc class_of {from to launch capture} {
  global nand_clocks
  # clk_phase is clk_core itself, off the balanced tree
  set launch [string map {clk_phase clk_core} $launch]
  set capture [string map {clk_phase clk_core} $capture]
  if {[string match phy*_dq_in* $from] || [string match phy_dq_in* $from]} {
    return "PHY inputs"
  }
  if {[string match phy* $to] && [llength [get_ports -quiet $to]]} {
    return "PHY outputs"
  }
  if {[llength [get_ports -quiet $from]] || [llength [get_ports -quiet $to]]} {
    set port [expr {[llength [get_ports -quiet $from]] ? $from : $to}]
    if {[string match host_* $port]} {
      return "host ports"
    }
    if {[string match axil_* $port]} {
      return "AXI4-Lite ports"
    }
    return "other ports"
  }
  if {$launch ne $capture && [lsearch $nand_clocks $launch] >= 0 && [lsearch $nand_clocks $capture] >= 0} {
    return "NAND-side crossings $launch to $capture"
  }
  if {$launch ne $capture} {
    return "other crossings $launch to $capture"
  }
  if {$capture eq "clk_core"} {
    if {[string match *u_training* $to]} {
      return "clk_core [unit_of $to] (training update)"
    }
    return "clk_core [unit_of $to]"
  }
  return "$capture [lindex [unit_of $to] 0]"
}

# Every endpoint within 1 ns of failing, its worst path
set classes {}
set paths [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
             -slack_max 1.0]
foreach path $paths {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  # Paths bounded by set_max_delay alone have no clock at one end
  set launch none
  set capture none
  if {[llength [get_property $path startpoint_clock]]} {
    set launch [get_full_name [get_property $path startpoint_clock]]
  }
  if {[llength [get_property $path endpoint_clock]]} {
    set capture [get_full_name [get_property $path endpoint_clock]]
  }
  set slack [$path slack]
  set class [class_of $from $to $launch $capture]
  if {![dict exists $classes $class]} {
    dict set classes $class [list $slack 0 $from $to]
  }
  lassign [dict get $classes $class] worst failing worst_from worst_to
  if {$slack < 0} {
    incr failing
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_from $from
    set worst_to $to
  }
  dict set classes $class [list $worst $failing $worst_from $worst_to]
}

set table [open $out/timing_classes.tsv w]
puts $table "corner\tcheck\tclass\tworst_ns\tfailing\tfrom\tto"
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] worst failing from to
  set line [format "%s\t%s\t%s\t%s\t%d\t%s\t%s" $corner $check $class [ns $worst] $failing $from $to]
  puts $table $line
  puts "class $line"
}
close $table
puts "TIMING CLASSES DONE ($corner): [llength $paths] endpoints within 1 ns, [dict size $classes] classes"
