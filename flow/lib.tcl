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
