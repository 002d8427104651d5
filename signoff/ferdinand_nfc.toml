include = "signoff/ferdinand_nfc.limits.toml"
design = "design.json"

[files]
synth = "build/ferdinand_nfc/1_synth.v"
def = "build/ferdinand_nfc/final.def"
gds = "build/ferdinand_nfc/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "nfc_channel"
lef = "build/nfc_channel/views/nfc_channel.lef"
gds = "build/nfc_channel/final.gds"
lib = { slow = "build/nfc_channel/views/nfc_channel_slow.lib", typical = "build/nfc_channel/views/nfc_channel_typ.lib", fast = "build/nfc_channel/views/nfc_channel_fast.lib" }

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

[[mode]]
name = "func"
sdc = ["constraints/ferdinand_nfc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ferdinand_nfc.shift.sdc"]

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
