# ============================================================================
# llr_port.toml : sign-off configuration of the port partition
# ============================================================================

include = "signoff/llr_port.limits.toml"
design  = "designs/llr_port.json"

[files]
synth = "build/llr_port/synth/synth.v"
def   = "build/llr_port/final/final.def"
gds   = "build/llr_port/final/final.gds"
