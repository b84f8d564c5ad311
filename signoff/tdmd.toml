# tdmd A0 at 117.5 MHz: the implementation's part of the sign-off configuration
include = ["signoff/tdmd.limits.toml", "signoff/tdmd_common.toml"]
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[vars]
synthesis = "build/synth"
layout = "build/final"

[files]
synth = "$synthesis/tdmd_synth.v"
def = "$layout/tdmd.def"
gds = "$layout/tdmd.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdmd_func.sdc"]
vars = { DMD_PERIOD = "8.51" }

[[mode]]
name = "shift"
sdc = ["constraints/tdmd_shift.sdc"]
