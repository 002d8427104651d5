# ferdinand_nfc clk_host crossings, in every mode
#
# At the top, clk_host meets the NAND side in the descriptor and completion
# crossings and in the synchronizer that brings the NAND side's state to
# host_nand_reset. Each bound counts from the launching register's clock pin,
# so the two trees' latencies do not enter it. The queries name no clock, so
# the same exceptions serve the shift mode, where scan_en selects the scan
# inputs and the functional paths below carry nothing.

# The shift mode reads this file without the clocks file, so the grade is
# read here as well
source [file join [file dirname [info script]] grade.sdc]

set register_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"]

# Flags and Gray pointers
# Every bit enters a first synchronizer stage from a register of the other
# side. Each pair joins clk_host to clk_half or clk_quarter, and 3.0 ns is
# under half a clk_host cycle (3.76 ns), so the bits of a pointer and the flush
# flag beside them land within half a cycle of the faster clock of each pair,
# and a flush request stays two receiving cycles ahead of the pointer change
# that a reset causes.
set first_stages [get_pins {u_desc_crossing*stage[0]*/D u_cpl_collect*stage[0]*/D u_reset_ctrl*running*stage[0]*/D}]
set_max_delay 3.0 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# Descriptor crossing data, clk_host to clk_half
# The entries are written on clk_host and read on clk_half only after the
# write pointer has passed a four-stage synchronizer, so one clk_half period
# bounds the path.
set entries [get_cells {u_desc_crossing*entry[*}]
set_max_delay $::nfc_half_period -ignore_clock_latency -from $entries -to $register_inputs
set_false_path -hold -from $entries -to $register_inputs

# Completion crossing data, clk_half to clk_host, bounded the same way by one
# clk_host period
set entries [get_cells {u_cpl_collect*entry[*}]
set_max_delay 7.518 -ignore_clock_latency -from $entries -to $register_inputs
set_false_path -hold -from $entries -to $register_inputs
