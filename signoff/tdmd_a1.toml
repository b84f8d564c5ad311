# tdmd A1: the metal-only respin, judged from the patched copy of the tree that make builds in build/a1/src
include = "signoff/tdmd.limits.toml"
name = "tdmd_a1"
design = "design.json"

# The copy sits two folders below the build folder, beside the respin's own synthesis and layout.
[vars]
synthesis = "../synth"
layout = "../final"
base = "../../final"

[files]
synth = "$synthesis/tdmd_synth.v"
def = "$layout/tdmd.def"
gds = "$layout/tdmd.gds"

# A1 uses A0's spares only: no cell is added, moved or resized, and nothing below Metal1 changes.
[frozen]
start = "$base/tdmd.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "A1 is a metal-only respin of the signed-off A0"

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

# resets and crossings
[[crossing]]
scheme = "reset"
from = ["rst_dmd_n", "presetn"]
modes = ["func"]
reason = "each reset passes through its own three-stage synchronizer, which takes assertion and release on the domain's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.snapshot_request", "u_cdc.acknowledge", "u_cdc.snapshot_acknowledge", "u_cdc.in_reset", "u_cdc.reload_pending", "u_cdc.status", "u_cdc.transfer_clear"]
reason = "four-phase request and acknowledge of the configuration and snapshot handshakes, the reset state and the single status bits, each through a two-flop tdmd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.transfer_*"]
reason = "the transfer register is loaded with the request's rise and holds until the acknowledge has fallen; clk_dmd copies it on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_address"]
reason = "the CARRIER address holds while the snapshot request is high; clk_dmd takes it on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.holding_value", "u_cdc.holding_lock"]
to = ["prdata"]
reason = "the held CARRIER value reaches prdata only once the synchronized snapshot acknowledge has risen, and holds until the request falls"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words; the interface ignores the two byte-address bits"
