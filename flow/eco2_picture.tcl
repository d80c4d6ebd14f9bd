# ==============================================================================
#  eco2_picture.tcl             picture of the spares that release 3.1 used
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $flow_dir/final.def

# ------------------------------------------------------------------------------
#  Used spares and rerouted nets
# ------------------------------------------------------------------------------
# Both lists come from the ECO stage's record.
set record [open $flow_dir/reports/eco2.edits.txt]
set used {}
set rerouted {}
set section ""
while {[gets $record line] >= 0} {
    if {[string match "spare cells used:*" $line]} { set section used; continue }
    if {[string match "nets routed again:*" $line]} { set section nets; continue }
    if {$section eq "used"} { lappend used [lindex $line 1] }
    if {$section eq "nets"} { lappend rerouted [string trim $line] }
}
close $record
if {![llength $used] || ![llength $rerouted]} { error "no used spare or rerouted net in $flow_dir/reports/eco2.edits.txt" }

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set margin 3.0
set xs {}
set ys {}
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in $flow_dir/final.def" }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set x0 [expr {[tcl::mathfunc::min {*}$xs] / double($units) - $margin}]
set y0 [expr {max(0.0, [tcl::mathfunc::min {*}$ys] / double($units) - $margin)}]
set x1 [expr {[tcl::mathfunc::max {*}$xs] / double($units) + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}$ys] / double($units) + $margin}]

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------
# Only the rerouted nets keep their wires in this session, so that they show
# over the placed cells.
foreach net [$block getNets] {
    if {[$net getName] in $rerouted || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.02 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $flow_dir/eco2_area.png
puts [format "eco2 picture: %.2f %.2f %.2f %.2f um, %d spares, %d nets drawn" $x0 $y0 $x1 $y1 \
    [llength $used] [llength $rerouted]]
