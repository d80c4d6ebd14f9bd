# ==============================================================================
#  path_classes.tcl             worst setup path of each core_clk path class
# ==============================================================================

set corner  $::env(CLASS_CORNER)
set mode    $::env(CLASS_MODE)
set results $::env(CLASS_RESULTS)

foreach lib $::env(CLASS_LIBS) { read_liberty $lib }
read_lef $::env(CLASS_TECH_LEF)
foreach lef $::env(CLASS_LEFS) { read_lef $lef }
read_def $::env(CLASS_DEF)

# ------------------------------------------------------------------------------
#  Timing
# ------------------------------------------------------------------------------
# A routed layout is timed on the wires that this session extracts, a placed
# one on placement estimates with ideal clocks.
set routed [expr {$::env(CLASS_PARASITICS) eq "extracted"}]
set ::clock_tree_built $routed
read_sdc $::env(CLASS_SDC)

if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(CLASS_RCX)
    set spef [file rootname $results].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    source $::env(CLASS_WIRE_RC)
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
#  Path classes
# ------------------------------------------------------------------------------
proc data_pins {pattern} {
    set pins {}
    foreach cell [get_cells -quiet $pattern] {
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && lib_pin_name =~ D*"]
    }
    return $pins
}

proc macro_pins {pattern pins} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        foreach pin $pins { lappend found {*}[get_pins -quiet [get_full_name $cell]/$pin] }
    }
    return $found
}

proc clock_pins {pattern} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        lappend found {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    }
    return $found
}

set stage_macros     {gen_stage*.u_table.u_sram}
set threshold_macros {gen_threshold*.u_table.u_sram}

# Each class is a name, its start points and its end points.
set classes [list \
    stage_compare [concat [clock_pins {gen_stage*.u_stage.counts*}] [clock_pins {gen_stage*.u_stage.read_*}] \
                          [clock_pins {gen_stage*.u_stage.gen_onward.read_*}]] \
                  [concat [data_pins {gen_stage*.u_stage.out_*}]] \
    stage_read    [macro_pins $stage_macros rclk] [data_pins {gen_stage*.u_stage.counts*}] \
    stage_address [concat [clock_pins {gen_stage*.u_stage.out_*}] [clock_pins {u_allocator.window_*}]] \
                  [macro_pins $stage_macros {raddr*}] \
    residual      [macro_pins $threshold_macros rclk] \
                  [concat [data_pins {u_allocator.residual*}] [data_pins {u_allocator.window_*}]] \
    carry_loop    [macro_pins $threshold_macros rclk] \
                  [concat [macro_pins $threshold_macros {raddr*}] [data_pins {u_allocator.slack*}]] \
    state_onward  [concat [clock_pins {u_allocator.residual*}] [clock_pins {u_allocator.slack*}]] \
                  [concat [macro_pins $threshold_macros {raddr*}] [data_pins {u_allocator.window_*}]] \
    stall         [clock_pins {u_stall_control.*}] \
                  [concat [get_pins -quiet -hierarchical */ENA] [macro_pins $stage_macros rce] \
                          [macro_pins $threshold_macros rce]]]

# A class whose end points are "any" takes every path from its start points.
proc worst_path {from to} {
    if {![llength $from] || ![llength $to]} { return {} }
    set ends [expr {$to eq "any" ? {} : [list -to $to]}]
    set paths [find_timing_paths -path_delay max -from $from {*}$ends -group_path_count 1]
    lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0 1
}

set report [open $results w]
puts $report [format "%-14s %-3s %9s  %s" class "" slack_ps "start -> end"]

# Scan enable holds every register on its scan input in shift mode, so only
# the crossings are timed there.
if {$mode eq "shift"} { set classes {} }

foreach {name from to} $classes {
    set path [worst_path $from $to]
    if {$path eq ""} { error "path class $name matched no path" }
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts $report [format "%-14s %-3s %9.1f  %s -> %s" $name $corner [get_property $path slack] $start $end]
    set ends [expr {$to eq "any" ? {} : [list -to $to]}]
    report_checks -path_delay max -from $from {*}$ends -fields {slew cap fanout} -digits 1 \
        > [file rootname $results].$name.txt
}

# Crossings under their bound, and the block's worst path
foreach {name from to} {crossing_to_reg core_clk reg_clk crossing_to_core reg_clk core_clk} {
    set path [lindex [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                          -group_path_count 1] 0]
    puts $report [format "%-14s %-3s %9.1f  %s -> %s" $name $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set path [lindex [lsort -real -index 0 [lmap path [find_timing_paths -path_delay max -group_path_count 1] {
    list [get_property $path slack] $path }]] 0 1]
puts $report [format "%-14s %-3s %9.1f  %s -> %s" worst $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
close $report
