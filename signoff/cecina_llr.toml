# ============================================================================
# cecina_llr.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/cecina_llr.limits.toml"
design  = "design.json"

[files]
synth = "build/cecina_llr/synth/synth.v"
def   = "build/cecina_llr/final/final.def"
gds   = "build/cecina_llr/final/final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "llr_port"

[[mode]]
name = "func"
sdc = ["constraints/cecina_llr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cecina_llr_shift.sdc"]

# Budgets that the limits leave open
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["scan_en", "phy_tx_*", "phy_rx_*", "sb_tx_*", "sb_rx_*", "fab_tx_*", "fab_rx_*", "ahb_*", "irq", "clk_fab_out", "clk_sb_out"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
