# ==============================================================================
#  9_global_route.tcl           global routes and repair on them
# ==============================================================================

source [file join [file dirname [info script]] lib.tcl]

load_corners 8_clock_tree placement

# ------------------------------------------------------------------------------
#  Routes
# ------------------------------------------------------------------------------
global_route -verbose -congestion_report_file $flow_dir/reports/9_global_route.congestion.rpt
update_parasitics 9_global_route global_routing
read_modes

# ------------------------------------------------------------------------------
#  Repair on the routes
# ------------------------------------------------------------------------------
# A scene that misses setup or hold on the routes is repaired, and the nets
# that the repair touched are routed again.
set setup_worst [tcl::mathfunc::min {*}[lmap scene [scene_names] { scene_slack $scene max }]]
set hold_worst  [tcl::mathfunc::min {*}[lmap scene [scene_names] { scene_slack $scene min }]]
puts [format "global route: worst setup %.1f ps, worst hold %.1f ps" $setup_worst $hold_worst]

if {$setup_worst < 0 || $hold_worst < 0} {
    global_route -start_incremental
    if {$setup_worst < 0} { repair_timing -setup -setup_margin $setup_margin }
    if {$hold_worst < 0}  { repair_timing -hold -hold_margin $hold_margin }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    update_parasitics 9_global_route global_routing
    read_modes
}

# ASAP7 has no antenna rules, so this must find nothing.
check_antennas -report_file $flow_dir/reports/9_global_route.antenna.txt

save_stage 9_global_route
report_corners 9_global_route
