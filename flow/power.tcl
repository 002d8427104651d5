# Power grid: Metal1 rails, Metal5 straps east to west, TopMetal1 straps
# north to south, and Metal5 straps across each SRAM's Metal4 supply bars

proc build_power_grid {} {
  global sram_master rail_width metal5_strap_width metal5_strap_pitch
  global sram_strap_pitch sram_strap_width topmetal1_strap_width topmetal1_strap_pitch
  global supply_pin_layer hardened_blocks

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width \
    -pitch $metal5_strap_pitch -offset [expr {2.5 * 3.78 - $metal5_strap_width / 2.0}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width \
    -pitch $topmetal1_strap_pitch -offset [expr {$topmetal1_strap_pitch / 4.0}]
  if {$supply_pin_layer eq "TopMetal2"} {
    global topmetal2_strap_width topmetal2_strap_pitch
    add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_strap_width \
      -pitch $topmetal2_strap_pitch -offset [expr {$topmetal2_strap_pitch / 4.0}] \
      -extend_to_boundary
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
  }
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {Metal5 TopMetal1}

  define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4.0}]
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

  # Hardened partitions bring their own grid up to TopMetal1 pins
  foreach block $hardened_blocks {
    define_pdn_grid -name $block -macro -cells $block -grid_over_boundary
    add_pdn_connect -grid $block -layers {TopMetal1 TopMetal2}
  }

  pdngen
}
