# The kit's extra DRC rules on the same layout, which the whole runs leave
# out: run alone with --only drc and an output folder of its own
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

# Timing modes at the 200 MHz grade, as in nfc_channel.toml
[[mode]]
name = "func"
sdc = ["constraints/nfc_channel.func.sdc"]
vars = { NFC_GRADE = "200" }

[[mode]]
name = "shift"
sdc = ["constraints/nfc_channel.shift.sdc"]
vars = { NFC_GRADE = "200" }

# The kit's extra DRC rules run on one core for over half an hour on a
# channel, and a release above 10,000 cells leaves them out. The whole runs
# do the same; the main rules run every time.

[decks]
extra_rules = true
