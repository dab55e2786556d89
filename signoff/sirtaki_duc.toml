include = "signoff/sirtaki_duc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/sirtaki_duc.v"
def = "build/flow/final/sirtaki_duc.def"
gds = "build/flow/final/sirtaki_duc.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
