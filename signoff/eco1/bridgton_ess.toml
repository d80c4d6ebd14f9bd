# ==============================================================================
#  bridgton_ess.toml            sign-off of release 1.1, the ECO layout
# ==============================================================================

# The file's name ties it to the locked limits of the block, which it includes
# unchanged, and the name below keeps its reports apart from release 1.0's.
include = ["signoff/bridgton_ess.limits.toml", "signoff/bridgton_ess.power.toml",
           "signoff/bridgton_ess.block.toml", "signoff/eco1/faults.toml"]
name    = "bridgton_ess-eco1"
design  = "designs/bridgton_ess_eco1.json"

# ------------------------------------------------------------------------------
#  Built files
# ------------------------------------------------------------------------------
# The synthesized netlist of the patched RTL is only the reference of equiv.
[files]
synth = "build/eco1/synth/bridgton_ess.v"
def   = "build/eco1/flow/final.def"
gds   = "build/eco1/flow/final.gds"

# ------------------------------------------------------------------------------
#  Frozen layout
# ------------------------------------------------------------------------------
# Everything of release 1.0 is kept, and M7 with the grid's top straps is
# left as laid. The fillers under the new gates are not cells of the design,
# so their removal is no exception.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M7"]

# ------------------------------------------------------------------------------
#  ECO targets
# ------------------------------------------------------------------------------
# From the change's two gates, before the first ECO run: 24 sites of two-site
# fillers under them, one more filler cut at each end of each gate, a one-site
# filler back at each such end, and the eight nets that the gates join.
[[goal]]
figure = "cells_added"
max    = 6

[[goal]]
figure = "cells_removed"
max    = 16

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 8
