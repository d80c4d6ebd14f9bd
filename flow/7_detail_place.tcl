# ==============================================================================
#  7_detail_place.tcl           legal placement and its reports
# ==============================================================================

source [file join [file dirname [info script]] lib.tcl]

load_stage 6_repair

detailed_placement
optimize_mirroring
check_placement -verbose
report_supply_pins 7_detail_place

save_stage 7_detail_place
report_stage 7_detail_place

# ------------------------------------------------------------------------------
#  Congestion
# ------------------------------------------------------------------------------
# A global route gives the overflow by layer. It is not saved: clock tree
# synthesis comes next and routes again.
global_route -verbose -allow_congestion -congestion_report_file $flow_dir/reports/7_detail_place.congestion.rpt
