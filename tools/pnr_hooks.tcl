# ==============================================================================
#  pnr_hooks.tcl                laypnr options of the layout stages
# ==============================================================================

# The tree builder spends skew on timing unless -max_skew bounds it.
set tree_options  [list -max_skew $clock_skew]

# The router stops a route that has not closed in this time.
set route_options [list -droute_time_limit $route_time_limit]

# The timing models take the inputs of a gate one at a time, as the open
# timer does at the top; laypnr's default times them as switching together.
set model_setup [list set_joint_inputs 0]
