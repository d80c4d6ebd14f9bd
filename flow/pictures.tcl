# ==============================================================================
#  pictures.tcl                 placement, grid and congestion pictures
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(FLOW_STAGE)

# The run records take coarser copies into a folder of their own.
set resolution [expr {[info exists ::env(FLOW_PICTURE_RESOLUTION)] ? $::env(FLOW_PICTURE_RESOLUTION) : 0.05}]
set pictures   [expr {[info exists ::env(FLOW_PICTURE_DIR)] ? $::env(FLOW_PICTURE_DIR) : $flow_dir}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $flow_dir/$stage.def

set no_shapes {}
foreach layer $layers_used { lappend no_shapes -display_option [list Layers/$layer false] }
set no_signals {}
foreach kind {Signal Clock} { lappend no_signals -display_option [list Nets/$kind false] }

# Display options stay set from one picture to the next, so the grid, which
# needs every layer, comes first.
save_image -resolution $resolution {*}$no_signals $pictures/$stage.grid.png

# cells, macros and blockages
save_image -resolution $resolution {*}$no_shapes $pictures/$stage.png

# Routing demand against supply, estimated from the placement (RUDY)
save_image -resolution $resolution -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $pictures/$stage.congestion.png
