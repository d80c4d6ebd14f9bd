# ==============================================================================
#  bridgton_ess_140gbd.toml     sign-off of the 140 GBd speed grade
# ==============================================================================

include = ["signoff/bridgton_ess_140gbd.limits.toml", "signoff/140gbd/power.toml",
           "signoff/140gbd/block.toml", "signoff/140gbd/faults.toml"]
design  = "designs/bridgton_ess_140gbd.json"

# ------------------------------------------------------------------------------
#  Built files
# ------------------------------------------------------------------------------
[files]
synth = "build/140gbd/synth/bridgton_ess.v"
def   = "build/140gbd/flow/final.def"
gds   = "build/140gbd/flow/final.gds"
