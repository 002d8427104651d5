# Flat design of one corner: the top's and the channel's routed netlists
# linked as one hierarchy, each level's extracted parasitics, the top's
# functional constraints and the channel's crossing exceptions

set corner $::env(OWN_CORNER)
set out $::env(OWN_OUT)
set top_name ferdinand_nfc
set block_name nfc_channel
file mkdir $out

proc own_fail {message} {
  puts "OWN FAIL: $message"
  exit 1
}

array set stdcell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists stdcell_corner($corner)]} {
  own_fail "unknown corner $corner"
}
set parasitics_corner $stdcell_corner($corner)

# Inputs
# Each level's netlist and parasitics come from the sign-off run on its
# routed layout, whose DEF must equal the flow's final DEF; parasitics of an
# older layout would annotate the wrong wires without a warning. The files
# are copied first because a new sign-off run empties its folder.
proc level_inputs {level signoff_folder flow_def} {
  global out parasitics_corner
  set netlist $signoff_folder/layout/final.v
  set def $signoff_folder/layout/final.def
  set spef $signoff_folder/parasitics/$parasitics_corner.spef
  foreach file [list $netlist $def $spef $flow_def] {
    if {![file readable $file]} {
      own_fail "$level: missing $file"
    }
  }
  if {[catch {exec cmp -s $def $flow_def}]} {
    own_fail "$level: the sign-off layout in $signoff_folder is not the flow's $flow_def; run sign-off on the final layout first"
  }
  file mkdir $out/inputs
  file copy -force $netlist $out/inputs/$level.v
  file copy -force $spef $out/inputs/$level.spef
  puts "input $level netlist $netlist parasitics $spef"
  return [list $out/inputs/$level.v $out/inputs/$level.spef]
}

lassign [level_inputs $top_name $::env(OWN_TOP_SIGNOFF) $::env(OWN_TOP_DEF)] top_netlist top_spef
lassign [level_inputs $block_name $::env(OWN_BLOCK_SIGNOFF) $::env(OWN_BLOCK_DEF)] block_netlist block_spef

# Libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_folder/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
read_liberty $sram_folder/lib/${sram_master}_$sram_corner($corner).lib

# Netlists
# The channel's module comes from its netlist, never from its timing view,
# and the hierarchy is kept so that its parasitics can be read under each
# instance.
read_verilog $block_netlist
read_verilog $top_netlist
link_design -hier $top_name

# The linker names the second and later copies' modules after their
# instances (nfc_channel_u_channel1).
set block_instances {}
foreach inst [get_cells -quiet -filter "ref_name =~ ${block_name}*" *] {
  if {[get_property $inst is_hierarchical]} {
    lappend block_instances [get_full_name $inst]
  }
}
set block_instances [lsort $block_instances]
if {[llength $block_instances] != 4} {
  own_fail "[llength $block_instances] instances of $block_name linked, planned 4"
}

# Parasitics
read_spef $top_spef
foreach inst $block_instances {
  read_spef -path $inst $block_spef
}

# Port budget reference
# The top's port budgets count from the mean clock arrival at the top's own
# registers, as the top's sign-off measures it with the channels hardened.
# Flat, the channels' registers would join that mean, so the reference is
# picked among the top's registers alone: the one nearest their mean. As in
# sign-off's own session, the mean also counts the top's latches on the
# clock (the scan lockups), each at its opening edge, and a latch that the
# clock reaches upright may be the reference by its rising arrival.
set port_references {}

proc own_pin {pin} {
  foreach inst $::block_instances {
    if {[string first $inst/ [get_full_name $pin]] == 0} {
      return 0
    }
  }
  return 1
}

# Early and late arrivals (ns) of the clock's edge mark (^ or v) at the pin
# as the pin's edge (r or f), or {} where it does not arrive so
proc clock_edge_arrival {pin clock mark edge} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock $mark) "
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[string first $head $line] != 0} {
      continue
    }
    if {[scan [string range $line [string length $head] end] "r %\[^:\]:%s f %\[^:\]:%s" re rl fe fl] != 4} {
      own_fail "unparsed arrival at [get_full_name $pin]: $line"
    }
    set pair [expr {$edge eq "r" ? [list $re $rl] : [list $fe $fl]}]
    if {[string is double -strict [lindex $pair 0]] && [string is double -strict [lindex $pair 1]]} {
      return $pair
    }
  }
  return {}
}

