# Settings that the channel's configurations share: the released layout at the
# 200 MHz grade (nfc_channel.toml) and at the 166 MHz grade
# (nfc_channel_166.toml), a metal-only ECO on it (nfc_channel_eco.toml) and
# the kit's extra DRC rules (nfc_channel_extra_rules.toml). The timing modes
# stand in each configuration, because an included file can't be overridden
# and each grade sets its own NFC_GRADE in them.

# clk_half and clk_quarter are gated from clk_core at the top and rise with it
related_clocks = [["clk_core", "clk_half", "clk_quarter"]]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Channel port budgets, derived from the top's (constraints/README.rst). The
# PHY and clk_half budgets depend on the grade and stand in each
# configuration.
[[timing.port]]
name = ["wbuf_*", "rbuf_*", "rst_host_n"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["rst_core_n", "rst_half_n", "rst_quarter_n"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["clk_core", "clk_half", "clk_quarter"]
driver = "sg13g2_slgcp_1"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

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
names = ["cfg_addr[0]", "cfg_addr[1]", "op_data[29]", "op_data[30]", "op_data[31]"]
reason = "the specification ignores the byte-offset bits of a register address and the reserved descriptor bits 31:29"

[[crossing]]
scheme = "synchroniser"
from = ["phy_rb_n"]
to = ["u_engine.g_rb[*].u_rb_sync.stage"]
reason = "R/B# of each die is asynchronous; two-stage synchronizer per chip enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_read_buffer.rd_gray", "u_read_buffer.wr_gray", "u_write_buffer.rd_gray", "u_write_buffer.wr_gray"]
stages = 4
reason = "Gray pointers of the burst buffers between clk_host and clk_quarter; four stages, two more than the flush flags"

[[crossing]]
scheme = "synchroniser"
from = ["u_read_buffer.u_rd_flush.ack", "u_read_buffer.u_rd_flush.flush", "u_read_buffer.u_wr_flush.ack", "u_read_buffer.u_wr_flush.flush", "u_write_buffer.u_rd_flush.ack", "u_write_buffer.u_rd_flush.flush", "u_write_buffer.u_wr_flush.ack", "u_write_buffer.u_wr_flush.flush"]
reason = "flush request and acknowledgement of each side of a burst buffer, two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_read_buffer.g_last.g_flag_group[0].last_flags", "u_read_buffer.g_last.g_flag_group[1].last_flags", "u_read_buffer.g_last.g_flag_group[2].last_flags", "u_read_buffer.g_last.g_flag_group[3].last_flags", "u_read_buffer.g_last.g_flag_group[4].last_flags", "u_read_buffer.g_last.g_flag_group[5].last_flags", "u_read_buffer.g_last.g_flag_group[6].last_flags", "u_read_buffer.g_last.g_flag_group[7].last_flags"]
reason = "the read buffer's last flags, written beside the SRAM word on clk_quarter and read on clk_host only at addresses that the synchronized write pointer has passed"
