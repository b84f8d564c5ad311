# tdmd: the parts of the sign-off configuration that every level shares, both designs, A0 and A1, at every grade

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
from = ["u_cdc.request", "u_cdc.snapshot_request", "u_cdc.acknowledge", "u_cdc.snapshot_acknowledge", "u_cdc.in_reset", "u_cdc.reload_pending", "u_cdc.status"]
reason = "four-phase request and acknowledge of the configuration and snapshot handshakes, the reset state and the single status bits, each through a two-flop tdmd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.transfer_*"]
reason = "the transfer register, its sticky clears included, is loaded with the request's rise and holds until the acknowledge has fallen; clk_dmd copies the configuration and takes the clears on the synchronized request's rising edge"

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

# both datapaths on one symbol stream while shared configuration is written live
[[extra_bench]]
top = "tdmd_config_tb"
files = ["tests/tdmd_config_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
