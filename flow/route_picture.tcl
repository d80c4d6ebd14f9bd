# ==============================================================================
#  route_picture.tcl            picture of the routed layout
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(FLOW_STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $flow_dir/$stage.def

# Fillers would hide the rows, and supply straps the signal wires. The run
# records take a coarser copy under a name of their own.
set resolution [expr {[info exists ::env(FLOW_PICTURE_RESOLUTION)] ? $::env(FLOW_PICTURE_RESOLUTION) : 0.04}]
set picture    [expr {[info exists ::env(FLOW_PICTURE)] ? $::env(FLOW_PICTURE) : "$flow_dir/$stage.png"}]
save_image -resolution $resolution \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $picture
