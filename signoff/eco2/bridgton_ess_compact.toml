# ==============================================================================
#  bridgton_ess_compact.toml    sign-off of release 3.1, the metal-only ECO
# ==============================================================================

# The file's name ties it to the locked limits of the compact derivative,
# which it includes unchanged, and the name below keeps its reports apart
# from release 3.0's.
include = ["signoff/bridgton_ess_compact.limits.toml", "signoff/compact/power.toml",
           "signoff/compact/block.toml", "signoff/eco2/faults.toml"]
name    = "bridgton_ess_compact-eco2"
design  = "designs/bridgton_ess_compact_eco2.json"

# ------------------------------------------------------------------------------
#  Built files
# ------------------------------------------------------------------------------
# The synthesized netlist of the patched RTL is only the reference of equiv.
[files]
synth = "build/eco2/synth/bridgton_ess.v"
def   = "build/eco2/flow/final.def"
gds   = "build/eco2/flow/final.gds"

# ------------------------------------------------------------------------------
#  Frozen layout
# ------------------------------------------------------------------------------
# Every cell of release 3.0, fillers and taps included, stays where it is, so
# the change is in metal only, and the grid's top straps on M7 with their V6
# cuts are left as laid.
[frozen]
start  = "build/compact/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M7", "V6"]

# ------------------------------------------------------------------------------
#  ECO targets
# ------------------------------------------------------------------------------
# From the mapping, before the first ECO run: thirteen spare gates and one
# spare flip-flop in the two reg_clk groups beside the register block, so no
# cell changes. Rerouted are the thirteen new gate outputs, the eleven design
# nets that gain or lose a pin, and the tie nets of the two groups.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 26
