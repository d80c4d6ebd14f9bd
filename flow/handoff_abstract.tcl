# ==============================================================================
#  handoff_abstract.tcl         abstract LEF of the routed block
# ==============================================================================

read_db $::env(HANDOFF_DB)

# Every layer in use is blocked over the whole outline, which keeps the
# abstract small. The pins sit on the outline's edge, so a top reaches them
# from outside the block.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
