# ==============================================================================
#  12_eco.tcl                   low power: threshold recovery, last repairs
# ==============================================================================

source [file join [file dirname [info script]] .. lib.tcl]
foreach settings_file $::env(FLOW_SETTINGS) { source $settings_file }

load_corners 11_fill extracted

# ------------------------------------------------------------------------------
#  Findings
# ------------------------------------------------------------------------------
set setup_worst [tcl::mathfunc::min {*}[lmap scene [scene_names] { scene_slack $scene max }]]
set hold_worst  [tcl::mathfunc::min {*}[lmap scene [scene_names] { scene_slack $scene min }]]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limits_fail [expr {[string trim $limits] ne ""}]

set setup_fail [expr {$setup_worst < $eco_setup_margin}]
set hold_fail  [expr {$hold_worst < $eco_hold_margin}]
set findings [format "worst setup %.1f ps, worst hold %.1f ps, limits %s" \
    $setup_worst $hold_worst [expr {$limits_fail ? "broken" : "met"}]]
puts "eco: $findings"

# ------------------------------------------------------------------------------
#  Repair round
# ------------------------------------------------------------------------------
# Standing cells are locked, so that only new and resized cells move. Every net
# that gains or loses a pin, or whose cells moved, loses its wires and is routed
# again on top of the rest.
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
}

proc net_sizes {} {
    set sizes [dict create]
    foreach net [[block] getNets] { dict set sizes [$net getName] [llength [$net getITerms]] }
    return $sizes
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[block] getInsts] { dict set places [$inst getName] [$inst getLocation] }
    return $places
}

# ------------------------------------------------------------------------------
#  Threshold-voltage recovery
# ------------------------------------------------------------------------------
# An LVT or SLVT logic cell whose pins keep more setup slack than the start
# threshold moves to its RVT twin, which has the same footprint and pins, so
# that no wire changes. Flip-flops and clock gates keep their flavour, since
# their clock pins are loads that the trees were balanced for. Paths that the
# swaps take under the floor then get back the cells on them and on the nets
# that they load, until none is left under it.
proc rvt_twin {master} {
    if {![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} twin]} { return "" }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

proc output_slack {cell} {
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} { set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}] }
    }
    return $worst
}

proc instance_name {pin} {
    string map {\\ {}} [get_name [$pin instance]]
}

proc take_back {name} {
    if {![dict exists $::swapped $name]} { return 0 }
    [[block] findInst $name] swapMaster [[ord::get_db] findMaster [dict get $::swapped $name]]
    dict unset ::swapped $name
    return 1
}

proc take_back_failing {floor} {
    set count 0
    foreach scene [scene_names] {
        foreach path [find_timing_paths -path_delay max -scenes $scene -slack_max $floor \
                          -group_path_count 5000 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                incr count [take_back [instance_name $pin]]
                if {[get_property $pin direction] ne "output"} continue
                foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                    incr count [take_back [instance_name $load]]
                }
            }
        }
    }
    return $count
}

proc layout_meets {floor} {
    set setup [tcl::mathfunc::min {*}[lmap scene [scene_names] { scene_slack $scene max }]]
    set hold  [tcl::mathfunc::min {*}[lmap scene [scene_names] { scene_slack $scene min }]]
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    expr {$setup >= $floor && $hold >= $::eco_hold_margin && [string trim $limits] eq ""}
}

set swapped [dict create]
set candidates 0
foreach cell [get_cells *] {
    set inst [[block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isFiller]} continue
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
    if {[string match clkbuf_* [$inst getName]] || [string match macro_clock_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set twin [rvt_twin $master]
    set slack [output_slack $cell]
    if {$twin eq "" || $slack eq ""} continue
    incr candidates
    if {$slack <= $vt_recovery_start} continue
    $inst swapMaster [[ord::get_db] findMaster $twin]
    dict set swapped [$inst getName] $master
}
set tried [dict size $swapped]
for {set round 0} {$round < $vt_recovery_rounds} {incr round} {
    if {[take_back_failing $recovery_floor] == 0} break
}
if {![layout_meets $recovery_floor]} {
    foreach name [dict keys $swapped] { take_back $name }
}
puts [format "eco: %d of %d LVT and SLVT logic cells moved to RVT (%d tried, %d rounds)" \
    [dict size $swapped] $candidates $tried $round]

set edits {}
if {$setup_fail || $hold_fail || $limits_fail} {
    remove_fillers
    global_route -start_incremental

    set before [cell_masters]
    set places [cell_places]
    set sizes  [net_sizes]
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    if {$limits_fail} { repair_design }
    if {$setup_fail}  { repair_timing -setup -setup_margin $eco_setup_margin }
    if {$hold_fail}   { repair_timing -hold -hold_margin $eco_hold_margin }

    # New and resized cells are unlocked, so that legalizing can move them.
    set after [cell_masters]
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
            if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
        }
    }
    detailed_placement
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose

    set touched {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]
                           || [dict get $places $name] ne [$inst getLocation]}]
        if {!$changed} continue
        lappend edits $name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [[block] getNets] {
        set name [$net getName]
        if {[$net isSpecial]} continue
        if {![dict exists $sizes $name] || [dict get $sizes $name] != [llength [$net getITerms]]} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [llength $edits] cells new, resized or moved, [dict size $touched] nets routed again"

    global_route -end_incremental
    detailed_route -top_routing_layer $kit_max_routing_layer \
        -output_drc $flow_dir/reports/12_eco.drc.rpt {*}$route_options -verbose 1
    filler_placement $filler_cells
    check_placement -verbose
}

save_stage 12_eco
report_supply_pins 12_eco

set record [open $flow_dir/reports/12_eco.edits.txt w]
puts $record "findings: $findings"
puts $record "edits: [llength $edits]"
foreach name $edits { puts $record "  $name" }
close $record

update_parasitics 12_eco extracted
read_modes
report_corners 12_eco
