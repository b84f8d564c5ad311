# tdmd derivative A0 at 117.5 MHz: four 1024x32 SRAMs on the derivative's own outline
include = ["signoff/tdmd_1k.limits.toml", "signoff/tdmd_common.toml"]
name = "tdmd_1k"
design = "design_1k.json"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[vars]
synthesis = "build/1k/synth"
layout = "build/1k/final"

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
