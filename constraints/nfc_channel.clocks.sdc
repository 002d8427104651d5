# nfc_channel clocks in functional mode

source [file join [file dirname [info script]] derates.sdc]
source [file join [file dirname [info script]] grade.sdc]

# NAND-side clocks
# The top makes all three with identical gates from clk_core. They rise
# together on every fourth clk_core edge and stay high for one clk_core high
# phase, so the channel's ports see them in phase.
create_clock -name clk_core -period $::nfc_core_period -waveform [list 0 $::nfc_core_high] [get_ports clk_core]
create_clock -name clk_half -period $::nfc_half_period -waveform [list 0 $::nfc_core_high] [get_ports clk_half]
create_clock -name clk_quarter -period $::nfc_quarter_period -waveform [list 0 $::nfc_core_high] [get_ports clk_quarter]

# Host clock, asynchronous to the NAND side
create_clock -name clk_host -period 7.518 [get_ports clk_host]

# Uncertainty
set_clock_uncertainty -setup 0.181 [get_clocks clk_core]
set_clock_uncertainty -setup 0.362 [get_clocks clk_half]
set_clock_uncertainty -setup 0.723 [get_clocks clk_quarter]
set_clock_uncertainty -setup 0.226 [get_clocks clk_host]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Between two different NAND-side clocks, flat timing also derates the stretch
# from the top's gates to our pins and sees the skew among the three pins,
# which this level cannot see. Both sides get 0.07 ns more.
foreach launch {clk_core clk_half clk_quarter} {
  foreach capture {clk_core clk_half clk_quarter} {
    if {$launch eq $capture} continue
    set setup [expr {[dict get {clk_core 0.181 clk_half 0.362 clk_quarter 0.723} $capture] + 0.07}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup $setup
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 0.120
  }
}
