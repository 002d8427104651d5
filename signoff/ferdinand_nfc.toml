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
# Its level run is the channel's own at this grade, whose power each copy
# counts with. Without this line the newest channel run under build/signoff
# served, the 166 MHz one when the top's runs alone were made again (runs/27).
report = "build/signoff/nfc_channel/report.json"

# Timing modes at the 200 MHz grade. NFC_GRADE is set even though it is the
# SDC's default, so that a grade left in the caller's environment can't
# change the run.
[[mode]]
name = "func"
sdc = ["constraints/ferdinand_nfc.func.sdc"]
vars = { NFC_GRADE = "200" }

[[mode]]
name = "shift"
sdc = ["constraints/ferdinand_nfc.shift.sdc"]
vars = { NFC_GRADE = "200" }

# 200 MHz grade: one byte a clk_half cycle on each of the four channels
[[goal]]
figure = "bench_throughput_mb_s"
min = 400

# The kit's extra DRC rules run on one core for over half an hour on a
# channel, and a release above 10,000 cells leaves them out. The whole runs
# do the same; the main rules run every time.
[decks]
extra_rules = false
