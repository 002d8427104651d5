# ferdinand_nfc floorplan: channels, SRAMs, pins, anchored cells, scan flops, grid

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_swap.tcl
source [file dirname [info script]]/power.tcl

read_libraries slow
read_verilog $build/1_synth.v
link_design $level

set block [ord::get_db_block]
set db [ord::get_db]
set row_height 3.78
set site_width 0.48

# Outline from the channel's abstract
set channel_master [$db findMaster nfc_channel]
set channel_width [um [$channel_master getWidth]]
set channel_height [um [$channel_master getHeight]]
set channels [instances_matching $channel_pattern]
set count [llength $channels]
set core_width [expr {ceil(($count * $channel_width + ($count - 1) * $channel_spacing
                            + 2 * $channel_end_margin) / $site_width) * $site_width}]

# Height: south strip, channels, the wiring band, SRAMs and the host pins' gap
set sram_width [um [[$db findMaster $sram_master] getWidth]]
set sram_height [um [[$db findMaster $sram_master] getHeight]]
set strip [expr {ceil($south_strip / $row_height) * $row_height}]
set tracks_per_um 0.0
foreach layer $band_layers {
  set pitch [um [[[$db getTech] findLayer $layer] getPitch]]
  set tracks_per_um [expr {$tracks_per_um + (1.0 - [dict get $layer_adjustments $layer]) / $pitch}]
}
set band [expr {ceil($band_wires / ($tracks_per_um * $band_routing_share) / $row_height) * $row_height}]
set core_height [expr {ceil(($strip + $channel_height + $band + $sram_height + $sram_north_gap)
                             / $row_height) * $row_height}]
puts "Outline:"
puts [format "  width: %d x %.2f + %d x %.2f + 2 x %.0f = %.2f um" $count $channel_width \
  [expr {$count - 1}] $channel_spacing $channel_end_margin $core_width]
puts [format "  band: %d wires / (%.2f tracks/um x %.0f%%) = %.2f um" $band_wires $tracks_per_um \
  [expr {100 * $band_routing_share}] $band]
puts [format "  height: %.2f strip + %.2f channels + %.2f band + %.2f SRAMs + %.2f gap = %.2f um (%d rows)" \
  $strip $channel_height $band $sram_height $sram_north_gap $core_height \
  [expr {round($core_height / $row_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_routing_tracks
set_routing_layers -signal $signal_layers

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set die_middle [expr {($core_left + $core_right) / 2.0}]

# Channels in a row above the south strip, all alike
set channel_y [expr {$core_bottom + ceil($south_strip / $row_height) * $row_height}]
set x [expr {$core_left + [snap $channel_end_margin $site_width]}]
foreach channel $channels {
  place_macro -macro_name [$channel getName] -location [list $x $channel_y] \
    -orientation $channel_orientation -exact
  $channel setPlacementStatus FIRM
  set x [expr {$x + $channel_width + $channel_spacing}]
}
set channel_top [expr {$channel_y + $channel_height}]

# Top SRAMs side by side under the host pins, pins facing the logic below
set srams [instances_of $sram_master]
set row_width [expr {[llength $srams] * $sram_width + ([llength $srams] - 1) * $sram_spacing}]
set x [expr {$core_left + [snap [expr {$die_middle - $row_width / 2.0 - $core_left}] $site_width]}]
set sram_y [expr {$channel_top + $band}]
foreach sram $srams {
  place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation R0 -exact
  $sram setPlacementStatus FIRM
  set x [expr {$x + [snap [expr {$sram_width + $sram_spacing}] $site_width]}]
}
# Rows stop at the macros' edges, so that the south strip keeps its rows
# under the channels; the SRAMs' keep-outs are placement blockages.
cut_rows
foreach sram $srams {
  set box [$sram getBBox]
  set margin [dbu $sram_keepout]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
# The rows between the SRAMs and the north edge carry the host pins' wires
# alone. The host port registers would otherwise be placed there, across the
# SRAMs from their logic, and their nets detour round the SRAMs' ends.
set west_box [[lindex $srams 0] getBBox]
set east_box [[lindex $srams end] getBBox]
odb::dbBlockage_create $block [expr {[$west_box xMin] - [dbu $sram_keepout]}] [$west_box yMax] \
  [expr {[$east_box xMax] + [dbu $sram_keepout]}] [$core yMax]

# The south strip and the gaps between the channels hold the PHY port
# buffers and what repair adds to their nets. Soft blockages keep the global
# placer's spreading out of them: without, it pushed descriptor-crossing and
# dispatch logic down the middle gap into the strip, and the repairs' buffers
# and routes followed, up to four times the strip's tracks at the middle.
set first_box [[lindex $channels 0] getBBox]
set last_box [[lindex $channels end] getBBox]
set soft_blockages [list [list [$first_box xMin] [$core yMin] [$last_box xMax] [$first_box yMin]]]
foreach west [lrange $channels 0 end-1] east [lrange $channels 1 end] {
  lappend soft_blockages [list [[$west getBBox] xMax] [$core yMin] [[$east getBBox] xMin] [[$west getBBox] yMax]]
}
foreach box $soft_blockages {
  [odb::dbBlockage_create $block {*}$box] setSoft
}

# PHY pins of channel n right under its own pins
set pin_count 0
set index 0
foreach channel $channels {
  foreach iterm [$channel getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match phy_* $pin]} {
      continue
    }
    set port [string map [list phy_ "phy${index}_"] $pin]
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    place_pin -pin_name $port -layer $layer -pin_size {0.2 0.8} -force_to_die_boundary \
      -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$core yMin]]]
    incr pin_count
  }
  incr index
}
puts "PHY pins under the channels: $pin_count"

