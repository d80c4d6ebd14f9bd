# ==============================================================================
#  timing_ports.tcl             boundary timing of the block, flat or model
# ==============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set view   $::env(HANDOFF_VIEW)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc    $::env(HANDOFF_SDC)
set table  $::env(HANDOFF_PORTS)

proc fail {text} {
    puts "FAIL timing_ports: $text"
    exit 1
}

set needed [concat [list $sdc $::env(HANDOFF_NETLIST) $tech_lef] $::env(HANDOFF_LIBS)]
lappend needed [expr {$view eq "flat" ? $::env(HANDOFF_SPEF) : $::env(HANDOFF_LEF)}]
foreach name $needed {
    if {![file isfile $name]} { fail "no $name" }
}

# ------------------------------------------------------------------------------
#  Ports of the block
# ------------------------------------------------------------------------------
# Declarations of the top module of the routed netlist
set ports {}
set stream [open $::env(HANDOFF_NETLIST)]
set inside 0
while {[gets $stream line] >= 0} {
    if {[regexp "^module $design\\M" $line]} { set inside 1 }
    if {!$inside} continue
    if {[regexp {^\s*endmodule} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
        lappend ports [list $direction [string trim $range] $name]
    }
}
close $stream
if {![llength $ports]} { fail "no ports of $design in $::env(HANDOFF_NETLIST)" }

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_lef $tech_lef

if {$view eq "flat"} {
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $design
    read_spef $::env(HANDOFF_SPEF)
} elseif {$view eq "model"} {
    # The model cell stands alone in a netlist with the block's ports, as at
    # the top.
    read_lef $::env(HANDOFF_LEF)
    set context [file rootname $table].v
    set stream [open $context w]
    puts $stream "module ${design}_context ([join [lmap port $ports { lindex $port 2 }] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $stream "  $direction [string trim "$range $name"];"
    }
    set connections [lmap port $ports { format ".%s(%s)" [lindex $port 2] [lindex $port 2] }]
    puts $stream "  $design u_block ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $context
    link_design ${design}_context
} else {
    fail "unknown view $view"
}

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
set ::sdc_corner $corner
read_sdc $sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
#  Slack as read
# ------------------------------------------------------------------------------
set rows {}
proc emit {args} { lappend ::rows [join $args \t] }

set clock_ports [lsort -unique [concat {*}[lmap clock [all_clocks] {
    lmap source [get_property $clock sources] { get_full_name $source }
}]]]
set inputs      [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]]
set outputs     [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]
set data_inputs [lmap port $inputs { if {$port in $clock_ports} continue; set port }]

emit worst setup [format %.3f [worst_slack -max]]
emit worst hold  [format %.3f [worst_slack -min]]

proc paths {side args} {
    find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args
}

foreach port [concat $data_inputs $outputs] {
    set from_to [expr {$port in $data_inputs ? "-from" : "-to"}]
    foreach {side check} {max setup min hold} {
        set slacks [lmap end [paths $side $from_to [get_ports $port]] { get_property $end slack }]
        if {[llength $slacks]} { emit slack $check $port [format %.3f [tcl::mathfunc::min {*}$slacks]] }
    }
}

# ------------------------------------------------------------------------------
#  Port timing
# ------------------------------------------------------------------------------
# Each port gets one row for each check and capture clock, from the worst path.
# Inputs get the setup and hold constraint against the capture edge, clock
# uncertainty included, outputs the clock-to-output delay. A path from an input
# to an output is taken on its own first, and is then set false so that it
# hides no register path.
proc start_arrival {end} { get_property [lindex [get_property $end points] 0] arrival }
proc end_arrival {end} { get_property [lindex [get_property $end points] end] arrival }

proc clock_name {end} {
    set clock [$end target_clk]
    expr {$clock eq "NULL" ? "-" : [get_name $clock]}
}

# One row for each kind and capture clock, from the end of least slack
proc port_rows {port ends value_of} {
    set found {}
    foreach end $ends {
        lassign [{*}$value_of $end] kind value
        set key [list $kind [clock_name $end]]
        if {![dict exists $found $key] || [get_property $end slack] < [lindex [dict get $found $key] 1]} {
            dict set found $key [list $value [get_property $end slack]]
        }
    }
    dict for {key entry} $found { emit port $port {*}$key [format %.3f [lindex $entry 0]] }
}

proc through_value {side end} { list through_$side [end_arrival $end] }

# Setup and recovery count back from the next capture edge, hold and removal
# from the launch edge. Liberty gives a pin one setup and one hold check for
# each clock, so recovery and removal go with them and the worst stands. A
# bound without a clock gives the delay to the check.
proc input_value {end} {
    set capture [$end target_clk]
    if {[$end is_path_delay] || $capture eq "NULL"} {
        return [list [$end min_max]_delay [expr {[end_arrival $end] - [start_arrival $end]}]]
    }
    if {[$end min_max] eq "max"} {
        set edge [sta::time_sta_ui [$capture period]]
        return [list setup [expr {$edge - [start_arrival $end] - [get_property $end slack]}]]
    }
    list hold [expr {[start_arrival $end] - [get_property $end slack]}]
}

proc output_value {side end} { list clock_to_output_$side [end_arrival $end] }

foreach port $outputs {
    foreach side {max min} {
        port_rows $port [paths $side -from [get_ports $data_inputs] -to [get_ports $port]] [list through_value $side]
    }
}
set_false_path -from [get_ports $data_inputs] -to [all_outputs]

foreach port $clock_ports { emit port $port clock - - }

foreach port $data_inputs {
    if {[sta::pin_sim_logic_value [sta::get_port_pin_error port [get_ports $port]]] in {0 1}} {
        emit port $port constant - -
        continue
    }
    foreach {side kind} {max setup min hold} {
        set ends [paths $side -from [get_ports $port]]
        if {[llength $ends]} {
            port_rows $port $ends input_value
        } else {
            emit port $port $kind - -
        }
    }
}

foreach port $outputs {
    foreach side {max min} {
        set ends [paths $side -to [get_ports $port]]
        if {[llength $ends]} {
            port_rows $port $ends [list output_value $side]
        } else {
            emit port $port clock_to_output_$side - -
        }
    }
}

set stream [open $table w]
puts $stream [join [list view $view mode $mode corner $corner] \t]
puts $stream [join $rows \n]
close $stream
