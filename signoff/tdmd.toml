# tdmd A0: the implementation's part of the sign-off configuration
include = "signoff/tdmd.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tdmd_synth.v"
def = "build/final/tdmd.def"
gds = "build/final/tdmd.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tdmd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdmd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
