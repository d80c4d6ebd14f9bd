# ==============================================================================
#  6_repair.tcl                 140 GBd: repair, then setup repair on placement
# ==============================================================================

source [file join [file dirname [info script]] .. 6_repair.tcl]

# ------------------------------------------------------------------------------
#  Setup repair on placement estimates
# ------------------------------------------------------------------------------
# The 1.016 GHz layout lost 20 to 26 ps between placement and sign-off. At
# 0.914 ns the placed paths are repaired to that margin and a little more,
# before the clock tree, so that the tree starts from paths that have it.
set placed_setup_margin 30

estimate_parasitics -placement
repair_timing -setup -setup_margin $placed_setup_margin

save_stage 6_repair
report_stage 6_repair
