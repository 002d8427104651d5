# The kit's extra DRC rules on the same layout, which the whole runs leave
# out: run alone with --only drc and an output folder of its own
include = ["signoff/ferdinand_nfc.limits.toml", "signoff/ferdinand_nfc.common.toml"]
design = "design.json"

[files]
synth = "build/ferdinand_nfc/1_synth.v"
def = "build/ferdinand_nfc/final.def"
gds = "build/ferdinand_nfc/final.gds"

[[macro]]
name = "nfc_channel"
lef = "build/nfc_channel/views/nfc_channel.lef"
gds = "build/nfc_channel/final.gds"
lib = { slow = "build/nfc_channel/views/nfc_channel_slow.lib", typical = "build/nfc_channel/views/nfc_channel_typ.lib", fast = "build/nfc_channel/views/nfc_channel_fast.lib" }

# Timing modes at the 200 MHz grade, as in ferdinand_nfc.toml
[[mode]]
name = "func"
sdc = ["constraints/ferdinand_nfc.func.sdc"]
vars = { NFC_GRADE = "200" }

[[mode]]
name = "shift"
sdc = ["constraints/ferdinand_nfc.shift.sdc"]
vars = { NFC_GRADE = "200" }

[decks]
extra_rules = true
