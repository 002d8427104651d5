include = ["signoff/nfc_channel.limits.toml", "signoff/nfc_channel.common.toml"]
design = "designs/nfc_channel.json"

[files]
synth = "build/nfc_channel/1_synth.v"
def = "build/nfc_channel/final.def"
gds = "build/nfc_channel/final.gds"

# Port budgets of the 200 MHz grade (doc/plan.rst, Split of the PHY budgets
# between the levels)
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["op_*", "cpl_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Timing modes at the 200 MHz grade. NFC_GRADE is set even though it is the
# SDC's default, so that a grade left in the caller's environment can't
# change the run.
[[mode]]
name = "func"
sdc = ["constraints/nfc_channel.func.sdc"]
vars = { NFC_GRADE = "200" }

[[mode]]
name = "shift"
sdc = ["constraints/nfc_channel.shift.sdc"]
vars = { NFC_GRADE = "200" }

# 200 MHz grade: one byte a clk_half cycle on each of the four channels
[[goal]]
figure = "bench_throughput_mb_s"
min = 400

# The kit's extra DRC rules run on one core for over half an hour on a
# channel, and a release above 10,000 cells leaves them out. The whole runs
# do the same; the main rules run every time.
[decks]
extra_rules = false
