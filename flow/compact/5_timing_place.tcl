# ==============================================================================
#  5_timing_place.tcl           compact: timing-driven placement
# ==============================================================================

source [file join [file dirname [info script]] .. lib.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage 4_scan_stitch

global_placement -timing_driven -routability_driven -density $place_density

save_stage 5_timing_place
report_stage 5_timing_place
