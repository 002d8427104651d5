# ferdinand_nfc: settings by stage

set hardened_blocks {nfc_channel}
set scan_enable_port scan_en
set scan_output_pattern scan_out*

# Floorplan
# The band between the channels and the SRAMs carries the wires from the
# channels' north pins to the shared logic: 421 horizontal wires cross it at
# its busiest point on the global routes of layout r7. Its height holds them
# on Metal3 and Metal5 at 90% of what global routing may use there, leaving
# room for local peaks.
set band_wires 421
set band_layers {Metal3 Metal5}
set band_routing_share 0.9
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
# A lockup latch sits at the flop ahead of it, whose clock it takes. Chain 19
# runs through the five clock generators, up to 1.7 mm apart: placed at the
# flop after it, the latch hung on a clock net that long (clock-pin slew of
# 535 ps at typical, against 150).
set lockup_placement ahead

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

# Spare islands beside the host-side units, and cover islands where the
# clock generators and queues lie beyond spare_reach
set spare_islands {
  axil_slave   {u_axil_slave.*}
  dispatch     {u_dispatch.*}
  completion   {u_cpl_collect.*}
  write_steer  {u_write_steer.*}
  read_steer   {u_read_steer.*}
  reset        {u_reset_ctrl.*}
}
set spare_reach 500.0

# Cell area that the trees and repairs add after placement: 225,813 um2
# placed and 239,147 um2 routed in layout r7
set placed_cell_growth 0.06

# Cells that no repair may add. The top's repairs also leave out the two
# smallest buffers and inverters: on the millimetre nets between the shared
# logic and the channels they were chosen to drive 100 to 375 fF with 0.7 to
# 2.3 ns slews, far outside their tables, where sign-off's delays came out up
# to 1.8 ns longer than the flow's on the same wires.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2}

# Clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set clock_skip_patterns {}
set balanced_clocks {}
set balance_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_4}
# Corner at which the top's registers are balanced to the channels' behind
# their pins: clk_core's are the PHY ports' reference, whose hold is judged
# at fast
set balance_corner {clk_core fast clk_half slow}
# PHY ports whose hold is repaired only where it misses, not to the margin
# (stage.tcl, hold_exempt_relax). At 200 MHz every 0.1 ns of hold surplus at
# fast costs about 0.25 ns of the PHY's window at slow.
set hold_exempt_clock clk_core
set hold_exempt_outputs {phy*_ce_n* phy*_cle phy*_ale phy*_we_n phy*_re_n phy*_wp_n phy*_dq_out* phy*_dq_oe phy*_dqs_out phy*_dqs_oe phy*_dq_delay* phy*_delay_load}
set hold_exempt_inputs {phy*_dq_in*}
# PHY port buffers sized on the extracted routes in the ECO (flow/port_fit.tcl),
# read without the layout's allowance on the PHY budgets and from sign-off's
# reference at each corner. Hold at fast at its floor comes first, since it
# holds at both grades. The outputs, which have tenths of a nanosecond to
# spare, then take the cells that leave the most setup at slow, one more
# buffer where only a delay cell would reach the floor, and the repairs'
# buffers gone where hold keeps the floor without them. The inputs' window
# at 200 MHz is a few hundredths wide: among the cells, and one buffer or
# two, or a pair of inverters in their place, that keep their floor, they
# take those that leave the most of the smaller of setup at slow and hold at
# fast, and are sized again on the ECO's extracted routes, where the fit's
# figures are sign-off's own; their floor is therefore 0. The PHY nets are
# tens of micrometres long, so the smallest buffers serve here.
set port_fit_clock clk_core
# The constraints whose reference register sign-off takes for the budgets
set port_fit_signoff_sdc constraints/ferdinand_nfc.func.sdc
set port_fit_inputs $hold_exempt_inputs
set port_fit_outputs $hold_exempt_outputs
set port_fit_centred {input}
set port_fit_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set port_fit_extra_cells {sg13g2_buf_4 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8}
set port_fit_inverter_cells {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set port_fit_removal_gain 0.03
set port_fit_hold_floor {input 0.0 output 0.01}
set port_refit_gain 0.001
# SRAM clock pins within this of their registers' mean arrival keep no padding
set sram_clock_tolerance 0.1
# The top's nets run millimetres between the channels and the shared logic.
# Sign-off read up to 1 ns more on them than the routes' estimates, where
# single weak buffers drove 300 fF, so long nets get repeaters and setup
# repair keeps more in hand. With buf_4 as the smallest repeater, the resizer
# puts the best spacing at about 1,350 um (RSZ-0065); repeaters every 500 um
# took 3,622 buffers on the global routes and overflowed them.
set setup_margin 0.2
# The setup repairs after the tree take out no buffers. Buffer removal takes
# the long nets' repeaters out with the rest, which leaves PHY output ports
# driven from up to 375 um away (runs/28).
set cts_setup_options {-skip_buffer_removal}
set hold_margin 0.1
set max_wire_length 800
# Electrical repair keeps this share of each limit (percent) in hand: on the
# global routes it left drivers at 300 fF that sign-off's extraction put at
# up to 342 fF
set electrical_margin 20
set scan_input_pattern scan_in*
# The top's first scan flops sit on the clk_host tree, about 0.35 ns after
# the mean of all registers that the tester's 0 ns counts from: the shortest
# delay cell left 28 ps of shift hold missing at slow
set scan_input_delay sg13g2_dlygate4sd3_1
set scan_input_buffer sg13g2_buf_2

# Clock padding: a buf_16 drives each padded tree's root, where a buf_4 had
# driven 250 to 370 fF at a 0.4 to 0.6 ns slew, and the pads are measured on
# routed nets. With the pads' nets left on their old routes, the host
# logic's registers were padded to 3.07 ns and came out at 2.43 ns once
# extracted.
set pad_load_buffer sg13g2_buf_16
set reroute_clock_pads 1

# Global route
set clock_layers Metal3-TopMetal1
# The crowded spot is the row under the three SRAMs' pin edges, where the
# pins on Metal2 escape east and west on Metal3. Metal3 keeps more of its
# tracks here than in the channel, whose logic is spread wider.
set layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Detailed route
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# The ECO balances the host logic's registers behind the clk_host centre tap
# this far after the channels' clk_host registers at slow, on the extracted
# wires. In shift mode the PHY inputs' budgets count from the mean of every
# register, most of them the host logic's; balanced to the channels alone,
# that mean stood 0.020 to 0.022 ns before the functional reference at fast,
# and holding shift mode cost the PHY inputs about 0.06 ns of setup at slow
# (runs/25). The tree stage balances them on estimates, without the offset.
set host_eco_offset 0.10

# ECO on the routed database (flow/eco.tcl): the share of each electrical
# limit, in percent, kept in hand on the extracted wires for the nets that
# the ECO itself adds, which carry no parasitics until they are routed
set eco_margin 20

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# H-trees: the clk_core taps sit at the clock generators, the clk_host taps at
# the channels' clk_host pins. Both run along the band just above the
# channels, with a repeater at least every 1,000 um. Every stage of the
# clk_core tree ahead of the port registers costs the PHY window its 5% derates
# twice, once on the reference and once on the port register, so the tree
# takes long hops of buf_16.
set clock_gen_gates {u_clock_gen*.u_gate_*}
set centre_generator u_clock_gen_top
set forward_gate_pattern {u_clock_gen_top.g_forward.u_gate_forward.u_gate}
set clock_mux_pattern {u_clock_mux.u_mux}
set htree_buffer sg13g2_buf_16
set htree_hop 1000.0
# The centre leaf from the root: with the drop also driving the centre leaf's
# first hop, the east trunk's way to channels 2 and 3 came out 0.10 ns (fast)
# to 0.14 ns (slow) after the west one's, and the PHY inputs of those
# channels missed by 0.105 ns (runs/25)
set htree_centre_from_root {htree_core}
set core_htree_height 30.0
set host_htree_height 45.0
# The forwarded clock's line to the west pin. With steps of 1,800 um it
# reached its pin 0.48 ns after its target at slow on sign-off's extraction,
# which the ECO cannot mend, since it only delays a clock. Steps of 900 um
# bring it in early, and the ECO delays it to its target.
set forward_hop 900.0
set forward_port_buffer sg13g2_buf_8
# clk_half_out reaches its pin this much after the AXI4-Lite registers' mean
# arrival. In shift mode the pin is an output held at 0 ns against the mean of
# every register, and the AXI4-Lite inputs keep about 5.9 ns inside for it.
set forward_offset 0.3
# The host logic's own tree stands behind the clk_host centre tap, which
# therefore takes two buffers where the channels' ways take eight.
set host_centre_steps 2
