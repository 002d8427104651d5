# The same metal-only ECO signed off at the 166 MHz grade (nfc_channel_eco.toml
# at 200 MHz); the design file comes from make grade-designs
include = ["signoff/nfc_channel.limits.toml", "signoff/nfc_channel.common.toml"]
design = "build/grades/nfc_channel_166.json"

# The base's layout folder; make signoff-eco passes the one it built
[vars]
base = "build/eco/base/build"

[files]
synth = "build/eco/nfc_channel/1_synth.v"
def = "build/eco/nfc_channel/final.def"
gds = "build/eco/nfc_channel/final.gds"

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

# Timing modes at the 166 MHz grade, as in nfc_channel_166.toml
[[mode]]
name = "func"
sdc = ["constraints/nfc_channel.func.sdc"]
vars = { NFC_GRADE = "166" }

[[mode]]
name = "shift"
sdc = ["constraints/nfc_channel.shift.sdc"]
vars = { NFC_GRADE = "166" }

# The patch wires in spare cells of the base (build/eco/nfc_channel/patch.txt),
# which keep their cells and places, so base_layers sees no change in them
# and except lists none. The spare check names them.
[frozen]
start = "$base/nfc_channel/final.def"
keep = ["base_layers", "pins", "outline", "ports"]

# As in the whole runs of the released layout
[decks]
extra_rules = false
