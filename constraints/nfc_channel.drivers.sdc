# nfc_channel input drivers
#
# Kept apart because the partition's timing views are written without them.

# The clock generators' gates drive the NAND-side clock pins from about
# 100 um away, and the top's buffers drive the rest.
set_driving_cell -lib_cell sg13g2_slgcp_1 -from_pin CLK -pin GCLK [get_ports {clk_core clk_half clk_quarter}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_host]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
