# ==============================================================================
#  route_picture.tcl            picture of the routed layout
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(FLOW_STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $flow_dir/$stage.def

# Fillers would hide the rows, and supply straps the signal wires.
save_image -resolution 0.04 \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $flow_dir/$stage.png
