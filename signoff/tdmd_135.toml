# tdmd A0 at 135 MHz: the same layout as tdmd, with the functional clock and the bench's workload at 7.407 ns
include = ["signoff/tdmd_135.limits.toml", "signoff/tdmd_common.toml"]
name = "tdmd_135"
design = "design_135.json"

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
vars = { DMD_PERIOD = "7.407" }

[[mode]]
name = "shift"
sdc = ["constraints/tdmd_shift.sdc"]
