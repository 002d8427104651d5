# nfc_channel, scan shift mode

source [file join [file dirname [info script]] derates.sdc]

# Scan clock
# In shift mode the top passes its clk_core port through all three gates and
# the clock mux, so the one scan clock reaches every clock pin.
create_clock -name scan_clk -period 40.0 -waveform {0 20} [get_ports {clk_core clk_half clk_quarter clk_host}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Shift mode: scan_en selects the scan inputs, and test_mode holds the reset
# inputs inactive, so they time nothing here.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] nfc_channel.drivers.sdc]
source /opt/signoff/sdc.tcl

set_load 0.010 [all_outputs]

# Scan chains and the functional ports
# The top's scan ports are 10 ns from the tester's edge, and the top adds up
# to 2 ns to reach us. The functional ports take the same budget, so that
# every endpoint stays timed while the chains shift.
set outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports -filter "direction == input" {scan_in* phy_dq_in* op_* cpl_* cfg_* wbuf_* rbuf_*}]
set_input_delay {*}$outside -max 12.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max 12.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# R/B# stays asynchronous, with its synchronizers, as in functional mode
set_max_delay 2.5 -ignore_clock_latency -from [get_ports phy_rb_n*]
set_false_path -hold -from [get_ports phy_rb_n*]

source [file join [file dirname [info script]] nfc_channel.crossings.sdc]
