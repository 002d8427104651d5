# ferdinand_nfc port budgets in functional mode
#
# Each budget counts from the mean clock arrival at the registers of its
# clock, which the flow balances to the channels' registers behind their pins.

source /opt/signoff/sdc.tcl

# The budgets count from the mean clock arrival at this level's own
# registers, with the channels hardened. Flat timing across both levels
# defines port_clock_reference first, so that the channels' registers stay
# out of that mean there too.
if {[info commands port_clock_reference] eq ""} {
  proc port_clock_reference {clock} {
    return [at_mean_arrival $clock]
  }
}

set_load 0.020 [all_outputs]

# PHY of each channel, south edge, clk_core
set ::phy_budget_ns 3.9
set outside [port_clock_reference clk_core]
set phy_inputs [get_ports {phy*_dq_in*}]
set phy_outputs [get_ports -filter "direction == output" phy*]
set_input_delay {*}$outside -max $::phy_budget_ns $phy_inputs
set_input_delay {*}$outside -min 0.0 $phy_inputs
set_output_delay {*}$outside -max $::phy_budget_ns $phy_outputs
set_output_delay {*}$outside -min 0.0 $phy_outputs

# R/B# is asynchronous and goes through the top's strip to the channels'
# synchronizers. The bound only keeps that wire short, and leaves the channel
# its own 2.5 ns.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports phy*_rb_n*]
set_false_path -hold -from [get_ports phy*_rb_n*]

# Host streams, north edge, clk_host
set outside [port_clock_reference clk_host]
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$outside -max 3.4 $host_inputs
set_input_delay {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 3.4 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# AXI4-Lite, west edge, clk_half
set outside [port_clock_reference clk_half]
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$outside -max 5.4 $axil_inputs
set_input_delay {*}$outside -min 0.0 $axil_inputs
set_output_delay {*}$outside -max 5.4 $axil_outputs
set_output_delay {*}$outside -min 0.0 $axil_outputs

# The master outside runs on clk_half_out, whose phase at the pins is its own
# path's and not that of our registers. The same budget is therefore also
# timed against the forwarded clock at its pin, and both must hold. The flow
# brings clk_half_out's pin arrival to the registers' mean, where the two
# coincide.
set_input_delay -clock clk_half_out -max 5.4 -add_delay $axil_inputs
set_input_delay -clock clk_half_out -min 0.0 -add_delay $axil_inputs
set_output_delay -clock clk_half_out -max 5.4 -add_delay $axil_outputs
set_output_delay -clock clk_half_out -min 0.0 -add_delay $axil_outputs

# Both resets assert asynchronously and enter three-stage reset
# synchronizers in the reset control. The bound only keeps those wires short.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {rst_nand_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_nand_n rst_host_n}]

# Scan ports
# The scan ports carry nothing while scan_en is low. They are bounded like the
# asynchronous inputs, so that the chains' end segments stay short. Bits 15 to
# 0 reach the channels' scan pins even before the chains are stitched.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 10.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Lockup latches
# Where a chain passes from one clock tree to another it goes through a lockup
# latch, clocked from the tree of the flop ahead of it. With scan_en low the
# step from the latch carries nothing, and between clk_host and the NAND side
# it joins two unrelated clocks, so it is bounded like a crossing. Before
# stitching there are no latches.
set lockups [all_registers -level_sensitive]
if {[llength $lockups]} {
  set_max_delay 3.0 -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}
