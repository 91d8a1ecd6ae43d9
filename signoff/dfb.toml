include = ["signoff/dfb.limits.toml", "signoff/power_$variant.toml"]
name = "dfb-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/synth/synth.v"
def = "build/flow/$variant/final.def"
gds = "build/flow/$variant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the RTL leaves scan_in unread and ties scan_out low; the chains are stitched after placement and compared with scan and test mode off"

# feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps
[[rebuilt]]
committed = "signoff/power_$variant.toml"
built = "build/flow/$variant/power.toml"

[decks]
extra_rules = false
