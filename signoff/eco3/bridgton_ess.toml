# ==============================================================================
#  bridgton_ess.toml            sign-off of release 1.2, ECO on release 1.1
# ==============================================================================

# The file's name ties it to the locked limits of the block, which it includes
# unchanged, and the name below keeps its reports apart from those of
# releases 1.0 and 1.1.
include = ["signoff/bridgton_ess.limits.toml", "signoff/bridgton_ess.power.toml",
           "signoff/bridgton_ess.block.toml", "signoff/eco3/faults_1x.toml"]
name    = "bridgton_ess-eco3"
design  = "designs/bridgton_ess_eco3.json"

# ------------------------------------------------------------------------------
#  Built files
# ------------------------------------------------------------------------------
# The synthesized netlist of the patched RTL is only the reference of equiv.
[files]
synth = "build/eco3/1x/synth/bridgton_ess.v"
def   = "build/eco3/1x/flow/final.def"
gds   = "build/eco3/1x/flow/final.gds"

# ------------------------------------------------------------------------------
#  Frozen layout
# ------------------------------------------------------------------------------
# Every cell of release 1.1 stays where it is but the reset gates of the two
# core-side synchronizers, which the repair leaves without a load, and the
# fillers under the new gates, which are not cells of the design. No layer is
# frozen, because the reset nets that gain or lose a pin span the core and
# are routed again over every layer.
[frozen]
start  = "build/eco1/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_48905_", "_48867_", "_48906_", "_48873_"]
reason = "the synchronizers' reset gates are removed with the reset term that they formed"

# ------------------------------------------------------------------------------
#  ECO targets
# ------------------------------------------------------------------------------
# From the stage's cell list: seven gates added, the four reset gates
# removed, nothing resized or moved. Of the rerouted nets, 20 gain or lose a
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
