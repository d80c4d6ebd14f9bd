# ==============================================================================
#  1_floorplan.tcl              140 GBd: floorplan with the 1.x pins
# ==============================================================================

source [file join [file dirname [info script]] .. 1_floorplan.tcl]

# ------------------------------------------------------------------------------
#  Pins of the 1.x layouts
# ------------------------------------------------------------------------------
# The speed grade drops into the slot of the 1.016 GHz grade, so every signal
# pin takes the layer, shape and place that it has in the 1.x floorplan, not
# the place that the pin placer finds for this netlist.
set released_def $::env(FLOW_PIN_DEF)
set stream [open $released_def]
set text [read $stream]
close $stream

set pins_section [lindex [regexp -inline {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text] 1]
set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
set released [dict create]
foreach {all name layer x1 y1 x2 y2 status x y} [regexp -all -inline -- $pattern $pins_section] {
    dict set released $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $status]
}

set moved 0
foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    set name [$bterm getName]
    if {![dict exists $released $name]} { error "pin $name has no place in $released_def" }
    lassign [dict get $released $name] layer x1 y1 x2 y2 status
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    # The database calls DEF's FIXED status FIRM.
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr moved
}
if {$moved != [dict size $released]} {
    error "$moved signal pins placed, but $released_def has [dict size $released]"
}
puts "floorplan: $moved signal pins placed as in $released_def"

save_stage 1_floorplan
