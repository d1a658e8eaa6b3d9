# ============================================================================
# llr_port.toml : sign-off configuration of the port partition
# ============================================================================

include = "signoff/llr_port.limits.toml"
design  = "designs/llr_port.json"

[files]
synth = "build/llr_port/synth/synth.v"
def   = "build/llr_port/final/final.def"
gds   = "build/llr_port/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llr_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_port_shift.sdc"]

# Partition port budgets: the top's budget plus the top-level part
[[timing.port]]
name = ["phy_tx_*", "phy_rx_*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["sb_tx_*", "sb_rx_*"]
modes = ["func"]
input_ns = [0.0, 1.445]
output_ns = [0.0, 1.445]

[[timing.port]]
name = ["fab_tx_*", "fab_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.915]
output_ns = [0.0, 0.915]

[[timing.port]]
name = ["bk_*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["cfg_*", "sts_*"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# The top's scan inputs can lead this partition's capture by 45 ps in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.045, 3.025]

[[timing.port]]
name = ["scan_in*", "scan_out*", "phy_tx_*", "phy_rx_*", "sb_tx_*", "sb_rx_*", "fab_tx_*", "fab_rx_*"]
modes = ["shift"]
input_ns = [0.0, 3.025]
output_ns = [0.0, 3.025]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan chains are stitched in the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en at 0"

# Resets: asynchronous assertion, release through two flops of each domain
[[crossing]]
scheme = "reset"
from   = ["rst_lnk_n"]
to     = ["u_rst_lnk_async.u_stage1", "u_rst_lnk_async.u_stage2"]
modes  = ["func"]
reason = "outside reset pin, released by the clk_lnk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_fab_n"]
to     = ["u_rst_fab_async.u_stage1", "u_rst_fab_async.u_stage2"]
modes  = ["func"]
reason = "outside reset pin, released by the clk_fab reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_sb_n"]
to     = ["u_rst_sb_async.u_stage1", "u_rst_sb_async.u_stage2"]
modes  = ["func"]
reason = "outside reset pin, released by the clk_sb reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_lnk_n", "rst_fab_n", "rst_sb_n"]
modes  = ["shift"]
reason = "resets are held inactive while chains shift, and every register is clocked by clk_scan"

# ============================================================================
# Planted faults
# ============================================================================

[[fault]]
patch   = "tests/faults/replay_ack_not_rewritten.patch"
fails   = "bench:run/test=errors"

[[fault]]
patch   = "tests/faults/nak_rewind_grant.patch"
fails   = "bench:run/test=nak"

# The constraint check times every mode and corner again for this fault
# (about 30 minutes), so it runs with the release bars only
[[fault]]
patch   = "tests/faults/port_fabric_clock_edges.patch"
fails   = "sdc:period/func"
release = true
