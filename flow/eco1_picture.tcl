# ==============================================================================
#  eco1_picture.tcl             picture of the area that the ECO changed
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $flow_dir/final.def

# ------------------------------------------------------------------------------
#  Area around the new gates
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set margin 4.0
set boxes {}
foreach inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] == 0} { error "no ECO cell in $flow_dir/final.def" }

set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] / double($units) - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] / double($units) - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] / double($units) + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] / double($units) + $margin}]

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------
# Only the nets that the ECO routed again keep their wires in this session, so
# that they show over the placed cells.
set touched 0
foreach net [$block getNets] {
    set joined 0
    foreach iterm [$net getITerms] {
        if {[string match eco1_* [[$iterm getInst] getName]]} { set joined 1 }
    }
    if {$joined && ![$net isSpecial]} {
        incr touched
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.008 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $flow_dir/eco1_area.png
puts [format "eco picture: %.2f %.2f %.2f %.2f um, %d nets drawn" $x0 $y0 $x1 $y1 $touched]
