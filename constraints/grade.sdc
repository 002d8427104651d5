# Speed grade, every level and mode
#
# One layout serves two grades (doc/plan.rst, The 200 MHz grade). It is laid
# out and signed off at the 200 MHz grade, clk_core 5.000 ns, and signed off
# again at the 166 MHz grade, clk_core 6.024 ns. The environment variable
# NFC_GRADE names the grade (200 or 166); without it the grade is 200 MHz.
# clk_half and clk_quarter are clk_core divided by 2 and 4 at the top, and
# clk_host (133 MHz) and scan_clk (25 MHz) are the same in both grades.

set ::nfc_grade 200
if {[info exists ::env(NFC_GRADE)] && $::env(NFC_GRADE) ne ""} {
  set ::nfc_grade $::env(NFC_GRADE)
}
if {![dict exists {200 {} 166 {}} $::nfc_grade]} {
  error "NFC_GRADE is '$::nfc_grade': the grades are 200 and 166"
}
# clk_core period in ns
set ::nfc_core_period [dict get {200 5.000 166 6.024} $::nfc_grade]
set ::nfc_half_period [expr {2.0 * $::nfc_core_period}]
set ::nfc_quarter_period [expr {4.0 * $::nfc_core_period}]
# clk_core's high phase, which the divided clocks share
set ::nfc_core_high [expr {$::nfc_core_period / 2.0}]
