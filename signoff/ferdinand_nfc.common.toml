# Settings that the top's configurations share: the released layout at the
# 200 MHz grade (ferdinand_nfc.toml) and at the 166 MHz grade
# (ferdinand_nfc_166.toml), a metal-only ECO on it (ferdinand_nfc_eco.toml) and
# the kit's extra DRC rules (ferdinand_nfc_extra_rules.toml). The timing modes
# stand in each configuration, because an included file can't be overridden
# and each grade sets its own NFC_GRADE in them.

# The divided clocks, the forwarded clock and the phase counters' clock all
# come from clk_core through the clock generators and keep a fixed phase
related_clocks = [["clk_core", "clk_half", "clk_quarter", "clk_half_out", "clk_phase"]]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# The phase counters' copy of clk_core ahead of the gates (constraints/README.rst)
[[timing.clock]]
name = ["clk_phase"]
modes = ["func"]
period_ns = 6.024
uncertainty_ns = [0.05, 0.181]

# Scan chains, stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement; the RTL declares the scan ports and ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, clocked from the tree of the flop ahead, reset tied inactive"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "the specification ignores the byte-offset bits of an AXI4-Lite address; every register is a whole word"

[[crossing]]
scheme = "reset"
from = ["rst_nand_n", "rst_host_n"]
to = ["u_reset_ctrl.u_nand_sync.stage", "u_reset_ctrl.u_host_sync.stage"]
reason = "each reset input asserts asynchronously and is released through its own three-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_crossing.u_fifo.rd_gray", "u_desc_crossing.u_fifo.wr_gray", "u_cpl_collect.u_crossing.rd_gray", "u_cpl_collect.u_crossing.wr_gray"]
stages = 4
reason = "Gray pointers of the descriptor and completion crossings between clk_host and clk_half; four stages, two more than the flush flags"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_crossing.u_fifo.u_rd_flush.ack", "u_desc_crossing.u_fifo.u_rd_flush.flush", "u_desc_crossing.u_fifo.u_wr_flush.ack", "u_desc_crossing.u_fifo.u_wr_flush.flush", "u_cpl_collect.u_crossing.u_rd_flush.ack", "u_cpl_collect.u_crossing.u_rd_flush.flush", "u_cpl_collect.u_crossing.u_wr_flush.ack", "u_cpl_collect.u_crossing.u_wr_flush.flush"]
reason = "flush request and acknowledgement of each side of the descriptor and completion crossings, two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_desc_crossing.u_fifo.entry", "u_cpl_collect.u_crossing.entry"]
reason = "FIFO entries of the descriptor and completion crossings, read only at addresses that the synchronized write pointer has passed"

[[crossing]]
scheme = "other"
from = ["phy*_rb_n"]
to = ["u_channel*.phy_rb_n"]
reason = "R/B# passes straight to the channel, whose two-stage synchronizer per chip enable the channel's own crossings check judges"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_channel*.scan_in"]
reason = "scan chain inputs of the channels, which move data only in shift mode with scan_en high"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.nand_release"]
to = ["u_reset_ctrl.u_nand_running_sync.stage"]
reason = "the NAND side's out-of-reset state, seen on clk_host for host_nand_reset through a two-stage synchronizer"
