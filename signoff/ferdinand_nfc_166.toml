# The released layout signed off again at the 166 MHz grade: clk_core
# 6.024 ns in the SDC and in the bench, whose design file make grade-designs
# writes from design.json
include = ["signoff/ferdinand_nfc.limits.toml", "signoff/ferdinand_nfc.common.toml"]
design = "build/grades/ferdinand_nfc_166.json"

[files]
synth = "build/ferdinand_nfc/1_synth.v"
def = "build/ferdinand_nfc/final.def"
gds = "build/ferdinand_nfc/final.gds"

# The channel's views are the ones of the 200 MHz runs, since both grades
# share its layout. Its level run is the channel's own at this grade.
[[macro]]
name = "nfc_channel"
lef = "build/nfc_channel/views/nfc_channel.lef"
gds = "build/nfc_channel/final.gds"
lib = { slow = "build/nfc_channel/views/nfc_channel_slow.lib", typical = "build/nfc_channel/views/nfc_channel_typ.lib", fast = "build/nfc_channel/views/nfc_channel_fast.lib" }
report = "build/signoff/nfc_channel_166/report.json"

# Timing modes at the 166 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/ferdinand_nfc.func.sdc"]
vars = { NFC_GRADE = "166" }

[[mode]]
name = "shift"
sdc = ["constraints/ferdinand_nfc.shift.sdc"]
vars = { NFC_GRADE = "166" }

# As in the whole runs at the 200 MHz grade
[decks]
extra_rules = false
