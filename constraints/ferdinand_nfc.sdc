# ferdinand_nfc, for synthesis and layout
#
# The functional clocks and budgets, with scan_en and test_mode left free, so
# that their own nets are buffered and timed. The scan flops check their scan
# inputs whatever scan_en holds, so shift paths within a tree are timed and
# repaired here too. Only the functional and shift files are signed off.

source [file join [file dirname [info script]] ferdinand_nfc.clocks.sdc]
source [file join [file dirname [info script]] ferdinand_nfc.drivers.sdc]
source [file join [file dirname [info script]] ferdinand_nfc.ports.sdc]
source [file join [file dirname [info script]] ferdinand_nfc.crossings.sdc]

# scan_en and test_mode change only while the clocks stand still, between
# shift and capture or between tests. They are bounded like the asynchronous
# inputs, which keeps their trees short without relating them to one clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# With test_mode free, its path through the clock mux's select would enter the
# clk_host tree as data. It only picks the clock between tests, so that arc is
# cut too.
set_disable_timing -from S -to X [get_cells -filter "ref_name == sg13g2_mux2_2" *u_clock_mux*]

# PHY ports in layout
# The PHY's window at 200 MHz is closed by the port buffers, the hold repair
# and the trees, never by repair on these paths: its rebuffering put inverter
# pairs and repeaters into the south strip, which crowded it and made the
# paths longer. Layout therefore gives the PHY ports 0.3 ns more than sign-off;
# the port fit (flow/port_fit.tcl) takes the allowance back off its readings.
set ::phy_layout_allowance 0.3
set outside [port_clock_reference clk_core]
set_input_delay {*}$outside -max [expr {$::phy_budget_ns - $::phy_layout_allowance}] $phy_inputs
set_output_delay {*}$outside -max [expr {$::phy_budget_ns - $::phy_layout_allowance}] $phy_outputs

# Lockup latches in layout
# Sign-off's extraction read one latch's way to its scan input 4 ps over the
# 3.0 ns bound, where the flow's extraction had it met (runs/24), so layout
# holds the latches' paths to 2.7 ns.
if {[llength $lockups]} {
  set_max_delay 2.7 -ignore_clock_latency -from $lockups
}
