# Clocks alone: no port has a delay, so the ports' paths are not timed
create_clock -name clk_core -period 6.024 [get_ports clk_core]
create_clock -name clk_half -period 12.048 [get_ports clk_half]
create_clock -name clk_quarter -period 24.096 [get_ports clk_quarter]
create_clock -name clk_host -period 7.518 [get_ports clk_host]
