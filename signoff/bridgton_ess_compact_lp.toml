# ==============================================================================
#  bridgton_ess_compact_lp.toml sign-off of release 4.0, the low-power layout
# ==============================================================================

# The revision keeps the views, modes, scan and crossings of the compact
# derivative. Its locked limits set the power run's mode, corner, workload
# and window, so its own power include holds only the feed points.
include = ["signoff/bridgton_ess_compact_lp.limits.toml", "signoff/lp/power.toml",
           "signoff/compact/block.toml", "signoff/lp/faults.toml", "signoff/lp/faults_layout.toml"]
design  = "designs/bridgton_ess_compact_lp.json"

# ------------------------------------------------------------------------------
#  Built files
# ------------------------------------------------------------------------------
[files]
synth = "build/lp/synth/bridgton_ess.v"
def   = "build/lp/flow/final.def"
gds   = "build/lp/flow/final.gds"
