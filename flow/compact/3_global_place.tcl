# ==============================================================================
#  3_global_place.tcl           compact: first placement at its density
# ==============================================================================

source [file join [file dirname [info script]] .. lib.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_scan_swap

global_placement -density $place_density

save_stage 3_global_place
