# ferdinand_nfc, scan shift mode

source [file join [file dirname [info script]] derates.sdc]

# Scan clock
# clk_core's port carries the scan clock. The gates pass it through their test
# enable, and the clock mux puts it on the clk_host tree, so it reaches every
# register and every channel clock pin.
create_clock -name scan_clk -period 40.0 -waveform {0 20} [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Shift mode: scan_en selects the scan inputs, test_mode selects clk_core at
# the clock mux and holds both reset inputs inactive, so they time nothing here.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] ferdinand_nfc.drivers.sdc]
source /opt/signoff/sdc.tcl

set_load 0.020 [all_outputs]

# Scan chains and the functional ports
# The tester drives and samples the scan ports 10 ns from its edge. The
# functional ports take the same budget, so that every endpoint stays timed
# while the chains shift, and clk_half_out counts as data here.
set outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports -filter "direction == input" {scan_in* phy*_dq_in* host_* axil_*}]
set_input_delay {*}$outside -max 10.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# R/B# stays asynchronous, with its synchronizers, as in functional mode
set_max_delay 3.0 -ignore_clock_latency -from [get_ports phy*_rb_n*]
set_false_path -hold -from [get_ports phy*_rb_n*]

source [file join [file dirname [info script]] ferdinand_nfc.crossings.sdc]
