# nfc_channel, functional mode

source [file join [file dirname [info script]] nfc_channel.clocks.sdc]

# Functional mode holds the scan enable and test mode low, which also lets
# the reset inputs through.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] nfc_channel.drivers.sdc]
source [file join [file dirname [info script]] nfc_channel.ports.sdc]
source [file join [file dirname [info script]] nfc_channel.crossings.sdc]
