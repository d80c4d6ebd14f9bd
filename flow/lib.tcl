# ==============================================================================
#  lib.tcl                      common steps of the layout flow
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ------------------------------------------------------------------------------
#  Views, stages and timing set-up
# ------------------------------------------------------------------------------
proc read_libraries {} {
    foreach lib $::slow_libs { read_liberty $lib }
}

proc read_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    read_libraries
}

proc timing_setup {} {
    read_sdc $::sdc_file
    source $::wire_rc
    set_dont_use $::dont_use
}

proc routing_setup {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc load_stage {name} {
    read_libraries
    read_db $::flow_dir/$name.odb
    timing_setup
    routing_setup
}

# Cells that a stage adds join the supply nets by the floorplan's rules.
proc save_stage {name} {
    global_connect
    write_db  $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    write_verilog $::flow_dir/$name.v
}

# ------------------------------------------------------------------------------
#  Modes and corners
# ------------------------------------------------------------------------------
# From the clock tree on, a session times the func and shift modes at SS and
# FF, so that every repair sees both corners and the shift paths.
proc read_corner_libraries {} {
    foreach lib [concat $::slow_libs $::fast_libs] { read_liberty $lib }
}

proc define_scenes {} {
    foreach mode [dict keys $::mode_sdc] { set_mode $mode }
    foreach mode [dict keys $::mode_sdc] {
        define_scene ${mode}_SS -mode $mode -liberty $::slow_libs
        define_scene ${mode}_FF -mode $mode -liberty $::fast_libs
    }
}

# Port budgets count from the tree's mean arrival, which the constraints read
# from the timer, so they are read again once the wires are estimated.
proc read_modes {{tree_built 1}} {
    set ::clock_tree_built $tree_built
    dict for {mode sdc} $::mode_sdc {
        read_sdc -mode $mode $sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex [dict keys $::mode_sdc] 0]
}

proc wire_setup {} {
    source $::wire_rc
    set_wire_rc -clock -layer $::clock_rc_layer
    set_dont_use $::dont_use
    routing_setup
}

# Parasitics of a stage from placement, global routes or extraction; the
# extracted ones go to the timer through the stage's SPEF.
proc update_parasitics {name parasitics} {
    if {$parasitics eq "extracted"} {
        extract_parasitics -ext_model_file $::rcx_rules
        write_spef $::flow_dir/$name.spef
        read_spef $::flow_dir/$name.spef
    } else {
        estimate_parasitics -$parasitics
    }
}

proc load_corners {name parasitics} {
    read_corner_libraries
    read_db $::flow_dir/$name.odb
    define_scenes
    read_modes
    wire_setup
    update_parasitics $name $parasitics
    read_modes
}

# ------------------------------------------------------------------------------
#  Geometry
# ------------------------------------------------------------------------------
proc block {} { ord::get_db_block }

proc to_dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc to_um {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc snap {value step} {
    expr {round(floor($value / $step + 1e-9) * $step * 1000) / 1000.0}
}

proc overlaps {box1 box2} {
    lassign $box1 ax1 ay1 ax2 ay2
    lassign $box2 bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc box_um {box} {
    list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]
}

# The keep-out as stored by the floorplan: a hard placement blockage
proc keepout_box {} {
    foreach blockage [[block] getBlockages] {
        if {![$blockage isSoft]} { return [box_um [$blockage getBBox]] }
    }
    error "no keep-out blockage in the database"
}

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------
proc report_stage {name} {
    set reports $::flow_dir/reports
    file mkdir $reports
    estimate_parasitics -placement
    foreach clock {core_clk reg_clk} {
        report_checks -path_delay max -path_group $clock -group_path_count 10 \
            -fields {slew cap input_pins fanout} -digits 1 > $reports/$name.$clock.paths.txt
    }
    report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
        > $reports/$name.ends.txt
    set summary [open $reports/$name.summary.txt w]
    puts $summary [format "%-16s %.1f" wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $summary [format "%-16s %.1f" tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    foreach clock {core_clk reg_clk} {
        puts $summary [format "%-16s %.1f" wns_${clock}_ps [clock_worst_slack $clock]]
    }
    puts $summary [format "%-16s %s" utilization [utilization_text]]
    close $summary
}

proc clock_worst_slack {clock} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock]] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc utilization_text {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
    }
    set core [box_um [[block] getCoreArea]]
    set keepout [keepout_box]
    set free [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])
                    - ([lindex $core 2] - [lindex $keepout 0]) * ([lindex $core 3] - [lindex $keepout 1])}]
    format "%.3f (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
        [expr {($cells + $macros) / $free}] $cells $macros $free
}

