# ferdinand_nfc: hold margins of the layout's own, read with the tree built
#
# Sign-off times the top with the channels as Liberty views, so its port
# budgets count from the mean arrival at the top's own registers. Two other
# views see the same ports from later references, and the layout keeps that
# much more hold in hand, by more negative minimum delays; sign-off's own
# files keep the specification's budgets.

source /opt/signoff/sdc.tcl

# Flat timing counts the host ports from the mean over every clk_host
# register, the channels' too. At the fast corner those come about 0.23 ns
# after the top's own, and host_wr_room missed its output hold by 0.021 ns
# flat (runs/07).
set outside [at_mean_arrival clk_host]
set_output_delay {*}$outside -min -0.3 [get_ports -filter "direction == output" host_*]

# In shift mode the AXI4-Lite inputs count from the mean of every register on
# the scan clock, about 0.1 ns before the AXI4-Lite registers' clk_half tree
# at the fast corner: axil_wdata into cfg_wdata met its shift-mode hold by
# only 6 ps (runs/07).
set outside [at_mean_arrival clk_half]
set_input_delay {*}$outside -min -0.15 [get_ports -filter "direction == input" axil_*]
