include = "signoff/nfc_channel.limits.toml"
design = "designs/nfc_channel.json"

[files]
synth = "build/nfc_channel/1_synth.v"
def = "build/nfc_channel/final.def"
gds = "build/nfc_channel/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/nfc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nfc_channel.shift.sdc"]
