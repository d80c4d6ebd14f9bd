# ==============================================================================
#  3_global_place.tcl           first placement, for the scan order
# ==============================================================================

source [file join [file dirname [info script]] lib.tcl]

load_stage 2_scan_swap

global_placement -density $place_density

save_stage 3_global_place
