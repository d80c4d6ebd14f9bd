# ==============================================================================
#  8_clock_tree.tcl             140 GBd: clock trees, then useful skew
# ==============================================================================

source [file join [file dirname [info script]] .. 8_clock_tree.tcl]

# ------------------------------------------------------------------------------
#  Useful skew on the allocator state
# ------------------------------------------------------------------------------
# The residual and slack registers end the one-cycle paths from the threshold
# macros' read data, and their own outputs start paths that have a flip-flop's
# clock to output instead of a macro's. Each step delays their clock pins by
# one buffer on each leaf net, as long as the paths that they end are worse
# than the paths that they start to the macros and the window registers.
set skew_cell      BUFx2_ASAP7_75t_$clock_vt
set skew_steps     3
set skew_scene     func_SS
set state_patterns {u_allocator.residual* u_allocator.slack*}

proc state_insts {} {
    set insts {}
    foreach pattern $::state_patterns {
        foreach cell [get_cells $pattern] {
            set inst [[block] findInst [get_full_name $cell]]
            if {[$inst findITerm CLK] ne "NULL"} { lappend insts $inst }
        }
    }
    return $insts
}

proc worst_to {pins} {
    set paths [find_timing_paths -path_delay max -scenes $::skew_scene -to $pins -group_path_count 1]
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

proc worst_from {pins ends} {
    set paths [find_timing_paths -path_delay max -scenes $::skew_scene -from $pins -to $ends -group_path_count 1]
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

set state_clocks [lmap inst [state_insts] { string cat [$inst getName] /CLK }]
set state_data   [lmap inst [state_insts] { string cat [$inst getName] /D }]
set onward_ends  {}
foreach macro [get_cells {gen_threshold*.u_table.u_sram}] {
    lappend onward_ends {*}[get_pins [get_full_name $macro]/raddr*]
}
foreach cell [get_cells {u_allocator.window_*}] {
    lappend onward_ends {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
}

set skew_buffers {}
set skew_report  {}
estimate_parasitics -placement
for {set step 1} {$step <= $skew_steps} {incr step} {
    set ending [worst_to [get_pins $state_data]]
    set onward [worst_from [get_pins $state_clocks] $onward_ends]
    lappend skew_report [format "step %d: state ends %.1f ps, state starts %.1f ps" [expr {$step - 1}] $ending $onward]
    if {$onward - $ending < 20} break

    set by_net [dict create]
    foreach inst [state_insts] {
        set iterm [$inst findITerm CLK]
        dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    dict for {net iterms} $by_net {
        set xy [lmap value [[[lindex $iterms 0] getInst] getLocation] { to_um $value }]
        lappend skew_buffers [insert_buffer -buffer_cell $skew_cell \
            -load_pins [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] \
            -location $xy -buffer_name skew_ -net_name skew_]
    }
    estimate_parasitics -placement
}
puts [join $skew_report \n]

foreach buffer $skew_buffers {
    set inst [[block] findInst [get_name $buffer]]
    set_dont_touch [list $inst [[$inst findITerm Y] getNet]]
}

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 8_clock_tree
estimate_parasitics -placement
report_corners 8_clock_tree

set record [open $flow_dir/reports/8_clock_tree.skew.txt w]
puts $record [join $skew_report \n]
puts $record "skew buffers: [llength $skew_buffers]"
close $record
