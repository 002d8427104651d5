# The released layout signed off again at the 166 MHz grade: clk_core
# 6.024 ns in the SDC and in the bench, whose design file make grade-designs
# writes from designs/nfc_channel.json
include = ["signoff/nfc_channel.limits.toml", "signoff/nfc_channel.common.toml"]
design = "build/grades/nfc_channel_166.json"

[files]
synth = "build/nfc_channel/1_synth.v"
def = "build/nfc_channel/final.def"
gds = "build/nfc_channel/final.gds"

# Port budgets of the 166 MHz grade
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["op_*", "cpl_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Timing modes at the 166 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/nfc_channel.func.sdc"]
vars = { NFC_GRADE = "166" }

[[mode]]
name = "shift"
sdc = ["constraints/nfc_channel.shift.sdc"]
vars = { NFC_GRADE = "166" }

# As in the whole runs at the 200 MHz grade
[decks]
extra_rules = false
