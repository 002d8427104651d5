include = ["signoff/nfc_channel.limits.toml", "signoff/nfc_channel.common.toml"]
design = "designs/nfc_channel.json"

[files]
synth = "build/nfc_channel/1_synth.v"
def = "build/nfc_channel/final.def"
gds = "build/nfc_channel/final.gds"

# The kit's extra DRC rules run on one core for over half an hour on a
# channel, and a release above 10,000 cells leaves them out. The whole runs
# do the same; the main rules run every time.
[decks]
extra_rules = false

