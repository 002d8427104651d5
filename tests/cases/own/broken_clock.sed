# The buffer at the channel's clk_quarter port takes a constant, so the
# quarter-rate tree carries no clock
s/\.A(clk_quarter)/.A(1'b0)/
