# nfc_channel floorplan: outline, SRAMs, pins, scan flops, PHY registers, grid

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

# Outline from the synthesized area
set sram_width [um [[$db findMaster $sram_master] getWidth]]
set sram_height [um [[$db findMaster $sram_master] getHeight]]
set srams [instances_of $sram_master]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]

set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin_of [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set scan_area [expr {$scan_area + [um [$twin_master getWidth]] * [um [$twin_master getHeight]] - $area}]
  }
}
set final_cell_area [expr {($cell_area + $scan_area) * (1.0 + $cell_growth)}]
set core_area [expr {($final_cell_area + $sram_area) / $target_utilization}]
set core_width [expr {ceil((2 * $sram_width + $north_pin_gap) / $site_width) * $site_width}]
# The nearest whole row, so that utilization ends within half a row of its
# target (a row is 0.6 points)
set core_height [expr {max(round($core_area / $core_width / $row_height), \
                           ceil($least_core_height / $row_height)) * $row_height}]

puts "Outline:"
puts [format "  synthesized cells            %10.0f um2" $cell_area]
puts [format "  scan flops add               %10.0f um2" $scan_area]
puts [format "  tree and repair add %4.1f%%    %10.0f um2 (measured: %.0f routed / %.0f)" \
  [expr {100 * $cell_growth}] [expr {$final_cell_area - $cell_area - $scan_area}] \
  $routed_cell_area $scan_netlist_area]
puts [format "  %d SRAMs                      %10.0f um2" [llength $srams] $sram_area]
puts [format "  core at %2.0f%%                 %10.0f um2" [expr {100 * $target_utilization}] $core_area]
puts [format "  width: 2 x %.2f + %.0f gap  %10.2f um" $sram_width $north_pin_gap $core_width]
puts [format "  height: area / width         %10.2f um (%d rows)" $core_height \
  [expr {round($core_height / $row_height)}]]

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_routing_tracks
set_routing_layers -signal $signal_layers

# Burst SRAMs against the north edge, pins facing south
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set sram_y [expr {$core_bottom + [snap [expr {$core_height - $sram_height}] $row_height]}]
set west_sram [lindex $srams 0]
set east_sram [lindex $srams 1]
foreach sram $srams {
  if {[string match $sram_west_pattern [$sram getName]]} {
    set west_sram $sram
  } elseif {[string match $sram_east_pattern [$sram getName]]} {
    set east_sram $sram
  }
}
place_macro -macro_name [$west_sram getName] -location [list $core_left $sram_y] \
  -orientation R0 -exact
set east_x [expr {$core_left + [snap [expr {$core_width - $sram_width}] $site_width]}]
place_macro -macro_name [$east_sram getName] -location [list $east_x $sram_y] \
  -orientation R0 -exact
foreach sram [list $west_sram $east_sram] {
  $sram setPlacementStatus FIRM
}
cut_rows -halo_width_x $sram_keepout -halo_width_y $sram_keepout

# North pins in the gap between the SRAMs, clocks in the middle
set gap_left [expr {$core_left + $sram_width + $sram_keepout}]
set gap_right [expr {$east_x - $sram_keepout}]
set gap_middle [expr {($gap_left + $gap_right) / 2.0}]
set clocks [ports_matching $clock_pins]
set clock_span [expr {4.0 * [llength $clocks]}]
place_pin_row $clocks top [expr {$gap_middle - $clock_span / 2}] \
  [expr {$gap_middle + $clock_span / 2}] {Metal4}
place_pin_row [ports_matching $north_pins_west] top $gap_left \
  [expr {$gap_middle - $clock_span / 2 - 2.0}] $pin_layers
place_pin_row [ports_matching $north_pins_east] top \
  [expr {$gap_middle + $clock_span / 2 + 2.0}] $gap_right $pin_layers

# PHY pins along the middle of the south edge
set phy_ports [ports_matching $phy_pins]
set phy_span [expr {$phy_pin_share * $core_width}]
set phy_left [expr {($core_left + $core_right - $phy_span) / 2.0}]
place_pin_row $phy_ports bottom $phy_left [expr {$phy_left + $phy_span}] $pin_layers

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

# PHY port registers start in the south rows under their pins, and stay
# there through global placement.
set items {}
foreach name $phy_ports {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  foreach inst [port_registers [list $name]] {
    lappend items [list $inst $x]
  }
}
place_in_rows $items $core_bottom 1 $phy_register_rows FIRM
puts "PHY port registers placed in the south rows: [llength $items]"

# Power grid
build_power_grid

write_db $build/2_floorplan.odb
