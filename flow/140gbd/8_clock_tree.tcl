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
# one buffer on each leaf net. A step tries each buffer cell and keeps the one
# that leaves the better of the paths that the registers end and the paths
# that they start to the macros and the window registers, or none.
set skew_cells     [lmap size {6f 4f 2} { string cat BUFx $size _ASAP7_75t_$clock_vt }]
set skew_steps     2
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

proc state_slacks {} {
    estimate_parasitics -placement
    list [worst_to [get_pins $::state_data]] [worst_from [get_pins $::state_clocks] $::onward_ends]
}

# One buffer of the cell on each leaf net of the state registers' clock pins
proc skew_step {cell} {
    set by_net [dict create]
    foreach inst [state_insts] {
        set iterm [$inst findITerm CLK]
        dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    set buffers {}
    dict for {net iterms} $by_net {
        set xy [lmap value [[[lindex $iterms 0] getInst] getLocation] { to_um $value }]
        lappend buffers [insert_buffer -buffer_cell $cell \
            -load_pins [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] \
            -location $xy -buffer_name skew_ -net_name skew_]
    }
    return $buffers
}

set skew_buffers {}
lassign [state_slacks] ending onward
set skew_report [list [format "start: state ends %.1f ps, state starts %.1f ps" $ending $onward]]
for {set step 1} {$step <= $skew_steps && $onward > $ending} {incr step} {
    set best_cell ""
    set best [expr {min($ending, $onward)}]
    foreach cell $skew_cells {
        set buffers [skew_step $cell]
        lassign [state_slacks] cell_ending cell_onward
        lappend skew_report [format "step %d, %s: state ends %.1f ps, state starts %.1f ps" \
            $step $cell $cell_ending $cell_onward]
        foreach buffer $buffers { remove_last [[block] findInst [get_name $buffer]] }
        if {min($cell_ending, $cell_onward) > $best + 1} {
            set best_cell $cell
            set best [expr {min($cell_ending, $cell_onward)}]
        }
    }
    if {$best_cell eq ""} break
    lappend skew_buffers {*}[skew_step $best_cell]
    lassign [state_slacks] ending onward
    lappend skew_report [format "step %d kept %s: state ends %.1f ps, state starts %.1f ps" \
        $step $best_cell $ending $onward]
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
