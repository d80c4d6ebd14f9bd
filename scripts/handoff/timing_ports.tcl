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

proc report_text {args} {
    sta::redirect_string_begin
    set status [catch { {*}$args } message]
    set text [sta::redirect_string_end]
    if {$status} { fail "[lindex $args 0]: $message" }
    return $text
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
# The model writer reads the ports without their driving cells, writes its clock
# tree delays without derates and gives its pulse widths no reconvergence
# credit. The constraints' driving cells, derates and exceptions are therefore
# held back and applied step by step below, so that each figure is read as the
# writer counts it. The exceptions would also hide every pulse width check
# from the timer, as they run both ways between the two clocks.
set held_commands {set_driving_cell set_timing_derate set_false_path set_max_delay set_min_delay set_multicycle_path}
set held {}
foreach command $held_commands {
    rename ::$command ::timer_$command
    proc ::$command {args} "lappend ::held \[linsert \$args 0 $command\]"
}
set ::sdc_corner $corner
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach command $held_commands {
    rename ::$command {}
    rename ::timer_$command ::$command
}

proc held_of {names} {
    lmap entry $::held { if {[lindex $entry 0] ni $names} continue; set entry }
}

set rows {}
proc emit {args} { lappend ::rows [join $args \t] }

set clock_port {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [lmap source [get_property $clock sources] { get_full_name $source }]
    if {[llength $sources] != 1} { fail "clock $name has the sources {$sources}, not one port" }
    dict set clock_port $name [lindex $sources 0]
}
set clock_ports [lsort -unique [dict values $clock_port]]
set inputs      [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]]
set outputs     [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]
set data_inputs [lmap port $inputs { if {$port in $clock_ports} continue; set port }]

# ------------------------------------------------------------------------------
#  Input pins
# ------------------------------------------------------------------------------
# A port's capacitance is that of its net, which is what the model writer
# counts: the cell pins and, flat, the wire of the parasitics. Its transition
# limit is the tightest limit of a pin on the net less the slew that the wire
# adds on the way to that pin, which is the pin's slack less the port's own
# slew, with the port still undriven. In the model view the net holds only the
# model's pin.
proc port_net {port} {
    set net [get_nets -quiet $port]
    if {[llength $net] != 1 || [get_full_name [get_ports -quiet -of_objects $net]] ne $port} {
        fail "$port has no net of its own name"
    }
    return $net
}

proc port_limit {port net} {
    set text [report_text report_check_types -max_slew -verbose -digits 3 -max_count 100000 -net $net]
    set port_slew [dict create ^ [get_property [get_ports $port] slew_max_rise] \
                               v [get_property [get_ports $port] slew_max_fall]]
    set limit {}
    set pin {}
    foreach line [split $text \n] {
        if {[regexp {^Pin (\S+) ([\^v])$} $line -> name edge]} {
            if {$pin ne ""} { fail "$port: no slack for $pin in the slew report" }
            set pin $name
        } elseif {[regexp {^Slack\s+(-?[\d.]+)} $line -> slack]} {
            if {$pin eq ""} { fail "$port: a slack without its pin in the slew report" }
            set figure [expr {$slack + [dict get $port_slew $edge]}]
            if {$limit eq "" || $figure < $limit} { set limit $figure }
            set pin {}
        } elseif {[regexp {^Pin } $line]} {
            fail "$port: unread line '$line' in the slew report"
        }
    }
    if {$pin ne ""} { fail "$port: no slack for $pin in the slew report" }
    return $limit
}

set scene [sta::cmd_scene]
foreach port $inputs {
    set net [port_net $port]
    foreach side {max min} {
        set farads [$net capacitance $scene $side]
        emit pin $port capacitance $side [format %.4f [sta::capacitance_sta_ui $farads]]
    }
    set limit [port_limit $port $net]
    emit pin $port max_transition - [expr {$limit eq "" ? "-" : [format %.3f $limit]}]
}

# ------------------------------------------------------------------------------
#  Clock pins
# ------------------------------------------------------------------------------
foreach command [held_of set_driving_cell] { {*}$command }

# Insertion delay from the port to the sinks' clock pins by edge, in the model
# view the model's own tree delay
dict for {name port} $clock_port {
    set edge ""
    foreach line [split [report_text report_clock_latency -clocks $name -include_internal_latency -digits 3] \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set edge [expr {$from eq $to ? $from : "$from-$to"}]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> early late]} {
            if {$edge eq ""} { fail "$name: a latency without its edges" }
            emit clock $port latency_min $edge [format %.3f $early]
            emit clock $port latency_max $edge [format %.3f $late]
            set edge ""
        }
    }
}

foreach command [held_of set_timing_derate] { {*}$command }

