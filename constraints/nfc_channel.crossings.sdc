# nfc_channel clk_host crossings, in every mode
#
# clk_host reaches the NAND side only through the two burst buffers. Each
# bound counts from the launching register's clock pin, so the two trees'
# latencies do not enter it. The queries name no clock, so the same
# exceptions serve the shift mode, where scan_en selects the scan inputs and
# the functional paths below carry nothing.

set register_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"]

# Burst buffer synchronizers
# Gray pointer bits, flush flags and acks of both buffers, from the other
# side's registers into a first synchronizer stage. Each pair joins clk_host
# to clk_quarter, and 3.0 ns is under half a clk_host cycle (3.76 ns), so
# every bit of a pointer and the flush flag beside it land within
# half a cycle of the faster clock of either pair, and a flush request stays
# two receiving cycles ahead of the pointer change that a reset causes.
set buffer_first_stages [get_pins {*_buffer*stage[0]*/D}]
set_max_delay 3.0 -ignore_clock_latency -to $buffer_first_stages
set_false_path -hold -to $buffer_first_stages

# Read buffer last flags
# Written on clk_quarter beside the SRAM and read on clk_host at the address
# of the read in flight. A flag is read only once the write pointer that
# covers it has passed a four-stage synchronizer, so one clk_host period
# bounds the path.
set last_flags [get_cells *last_flags*]
set_max_delay 7.518 -ignore_clock_latency -from $last_flags -to $register_inputs
set_false_path -hold -from $last_flags -to $register_inputs