# {pin {latency rising}} of the top's own latches on the clock (ns): latency
# at the opening edge, midway between the earliest and the latest arrival
# less the clock edge's time; rising, the upright rising arrival midway, or ""
proc own_latch_sinks {clock} {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set edge_time [dict create ^ [lindex $waveform 0] v [lindex $waveform 1]]
  set found {}
  foreach pin [all_registers -level_sensitive -clock_pins] {
    if {![own_pin $pin]} {
      continue
    }
    set name [get_property $pin lib_pin_name]
    if {$name eq "GATE_N"} {
      set opening f
    } elseif {$name eq "GATE"} {
      set opening r
    } else {
      own_fail "latch pin [get_full_name $pin] opens on no known edge"
    }
    set early {}
    set late {}
    foreach mark {^ v} {
      set pair [clock_edge_arrival $pin $clock $mark $opening]
      if {[llength $pair]} {
        set shift [sta::time_sta_ui [dict get $edge_time $mark]]
        lappend early [expr {[lindex $pair 0] - $shift}]
        lappend late [expr {[lindex $pair 1] - $shift}]
      }
    }
    if {![llength $early]} {
      continue
    }
    set latency [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2}]
    set upright [clock_edge_arrival $pin $clock ^ r]
    set rising [expr {[llength $upright] ? ([lindex $upright 0] + [lindex $upright 1]) / 2 : ""}]
    dict set found $pin [list $latency $rising]
  }
  return $found
}

proc port_clock_reference {clock} {
  global port_references
  # {corner {clock pin, ns}} of the rising-edge registers, as the sign-off
  # helper measures them in this tool
  set found [::clock_arrival::sinks $clock]
  if {[dict size $found] != 1} {
    own_fail "arrivals of $clock at [dict size $found] corners, expected one"
  }
  set pins [lindex $found 1]
  set own {}
  set candidates {}
  dict for {pin time} $pins {
    if {[own_pin $pin]} {
      dict set own $pin $time
      dict set candidates $pin $time
    }
  }
  if {![dict size $own]} {
    own_fail "$clock reaches none of the top's own registers"
  }
  set all_mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set registers [dict size $own]
  dict for {pin times} [own_latch_sinks $clock] {
    lassign $times latency rising
    dict set own $pin $latency
    if {$rising ne ""} {
      dict set candidates $pin $rising
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
  set ranked [lmap {pin time} $candidates {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label reference
  dict set port_references $clock [list $label $registers $mean [dict size $pins] $all_mean \
    [dict get $candidates $reference] [expr {[dict size $own] - $registers}]]
  return [list -clock $clock -reference_pin $reference]
}

# Constraints
# The top's functional SDC as sign-off reads it once the tree is built. The
# channel's crossing exceptions are read as well, because the top's SDC does
# not reach inside the channels; their patterns start with a wildcard and so
# match in all four instances.
set ::clock_tree_built 1
source $::env(OWN_TOP_SDC)
source $::env(OWN_BLOCK_CROSSINGS)
set_propagated_clock [all_clocks]

# Annotation
# Nets that the parasitics leave out are counted only where they have loads;
# unused SRAM outputs and unread input bits drive nothing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unannotated_unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] == 0} {
    own_fail "unparsed line of the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pins]
  set loads 0
  # A net that leaves a channel by one of its ports has its loads outside
  if {[llength $net] && [regexp {^(u_channel\d+)/([^/]+)$} [get_full_name $net] -> inst local]
      && [llength [get_pins -quiet $inst/$local]]} {
    incr loads
  }
  if {[llength $net]} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
        incr loads
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        incr loads
      }
    }
  }
  if {$loads > 0} {
    lappend unannotated $name
  } else {
    incr unannotated_unloaded
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
  own_fail "unparsed annotation report"
}

proc scope_of {name} {
  if {[regexp {^(u_channel\d+)/} $name -> inst]} {
    return $inst
  }
  return top
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}
