# The top's completion-queue SRAM clocked 0.9 ns ahead of the clk_host flip-flops
s|^\(clk_host\tu_cpl_queue\.u_sram\.u_sram/A_CLK\ttop\tsram\t\)2\.8000\t3\.0000$|\11.9000\t2.3000|
