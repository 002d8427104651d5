# nfc_channel, for synthesis and layout
#
# The functional clocks and budgets, with scan_en and test_mode left free, so
# that their own nets are buffered and timed. The scan flops check their scan
# inputs whatever scan_en holds, so shift paths within a tree are timed and
# repaired here too. Only the functional and shift files are signed off.

source [file join [file dirname [info script]] nfc_channel.clocks.sdc]
source [file join [file dirname [info script]] nfc_channel.drivers.sdc]
source [file join [file dirname [info script]] nfc_channel.ports.sdc]
source [file join [file dirname [info script]] nfc_channel.crossings.sdc]

# scan_en and test_mode change only while the clocks stand still, between
# shift and capture or between tests. They are bounded like the asynchronous
# inputs, which keeps their trees short without relating them to one clock.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# The PHY's window at 200 MHz is shared with the top's strip, so layout sizes
# the channel's PHY paths with 0.15 ns more than its sign-off budgets ask for.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {[dict get $budgets phy_in] + 0.15}] $phy_inputs
set_output_delay {*}$outside -max [expr {[dict get $budgets phy_out] + 0.15}] $phy_outputs
