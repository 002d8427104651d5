# The channel as a metal-only ECO on a released layout (scripts/eco.mk). The
# netlist for equivalence is the committed RTL synthesized again.
include = ["signoff/nfc_channel.limits.toml", "signoff/nfc_channel.common.toml"]
design = "designs/nfc_channel.json"

# The base's layout folder; make signoff-eco passes the one it built
[vars]
base = "build/eco/base/build"

[files]
synth = "build/eco/nfc_channel/1_synth.v"
def = "build/eco/nfc_channel/final.def"
gds = "build/eco/nfc_channel/final.gds"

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

# The patch wires in spare cells of the base (build/eco/nfc_channel/patch.txt),
# which keep their cells and places, so base_layers sees no change in them
# and except lists none. The spare check names them.
[frozen]
start = "$base/nfc_channel/final.def"
keep = ["base_layers", "pins", "outline", "ports"]

# As in the whole runs of the released layout
[decks]
extra_rules = false
