# ==============================================================================
#  bridgton_ess_compact.toml    sign-off of the compact derivative
# ==============================================================================

include = ["signoff/bridgton_ess_compact.limits.toml", "signoff/compact/power.toml",
           "signoff/compact/block.toml", "signoff/compact/faults.toml",
           "signoff/compact/faults_floorplan.toml", "signoff/compact/faults_spares.toml"]
design  = "designs/bridgton_ess_compact.json"

# ------------------------------------------------------------------------------
#  Built files
# ------------------------------------------------------------------------------
[files]
synth = "build/compact/synth/bridgton_ess.v"
def   = "build/compact/flow/final.def"
gds   = "build/compact/flow/final.gds"
