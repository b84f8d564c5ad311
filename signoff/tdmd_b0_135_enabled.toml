# tdmd stepping B0 on tdmd_b0's layout with every enable set: the power of the workload with CONTROL = 0x7, which
# B0's own bench runs, held to the same limit as tdmd_b0_135; run with --only power
include = ["signoff/tdmd_135.limits.toml", "signoff/tdmd_common.toml"]
name = "tdmd_b0_135_enabled"
design = "design_b0_135_enabled.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[vars]
synthesis = "build/b0/synth"
layout = "build/b0/final"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.erase_en", "u_cdc.overlay_en"]
reason = "the clk_dmd copies of CONTROL's erasure and overlay enables are read back on pclk through a two-flop tdmd_sync"
