# ==============================================================================
#  9_global_route.tcl           compact: global routes, hold to a margin
# ==============================================================================

source [file join [file dirname [info script]] .. 9_global_route.tcl]
source [file join [file dirname [info script]] settings.tcl]

# ------------------------------------------------------------------------------
#  Hold margin
# ------------------------------------------------------------------------------
# Without it the routed layout held at +0.6 ps at FF in sign-off, on a scan
# input beside its neighbour in the chain. Hold is repaired on the routes to
# a margin, and the repaired nets are routed again.
set hold_worst [tcl::mathfunc::min {*}[lmap scene [scene_names] { scene_slack $scene min }]]
puts [format "global route: worst hold %.1f ps against a margin of %.1f ps" $hold_worst $route_hold_margin]

if {$hold_worst < $route_hold_margin} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $route_hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    update_parasitics 9_global_route global_routing
    read_modes

    save_stage 9_global_route
    report_corners 9_global_route
}
