# ferdinand_nfc: settings by stage

set hardened_blocks {nfc_channel}
set scan_enable_port scan_en
set scan_output_pattern scan_out*

# Floorplan
set die_height 1000.0
set core_margin_x 3.84
set core_margin_y 3.78
# Four channels in a row, the plain channels between them on the site grid
set channel_pattern u_channel*
set channel_orientation R0
set channel_spacing 49.92
set channel_end_margin 70.0
# Rows under the channels for the top's PHY port buffers
set south_strip 18.9
set sram_keepout 10.0
set sram_spacing 40.0
# Rows between the top SRAMs and the north edge, for the host pins' wires
set sram_north_gap 22.68
set sram_row_reach 1500.0

# Cells placed before global placement: each channel's clock generator
# north of its clock pins, the top's generator and the reset control in the
# middle
set clock_gen_pattern u_clock_gen%d.*
set clock_gen_offset 3.78
set middle_patterns {u_clock_gen_top.* u_reset_ctrl.*}
set middle_offset 60.0
set anchored_rows 4

# Pins
set host_pins {host_*}
set north_control_pins {clk_core clk_host rst_* test_mode scan_*}
set west_pins {axil_* clk_half_out}
set pin_layers {Metal2 Metal4}
set west_pin_layers {Metal3 Metal5}

# Scan chains of the top's own registers
set scan_chains 4
set scan_chain_longest 1000

# Power grid: the channel's straps in the top's own rows, and TopMetal2
# straps over everything, joined to the channels' TopMetal1 pins
set rail_width 0.44
set metal5_strap_width 1.0
set metal5_strap_pitch 52.92
set sram_strap_width 2.0
set sram_strap_pitch 12.0
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 75.6
set topmetal2_strap_width 4.0
set topmetal2_strap_pitch 60.0
set supply_pin_layer TopMetal2

# Placement
set signal_layers Metal2-TopMetal1
set place_density 0.7
set timing_derate 0.05
set cell_growth 0.18

# Cells that no repair may add
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set clock_skip_patterns {}
set balanced_clocks {}
set balance_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_4}
# The top's nets run millimetres between the channels and the shared logic.
# Sign-off read up to 1 ns more on them than the routes' estimates, where
# single weak buffers drove 300 fF, so long nets get repeaters every 500 um
# and setup repair keeps more in hand.
set setup_margin 0.2
set hold_margin 0.1
set max_wire_length 500
set scan_input_pattern scan_in*
set scan_input_delay sg13g2_dlygate4sd1_1
set scan_input_buffer sg13g2_buf_2

# Global route
set clock_layers Metal3-TopMetal1
# The crowded spot is the row under the three SRAMs' pin edges, where the
# pins on Metal2 escape east and west on Metal3. Metal3 keeps more of its
# tracks here than in the channel, whose logic is spread wider.
set layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Detailed route
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# H-trees: the clk_core taps sit at the clock generators, the clk_host taps at
# the channels' clk_host pins. Both run along the band just above the
# channels, with a repeater at least every 400 um.
set clock_gen_gates {u_clock_gen*.u_gate_*}
set centre_generator u_clock_gen_top
set forward_gate_pattern {u_clock_gen_top.g_forward.u_gate_forward.u_gate}
set clock_mux_pattern {u_clock_mux.u_mux}
set htree_buffer sg13g2_buf_16
set htree_hop 400.0
set core_htree_height 30.0
set host_htree_height 45.0
# The forwarded clock's line to the west pin has longer steps, since it has
# to come nearly as early as the clk_half tree's far end
set forward_hop 1800.0
set forward_port_buffer sg13g2_buf_8
# clk_half_out reaches its pin this much after the AXI4-Lite registers' mean
# arrival. In shift mode the pin is an output held at 0 ns against the mean of
# every register, and the AXI4-Lite inputs keep about 5.9 ns inside for it.
set forward_offset 0.3
# The host logic's own tree stands behind the clk_host centre tap, which
# therefore takes two buffers where the channels' ways take eight.
set host_centre_steps 2
