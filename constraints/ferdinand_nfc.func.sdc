# ferdinand_nfc, functional mode

source [file join [file dirname [info script]] ferdinand_nfc.clocks.sdc]

# Functional mode holds the scan enable and test mode low. test_mode low also
# selects clk_host at the clock mux and lets the reset inputs through.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] ferdinand_nfc.drivers.sdc]
source [file join [file dirname [info script]] ferdinand_nfc.ports.sdc]
source [file join [file dirname [info script]] ferdinand_nfc.crossings.sdc]
