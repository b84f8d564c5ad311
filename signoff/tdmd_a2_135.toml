# tdmd A2 at 135 MHz: the same respin as tdmd_a2, with the functional clock and the bench's workload at 7.407 ns
include = ["signoff/tdmd_135.limits.toml", "signoff/tdmd_common.toml"]
name = "tdmd_a2_135"
design = "design_135.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The copy sits two folders below the build folder, beside the respin's own synthesis and layout.
[vars]
synthesis = "../synth"
layout = "../final"
base = "../../final"

[files]
synth = "$synthesis/tdmd_synth.v"
def = "$layout/tdmd.def"
gds = "$layout/tdmd.gds"

# A2 uses spares that A0 placed and A1 left free: no cell is added, moved or resized, and nothing below Metal1 changes.
[frozen]
start = "$base/tdmd.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "A2 is a metal-only respin of the signed-off A0, made on A1's routed database"

[[mode]]
name = "func"
sdc = ["constraints/tdmd_func.sdc"]
vars = { DMD_PERIOD = "7.407" }

[[mode]]
name = "shift"
sdc = ["constraints/tdmd_shift.sdc"]
