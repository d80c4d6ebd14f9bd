# ==============================================================================
#  10_detail_route.tcl          detailed routes on M1 to M7
# ==============================================================================

source [file join [file dirname [info script]] lib.tcl]

load_corners 9_global_route placement

# ------------------------------------------------------------------------------
#  Routes
# ------------------------------------------------------------------------------
# The guides come from a fresh global route of the saved placement, which is
# the one that the stage before judged.
global_route -congestion_report_file $flow_dir/reports/10_detail_route.congestion.rpt

set violations $flow_dir/reports/10_detail_route.drc.rpt
detailed_route -top_routing_layer $kit_max_routing_layer -output_drc $violations \
    {*}$route_options -verbose 1

# The database is written before extraction, which drops the router's patches.
save_stage 10_detail_route

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------
update_parasitics 10_detail_route extracted
read_modes
report_corners 10_detail_route
