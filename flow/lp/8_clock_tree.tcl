# ==============================================================================
#  8_clock_tree.tcl             low power: trees, macro chains, repair
# ==============================================================================

source [file join [file dirname [info script]] .. lib.tcl]
foreach settings_file $::env(FLOW_SETTINGS) { source $settings_file }

read_corner_libraries
read_db $flow_dir/7_detail_place.odb
define_scenes
read_modes 0
wire_setup
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Macro clock pins by data flow
# ------------------------------------------------------------------------------
# A macro's clock pins on core_clk belong to the clock gate of most of the
# registers that take its read data. The gate is found by walking back from
# each such register's clock pin.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc read_registers {macro} {
    set registers {}
    set outputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == output"]
    foreach end [get_fanout -from $outputs -flat -endpoints_only] {
        set inst [[block] findInst [get_full_name [$end instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {[$inst findITerm CLK] eq "NULL"} continue
        lappend registers $inst
    }
    lsort -unique $registers
}

set groups [dict create]
foreach macro [[block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set by_gate [dict create]
    foreach register [read_registers $macro] {
        set gate [clock_gate_of $register]
        if {$gate ne ""} { dict lappend by_gate [$gate getName] $register }
    }
    set gate ""
    set most 0
    dict for {name registers} $by_gate {
        if {[llength $registers] > $most} {
            set gate $name
            set most [llength $registers]
        }
    }
    if {$gate eq ""} { error "no gated register takes the read data of [$macro getName]" }

    set gate_input [[[[block] findInst $gate] findITerm CLK] getNet]
    set pins {}
    foreach name $macro_clock_pins {
        set iterm [$macro findITerm $name]
        if {[$iterm getNet] eq $gate_input} { lappend pins $iterm }
    }
    dict lappend groups $gate [list $macro $pins [dict get $by_gate $gate]]
}

# Off the tree while it is built, so that the tree builder does not give the
# macros a branch of their own
dict for {gate members} $groups {
    foreach member $members {
        foreach iterm [lindex $member 1] { $iterm disconnect }
    }
}

# ------------------------------------------------------------------------------
#  Trees
# ------------------------------------------------------------------------------
# The leaves aim at a slower edge than the libraries' pace, so that each
# drives more registers and the tree has fewer of them.
clock_tree_synthesis -buf_list $clock_buffers {*}$tree_options {*}[leaf_slew_option $clock_leaf_slew]
report_cts -out_file $flow_dir/reports/8_clock_tree.cts.txt
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Macro clock chains
# ------------------------------------------------------------------------------
# Each gate's macros hang on the net that feeds the gate. Every macro clock pin
# gets a driver of its own at the pin, and a trunk of buffers from the gate to
# those drivers brings the macros' clock to the mean arrival of the registers
# that they feed. The trunk grows one buffer at a time until the buffer that
# comes closest to the target, and its buffers are then spread evenly over the
# first four fifths of the way from the gate to the drivers.
proc arrival {pin} {
    with_output_to_variable text { report_arrival -scene func_SS -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc latest {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins { arrival [get_pins $pin] }]
}

proc centre_of {boxes} {
    set x 0.0
    set y 0.0
    foreach box $boxes {
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [to_um [expr {$x / [llength $boxes]}]] [to_um [expr {$y / [llength $boxes]}]]
}

proc between {from to share} {
    lassign $from x0 y0
    lassign $to x1 y1
    list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The last buffer of a trunk goes, and its loads join the net before it.
proc remove_last {buffer} {
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

set chain_report {}
set chain_index 0
dict for {gate members} $groups {
    set gate_inst [[block] findInst $gate]
    set anchor    [[$gate_inst findITerm CLK] getNet]
    set iterms    {}
    set registers {}
    foreach member $members {
        lassign $member macro pins member_registers
        lappend iterms {*}$pins
        lappend registers {*}$member_registers
    }
    set times  [lmap register [lsort -unique $registers] { arrival [get_pins [$register getName]/CLK] }]
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set prefix macro_clock_${chain_index}_

    set clock_pins {}
    set drivers    {}
    foreach iterm $iterms {
        $iterm connect $anchor
        lappend clock_pins [pin_name $iterm]
        lappend drivers [insert_buffer -buffer_cell $macro_clock_leaf -load_pins [list [pin_name $iterm]] \
                             -location [centre_of [list [$iterm getBBox]]] -buffer_name $prefix -net_name $prefix]
    }
    set driver_pins [lmap driver $drivers { string cat [get_name $driver] /A }]
    set gate_xy     [centre_of [list [$gate_inst getBBox]]]
    set driver_xy   [centre_of [lmap driver $drivers { [[block] findInst [get_name $driver]] getBBox }]]
    set span        [expr {hypot([lindex $gate_xy 0] - [lindex $driver_xy 0], [lindex $gate_xy 1] - [lindex $driver_xy 1])}]

    # A chain with many macro pins needs a stronger trunk to reach its target.
    set trunk_cell [expr {[llength $iterms] > $macro_clock_narrow_pins ? $macro_clock_trunk_wide : $macro_clock_trunk}]
    set trunk [list [insert_buffer -buffer_cell $trunk_cell -load_pins $driver_pins -location $gate_xy \
                         -buffer_name $prefix -net_name $prefix]]
    estimate_parasitics -placement
    set now [latest $clock_pins]
    while {$now < $target} {
        set share [expr {$span > 0 ? min(1.0, [llength $trunk] * $trunk_step / $span) : 1.0}]
        set previous $now
        lappend trunk [insert_buffer -buffer_cell $trunk_cell -load_pins $driver_pins \
                           -location [between $gate_xy $driver_xy $share] -buffer_name $prefix -net_name $prefix]
        estimate_parasitics -placement
        set now [latest $clock_pins]
        if {$now - $target > $target - $previous} {
            remove_last [[block] findInst [get_name [lindex $trunk end]]]
            set trunk [lrange $trunk 0 end-1]
            break
        }
    }

    set count [llength $trunk]
    set step  0
    foreach buffer $trunk {
        set inst [[block] findInst [get_name $buffer]]
        lassign [between $gate_xy $driver_xy [expr {0.8 * $step / max(1, $count - 1)}]] x y
        $inst setLocation [to_dbu $x] [to_dbu $y]
        incr step
    }

    # Repair would otherwise size and move the chains as data buffers.
    foreach buffer [concat $trunk $drivers] {
        set inst [[block] findInst [get_name $buffer]]
        set_dont_touch [list $inst [[$inst findITerm Y] getNet]]
    }
    estimate_parasitics -placement
    set times [lmap pin $clock_pins { arrival [get_pins $pin] }]
    lappend chain_report [format "%-28s %2d pins  trunk %d  %5.1f um  target %6.1f  macros %6.1f to %6.1f ps" \
        $gate [llength $clock_pins] $count $span $target \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    incr chain_index
}
puts [join $chain_report \n]

# ------------------------------------------------------------------------------
#  Repair at SS and FF, both modes
# ------------------------------------------------------------------------------
read_modes
estimate_parasitics -placement
read_modes

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 8_clock_tree
estimate_parasitics -placement
report_corners 8_clock_tree

set record [open $flow_dir/reports/8_clock_tree.chains.txt w]
puts $record [join $chain_report \n]
close $record