# ------------------------------------------------------------------------------
#  Corner reports
# ------------------------------------------------------------------------------
proc scene_names {} {
    set names {}
    foreach mode [dict keys $::mode_sdc] { lappend names ${mode}_SS ${mode}_FF }
    return $names
}

proc scene_slack {scene side} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc scene_tns {scene side} {
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return $total
}

# Clock latency midway between early and late, by register clock pin. Clock
# gates are left out, and macros are kept apart from the flip-flops.
proc clock_arrivals {clock scene} {
    set head "([get_name [get_clocks $clock]] ^) r "
    set found [dict create flops {} macros {}]
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        set outputs [get_pins -of_objects $inst -filter "direction == output"]
        if {[llength $outputs] == 1 && [sta::is_clock [lindex $outputs 0]]} continue
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
        set kind [expr {[get_property $inst is_macro] ? "macros" : "flops"}]
        dict lappend found $kind [get_full_name $pin] [expr {($early + $late) / 2}]
    }
    return $found
}

proc spread {values} {
    if {![llength $values]} { return {0 0 0 0} }
    set sum [tcl::mathop::+ {*}$values]
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
         [tcl::mathfunc::max {*}$values] [llength $values]
}

# Insertion delay and skew at SS and FF, func mode
proc clock_summary {} {
    set lines {}
    foreach clock {core_clk reg_clk} {
        foreach corner {SS FF} {
            set arrivals [clock_arrivals $clock func_$corner]
            lassign [spread [dict values [dict get $arrivals flops]]] low mean high count
            lassign [spread [dict values [dict get $arrivals macros]]] macro_low macro_mean macro_high macro_count
            lappend lines [format "%-8s %-2s flops %4d  insertion %5.1f %5.1f %5.1f  skew %5.1f  macros %2d  %5.1f %5.1f" \
                $clock $corner $count $low $mean $high [expr {$high - $low}] \
                $macro_count $macro_low $macro_high]
        }
    }
    return $lines
}

proc cell_count {} {
    set count 0
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isFiller]} { incr count }
    }
    return $count
}

# Every supply pin must be on the net of its kind.
proc report_supply_pins {name} {
    set loose {}
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend loose [$inst getName]/[[$iterm getMTerm] getName] }
        }
    }
    set record [open $::flow_dir/reports/$name.supply.txt w]
    puts $record "supply pins off their net: [llength $loose]"
    foreach pin [lrange $loose 0 99] { puts $record "  $pin" }
    close $record
    if {[llength $loose]} { error "[llength $loose] supply pins are off their net, first [lindex $loose 0]" }
}

proc report_corners {name} {
    set reports $::flow_dir/reports
    file mkdir $reports
    foreach scene [scene_names] {
        report_checks -path_delay max -scenes $scene -group_path_count 5 \
            -fields {slew cap input_pins fanout} -digits 1 > $reports/$name.$scene.setup.txt
        report_checks -path_delay min -scenes $scene -group_path_count 5 \
            -fields {slew cap input_pins fanout} -digits 1 > $reports/$name.$scene.hold.txt
    }

    set lines [list [format "%-10s %9s %10s %9s %10s" scene setup_ps setup_tns hold_ps hold_tns]]
    foreach scene [scene_names] {
        lappend lines [format "%-10s %9.1f %10.1f %9.1f %10.1f" $scene \
            [scene_slack $scene max] [scene_tns $scene max] [scene_slack $scene min] [scene_tns $scene min]]
    }
    lappend lines "" {*}[clock_summary] ""
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    lappend lines [format "%-16s %s" limits [expr {[string trim $limits] eq "" ? "met" : "broken"}]]
    lappend lines [format "%-16s %d" cells [cell_count]]
    lappend lines [format "%-16s %s" utilization [utilization_text]]
    if {[string trim $limits] ne ""} { lappend lines $limits }

    set summary [open $reports/$name.summary.txt w]
    puts $summary [join $lines \n]
    close $summary
    puts [join $lines \n]
}
