# The top as a metal-only ECO on a released layout (scripts/eco.mk), with the
# ECO'd channel's abstract, views and GDS. The netlist for equivalence is the
# committed RTL synthesized again.
include = ["signoff/ferdinand_nfc.limits.toml", "signoff/ferdinand_nfc.common.toml"]
design = "design.json"

# The base's layout folder; make signoff-eco passes the one it built
[vars]
base = "build/eco/base/build"

[files]
synth = "build/eco/ferdinand_nfc/1_synth.v"
def = "build/eco/ferdinand_nfc/final.def"
gds = "build/eco/ferdinand_nfc/final.gds"

[[macro]]
name = "nfc_channel"
lef = "build/eco/nfc_channel/views/nfc_channel.lef"
gds = "build/eco/nfc_channel/final.gds"
lib = { slow = "build/eco/nfc_channel/views/nfc_channel_slow.lib", typical = "build/eco/nfc_channel/views/nfc_channel_typ.lib", fast = "build/eco/nfc_channel/views/nfc_channel_fast.lib" }
report = "build/eco/signoff/nfc_channel/report.json"

# Timing modes at the 200 MHz grade, as in ferdinand_nfc.toml
[[mode]]
name = "func"
sdc = ["constraints/ferdinand_nfc.func.sdc"]
vars = { NFC_GRADE = "200" }

[[mode]]
name = "shift"
sdc = ["constraints/ferdinand_nfc.shift.sdc"]
vars = { NFC_GRADE = "200" }

# The patch wires in spare gates of the base's islands
# (build/eco/ferdinand_nfc/patch.txt), which keep their cells and places, so
# base_layers sees no change in them and except lists none. The spare check
# names them.
[frozen]
start = "$base/ferdinand_nfc/final.def"
keep = ["base_layers", "pins", "outline", "ports"]

# As in the whole runs of the released layout
[decks]
extra_rules = false
