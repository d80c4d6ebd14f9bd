# ==============================================================================
#  pictures.tcl                 placement, grid and congestion pictures
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(FLOW_STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $flow_dir/$stage.def

set no_shapes {}
foreach layer $layers_used { lappend no_shapes -display_option [list Layers/$layer false] }
set no_signals {}
foreach kind {Signal Clock} { lappend no_signals -display_option [list Nets/$kind false] }

# Display options stay set from one picture to the next, so the grid, which
# needs every layer, comes first.
save_image -resolution 0.05 {*}$no_signals $flow_dir/$stage.grid.png

# cells, macros and blockages
save_image -resolution 0.05 {*}$no_shapes $flow_dir/$stage.png

# Routing demand against supply, estimated from the placement (RUDY)
save_image -resolution 0.05 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $flow_dir/$stage.congestion.png
