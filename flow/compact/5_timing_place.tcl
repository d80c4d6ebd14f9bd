# ==============================================================================
#  5_timing_place.tcl           compact: timing-driven placement
# ==============================================================================

source [file join [file dirname [info script]] .. lib.tcl]
source [file join [file dirname [info script]] settings.tcl]

load_stage 4_scan_stitch

# ------------------------------------------------------------------------------
#  scan_en tree
# ------------------------------------------------------------------------------
# scan_en is held by case analysis in both modes, so the timer sees no slew on
# it, and the repair inside timing-driven placement rebuilt the tree from
# single inverters. One of them, on eight loads across 60 um, read 0.37 ns at
# sign-off against the 0.32 ns limit. The tree from the scan stage is kept.
foreach inst [[block] getInsts] {
    if {[string match scan_en_buffer_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [[block] getNets] {
    if {[string match scan_en* [$net getName]]} { $net setDoNotTouch 1 }
}

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

save_stage 5_timing_place
report_stage 5_timing_place
