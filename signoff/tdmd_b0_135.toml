# tdmd stepping B0 at 135 MHz, on the same layout as tdmd_b0: a full-layer build of the standard block whose RTL holds A1's and A2's changes behind enables
include = ["signoff/tdmd_135.limits.toml", "signoff/tdmd_common.toml"]
name = "tdmd_b0_135"
design = "design_b0_135.json"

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

# CONTROL's read-back of the enables that clk_dmd holds
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.erase_en", "u_cdc.overlay_en"]
reason = "the clk_dmd copies of CONTROL's erasure and overlay enables are read back on pclk through a two-flop tdmd_sync"

# B0's enables: the A1 and A2 runs with CONTROL set, each enable alone, switching, each reset alone with enables set,
# the lock-loss enable written inside rst_dmd_n and raced against lock falls
[[extra_bench]]
top = "tdmd_b0_tb"
files = ["tests/tdmd_b0_tb.sv"]
plusargs = [
    "+test=workload",
    "+test=reset_dmd +seed=5",
    "+test=erasure +valid_pct=90 +seed=19",
    "+test=lock_loss +poll_status=1 +valid_pct=90 +seed=19",
    "+test=overlay_gate +gate_check=1 +valid_pct=85 +ready_pct=85 +seed=23",
    "+test=erasure_only +valid_pct=90 +seed=29",
    "+test=lock_loss_only +poll_status=1 +valid_pct=90 +seed=31",
    "+test=overlay_only +gate_check=1 +valid_pct=85 +ready_pct=85 +seed=37",
    "+test=switching +valid_pct=90 +ready_pct=90 +seed=41",
    "+test=presetn_enables +seed=43",
    "+test=dmd_reset_enables +valid_pct=95 +seed=47",
    "+test=reset_lost_en +poll_status=1 +valid_pct=90 +seed=53",
    "+test=lost_en_race +poll_status=1 +valid_pct=90 +seed=59",
]
