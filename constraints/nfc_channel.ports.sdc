# nfc_channel port budgets in functional mode
#
# Each budget counts from the mean clock arrival at the channel's own
# registers. README.rst derives the figures from the top's budgets and plan.

source /opt/signoff/sdc.tcl

set_load 0.010 [all_outputs]

# Budgets outside the channel by grade: PHY inputs, PHY outputs, the top's
# clk_half ports. At 200 MHz the channel keeps 0.8 ns of the PHY's 5 ns for its
# inputs and 1.0 ns for its outputs, whose clock-to-output is the longer part.
set budgets [dict get {
  166 {phy_in 4.2 phy_out 4.2 top 6.0}
  200 {phy_in 4.2 phy_out 4.0 top 5.0}
} $::nfc_grade]

# PHY, south edge, clk_core
set outside [at_mean_arrival clk_core]
set phy_inputs [get_ports {phy_dq_in* phy_dq_in_valid}]
set phy_outputs [get_ports -filter "direction == output" phy_*]
set_input_delay {*}$outside -max [dict get $budgets phy_in] $phy_inputs
set_input_delay {*}$outside -min 0.0 $phy_inputs
set_output_delay {*}$outside -max [dict get $budgets phy_out] $phy_outputs
set_output_delay {*}$outside -min 0.0 $phy_outputs

# R/B# is asynchronous and goes straight into two-stage synchronizers beside
# its pins. The bound only keeps that wire short.
set_max_delay 2.5 -ignore_clock_latency -from [get_ports phy_rb_n*]
set_false_path -hold -from [get_ports phy_rb_n*]

# Domain resets from the top's clock generator, launched by clk_core
set nand_resets [get_ports {rst_core_n rst_half_n rst_quarter_n}]
set_input_delay {*}$outside -max 1.0 $nand_resets
set_input_delay {*}$outside -min 0.0 $nand_resets

# Operations, completions and registers, north edge, clk_half
set outside [at_mean_arrival clk_half]
set top_inputs [get_ports -filter "direction == input" {op_* cpl_* cfg_*}]
set top_outputs [get_ports -filter "direction == output" {op_* cpl_* cfg_*}]
set_input_delay {*}$outside -max [dict get $budgets top] $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs
set_output_delay {*}$outside -max [dict get $budgets top] $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs

# Burst data and host reset, north edge, clk_host
set outside [at_mean_arrival clk_host]
set host_inputs [get_ports -filter "direction == input" {wbuf_* rbuf_* rst_host_n}]
set host_outputs [get_ports -filter "direction == output" {wbuf_* rbuf_*}]
set_input_delay {*}$outside -max 3.5 $host_inputs
set_input_delay {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 3.5 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# Scan ports
# Once the chains are stitched, the scan ports carry nothing while scan_en is
# low. They are then bounded like the asynchronous inputs, so that the chains'
# end segments stay short. Before stitching they drive nothing and take no
# exception.
set scan_loads [get_pins -of_objects [get_nets scan_in*] -filter "direction == input"]
if {[llength $scan_loads]} {
  set_max_delay 12.0 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  set_max_delay 12.0 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}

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
