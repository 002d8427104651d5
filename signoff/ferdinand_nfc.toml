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

# The kit's extra DRC rules run on one core for over half an hour on a
# channel, and a release above 10,000 cells leaves them out. The whole runs
# do the same; the main rules run every time.
[decks]
extra_rules = false

