# nfc_channel: settings by stage

set hardened_blocks {}
set scan_enable_port scan_en
set scan_output_pattern scan_out*

# Floorplan
set target_utilization 0.53
# Cell area that scan stitching, the clock trees and repair add to the
# synthesized and scan-swapped netlist, as measured on the first routed
# layout of the clock-gated channel (runs/17): 360,490 um2 routed against
# 261,693 um2 synthesized plus 51,471 um2 for the scan flops. The trees
# behind the register banks' gates and their hold repair make this 15%,
# where the channel without gates grew by 10%. The core is sized for the
# routed area.
set routed_cell_area 360490.0
set scan_netlist_area [expr {261693.0 + 51471.0}]
set cell_growth [expr {$routed_cell_area / $scan_netlist_area - 1.0}]
# From placement (332,436 um2 placed in that run) only the trees and the
# repairs on them are still to come.
set placed_cell_area 332436.0
set placed_cell_growth [expr {$routed_cell_area / $placed_cell_area - 1.0}]
# Room for the north pins between the two SRAMs: about 500 tracks on each
# vertical layer for about 250 pins.
set north_pin_gap 240.0
# Margins keep the rows on the 0.48 um track grid in x and 0.42 um in y
set core_margin_x 3.84
set core_margin_y 3.78
set least_core_height 300.0
# Keep-out between each SRAM and the rows; the rows under the pin edge hold
# the SRAM registers and the delay cells on its inputs.
set sram_keepout 10.0
set sram_west_pattern *read_buffer*
set sram_east_pattern *write_buffer*

# Pins
set phy_pins {phy_*}
set phy_pin_share 0.6
set clock_pins {clk_core clk_half clk_quarter clk_host}
# North pins from west to east; the clocks go between the halves
set north_pins_west {rbuf_* cpl_* cfg_*}
set north_pins_east {rst_* test_mode scan_* op_* wbuf_*}
set pin_layers {Metal2 Metal4}

# PHY port registers: rows along the south edge, within reach of their pins
set phy_register_rows 6
set phy_register_reach 100.0

# Scan chains, stitched after the first global placement
set scan_chains 4
set scan_chain_longest 1000

# Power grid
set rail_width 0.44
# Metal5 straps in the cell area run halfway between two rails. A strap
# over a rail, or a wider one, blocks the rail's via stacks to TopMetal1 along
# its whole length. The pitch is a multiple of two rows.
set metal5_strap_width 1.0
set metal5_strap_pitch 52.92
set sram_strap_width 2.0
set sram_strap_pitch 12.0
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 75.6
set supply_pin_layer TopMetal1

# Placement
set signal_layers Metal2-Metal5
set place_density 0.62
set timing_derate 0.05

# Spare islands, one beside each unit's registers; the burst buffers' control
# sits at both ends of the channel, beside its SRAM. Every register lies
# within spare_reach of an island (the plan, Spare cells).
set spare_islands {
  queue        {u_op_queue.*}
  engine       {u_engine.*}
  gearbox      {u_gearbox.* u_randomizer.*}
  training     {u_training.*}
  registers    {u_regs.*}
  read_buffer  {u_read_buffer.*}
  write_buffer {u_write_buffer.*}
}
set spare_reach 500.0

# Cells that no repair may add
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60.0
# Sinks that the skew figures leave out
set clock_skip_patterns {}
set setup_margin 0.05
set hold_margin 0.1
# Setup repair on the global routes adds no buffers. What misses there are
# the PHY inputs, held by their port budgets and the layout's allowance on
# them, which no cell reaches; the repair's buffering rebuilt the
# scan-enable and reset fan-out trees instead (480 buffers, 3,700 um2) for
# 1 ps.
set grt_setup_options {-skip_buffering}
# PHY ports whose hold is repaired only where it misses (stage.tcl,
# hold_exempt_relax), since the PHY's window leaves no room for surplus
set hold_exempt_clock clk_core
set hold_exempt_outputs {phy_ce_n* phy_cle phy_ale phy_we_n phy_re_n phy_wp_n phy_dq_out* phy_dq_oe phy_dqs_out phy_dqs_oe phy_dq_delay* phy_delay_load}
set hold_exempt_inputs {phy_dq_in*}
set max_wire_length 0
set scan_input_pattern scan_in*
set scan_input_delay sg13g2_dlygate4sd1_1
set scan_input_buffer sg13g2_buf_2
# clk_core, clk_half and clk_quarter share one insertion target. clk_host
# joins it too: in shift mode one scan clock drives all four trees, and the
# burst outputs' hold is then timed against the mean of every register.
set balanced_clocks {clk_core clk_half clk_quarter clk_host}
set balance_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_4}
# SRAM clock pins within this of their registers' mean arrival keep no padding
set sram_clock_tolerance 0.1

# Global route
set clock_layers Metal3-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Detailed route
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
