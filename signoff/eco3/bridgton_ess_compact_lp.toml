# ==============================================================================
#  bridgton_ess_compact_lp.toml sign-off of release 4.1, ECO on release 4.0
# ==============================================================================

# The file's name ties it to the locked limits of the low-power layout, which it
# includes unchanged, and the name below keeps its reports apart from
# release 4.0's.
include = ["signoff/bridgton_ess_compact_lp.limits.toml", "signoff/lp/power.toml",
           "signoff/compact/block.toml", "signoff/eco3/faults_lp.toml"]
name    = "bridgton_ess_compact_lp-eco3"
design  = "designs/bridgton_ess_compact_lp_eco3.json"

# ------------------------------------------------------------------------------
#  Built files
# ------------------------------------------------------------------------------
# The synthesized netlist of the patched RTL is only the reference of equiv.
[files]
synth = "build/eco3/lp/synth/bridgton_ess.v"
def   = "build/eco3/lp/flow/final.def"
gds   = "build/eco3/lp/flow/final.gds"

# ------------------------------------------------------------------------------
#  Frozen layout
# ------------------------------------------------------------------------------
# Every cell of the release stays where it is but the reset gates of the two
# core-side synchronizers, which the repair leaves without a load, with any
# buffer that fed only them, and the fillers under the new gates, which are
# not cells of the design. No layer is frozen, because the reset nets that
# gain or lose a pin span the core and are routed again over every layer.
[frozen]
start  = "build/lp/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_47966_", "_47923_", "_47967_", "_47929_"]
reason = "the synchronizers' reset gates are removed with the reset term that they formed"

# ------------------------------------------------------------------------------
#  ECO targets
# ------------------------------------------------------------------------------
# From the stage's cell list: seven gates added, the four reset gates
# removed, nothing resized or moved. Of the rerouted nets, 21 gain or lose a
# pin, and the rest is room for the neighbours that the router moves.
[[goal]]
figure = "cells_added"
max    = 7

[[goal]]
figure = "cells_removed"
max    = 4

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 30
