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
