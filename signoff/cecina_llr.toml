# ============================================================================
# cecina_llr.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/cecina_llr.limits.toml"
design  = "design.json"

[files]
synth = "build/cecina_llr/synth/synth.v"
def   = "build/cecina_llr/final/final.def"
gds   = "build/cecina_llr/final/final.gds"
