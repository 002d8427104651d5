# The same metal-only ECO signed off at the 166 MHz grade (ferdinand_nfc_eco.toml
# at 200 MHz); the design file comes from make grade-designs
include = ["signoff/ferdinand_nfc.limits.toml", "signoff/ferdinand_nfc.common.toml"]
design = "build/grades/ferdinand_nfc_166.json"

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
report = "build/eco/signoff/nfc_channel_166/report.json"

# Timing modes at the 200 MHz grade, as in ferdinand_nfc.toml
[[mode]]
name = "func"
sdc = ["constraints/ferdinand_nfc.func.sdc"]
vars = { NFC_GRADE = "166" }

[[mode]]
name = "shift"
sdc = ["constraints/ferdinand_nfc.shift.sdc"]
vars = { NFC_GRADE = "166" }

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
