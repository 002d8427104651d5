# The top's functional constraints with 5 ns of setup uncertainty on
# clk_core, which no path inside the period can meet

source [file join [file dirname [info script]] .. .. .. constraints ferdinand_nfc.func.sdc]
set_clock_uncertainty -setup 5.0 [get_clocks clk_core]