# Host pins over the SRAMs, clocks in the middle, the other control pins west
# of them; AXI4-Lite and its forwarded clock on the west edge
set host [ports_matching $host_pins]
set half [expr {[llength $host] / 2}]
set clocks [ports_matching {clk_core clk_host}]
set sram_left [expr {$die_middle - $row_width / 2.0}]
set sram_right [expr {$die_middle + $row_width / 2.0}]
place_pin_row $clocks top [expr {$die_middle - 4}] [expr {$die_middle + 4}] {Metal4}
place_pin_row [lrange $host 0 [expr {$half - 1}]] top $sram_left [expr {$die_middle - 8}] $pin_layers
place_pin_row [lrange $host $half end] top [expr {$die_middle + 8}] $sram_right $pin_layers
set control [ports_matching [lrange $north_control_pins 2 end]]
place_pin_row $control top [expr {$sram_left - 40 - 2.0 * [llength $control]}] \
  [expr {$sram_left - 40}] $pin_layers

set west [ports_matching $west_pins]
set band_low [expr {$channel_top + 20}]
set band_high [expr {$core_top - 20}]
set step [expr {($band_high - $band_low) / max([llength $west] - 1, 1)}]
set index 0
foreach port $west {
  set y [expr {$band_low + [snap [expr {$index * $step}] 0.42]}]
  set layer [lindex $west_pin_layers [expr {$index % [llength $west_pin_layers]}]]
  place_pin -pin_name $port -layer $layer -location [list 0 $y] -pin_size {0.8 0.2} \
    -force_to_die_boundary
  incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  flow_fail "ports without a place in the floorplan: $unplaced"
}

# Scan flops
swap_scan_flops $scan_enable_port

# Clock generators just north of their channel's clock pins
set first_row [expr {$core_bottom + ceil(($channel_top + $clock_gen_offset - $core_bottom) / $row_height) * $row_height}]
set index 0
foreach channel $channels {
  set box [[$channel findITerm clk_core] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set items {}
  foreach inst [instances_matching [format $clock_gen_pattern $index]] {
    lappend items [list $inst $x]
  }
  place_in_rows $items $first_row 1 $anchored_rows FIRM
  puts "Clock generator $index: [llength $items] cells at x $x"
  incr index
}

# The top's clock generator and the reset control in the middle
set middle_row [expr {$core_bottom + ceil(($channel_top + $middle_offset - $core_bottom) / $row_height) * $row_height}]
set items {}
foreach pattern $middle_patterns {
  foreach inst [instances_matching $pattern] {
    lappend items [list $inst $die_middle]
  }
}
place_in_rows $items $middle_row 1 $anchored_rows FIRM
puts "Middle: [llength $items] cells"

# Power grid
build_power_grid

write_db $build/2_floorplan.odb