# The pulse that a sink needs at the port is the port's own pulse less the
# sink's slack, and the port needs the widest of them.
sta::set_crpr_enabled 0
set widths {}
set pin {}
foreach line [split [report_text report_check_types -min_pulse_width -verbose -digits 3 -max_count 1000000] \n] {
    if {[regexp {^Pin: (\S+)$} $line -> pin]} {
        set edges {}
        set sense {}
    } elseif {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> time name]} {
        lappend edges $time
    } elseif {[regexp {required pulse width \((high|low)\)$} $line -> sense]} {
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \(} $line -> slack]} {
        if {$pin eq "" || [llength $edges] != 2 || $sense eq "" || ![dict exists $clock_port $name]} {
            fail "unread pulse width check at '$pin'"
        }
        set needed [expr {[lindex $edges 1] - [lindex $edges 0] - $slack}]
        set key [list [dict get $clock_port $name] $sense]
        if {![dict exists $widths $key] || $needed > [dict get $widths $key]} { dict set widths $key $needed }
        set pin {}
    }
}
sta::set_crpr_enabled 1
foreach key [lsort [dict keys $widths]] {
    lassign $key port sense
    emit clock $port pulse_width $sense [format %.3f [dict get $widths $key]]
}

foreach command [held_of {set_false_path set_max_delay set_min_delay set_multicycle_path}] { {*}$command }

# The model holds the least period of each clock as a check on its pin. Flat,
# the timer finds it from the clock's register paths.
if {$view eq "flat"} {
    dict for {name port} $clock_port {
        set text [report_text report_clock_min_period -clocks $name]
        if {![regexp "(?n)^$name period_min = (\\S+) " $text -> period]} { fail "$name: no least period in '$text'" }
        emit clock $port period - [format %.3f $period]
    }
} else {
    set pin {}
    foreach line [split [report_text report_check_types -min_period -verbose -digits 3 -max_count 1000] \n] {
        regexp {^Pin: (\S+)$} $line -> pin
        if {[regexp {^\s*-([\d.]+)\s+min period$} $line -> period]} {
            set port [lindex [split $pin /] end]
            if {$port ni $clock_ports} { fail "a period check at $pin, which is no clock pin" }
            emit clock $port period - [format %.3f $period]
        }
    }
}

# Every arc of the model, so that the check can tell that each one is compared
if {$view eq "model"} {
    set cell [get_lib_cells -quiet */$design]
    if {[llength $cell] != 1} { fail "no single model cell $design" }
    foreach arcs [[lindex $cell 0] timing_arc_sets] {
        set from [$arcs from]
        emit model_arc [expr {$from eq "NULL" ? "-" : [get_name $from]}] [get_name [$arcs to]] [$arcs role]
    }
}

# ------------------------------------------------------------------------------
#  Slack as read
# ------------------------------------------------------------------------------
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
# hides no register path. The arc rows give the same figures for a rising and
# a falling port apart, as the model holds them, each from the worst path of
# that edge.
proc start_arrival {end} { get_property [lindex [get_property $end points] 0] arrival }
proc end_arrival {end} { get_property [lindex [get_property $end points] end] arrival }

proc clock_name {end} {
    set clock [$end target_clk]
    expr {$clock eq "NULL" ? "-" : [get_name $clock]}
}

# One row for each kind and capture clock, from the end of least slack. An
# arc row names the clock by its pin, as the model does.
proc port_rows {port ends value_of {edge ""}} {
    set found {}
    foreach end $ends {
        lassign [{*}$value_of $end] kind value
        set key [list $kind [clock_name $end]]
        if {![dict exists $found $key] || [get_property $end slack] < [lindex [dict get $found $key] 1]} {
            dict set found $key [list $value [get_property $end slack]]
        }
    }
    dict for {key entry} $found {
        lassign $key kind clock
        if {$edge eq ""} {
            emit port $port $kind $clock [format %.3f [lindex $entry 0]]
        } else {
            if {[dict exists $::clock_port $clock]} { set clock [dict get $::clock_port $clock] }
            emit arc $port $kind $clock $edge [format %.3f [lindex $entry 0]]
        }
    }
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
        foreach edge {rise fall} {
            set ends [paths $side -${edge}_from [get_ports $port]]
            if {[llength $ends]} {
                port_rows $port $ends input_value $edge
            } else {
                emit arc $port $kind - $edge -
            }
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
        foreach edge {rise fall} {
            set ends [paths $side -${edge}_to [get_ports $port]]
            if {[llength $ends]} {
                port_rows $port $ends [list output_value $side] $edge
            } else {
                emit arc $port clock_to_output_$side - $edge -
            }
        }
    }
}

set stream [open $table w]
puts $stream [join [list view $view mode $mode corner $corner] \t]
puts $stream [join $rows \n]
close $stream
