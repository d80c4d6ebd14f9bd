# ==============================================================================
#  bridgton_ess.toml            sign-off configuration of the block
# ==============================================================================

include = ["signoff/bridgton_ess.limits.toml", "signoff/bridgton_ess.power.toml",
           "signoff/bridgton_ess.block.toml", "signoff/bridgton_ess.faults.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
#  Built files
# ------------------------------------------------------------------------------
[files]
synth = "build/synth/bridgton_ess.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"
