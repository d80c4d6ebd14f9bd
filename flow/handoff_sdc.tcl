# ==============================================================================
#  handoff_sdc.tcl              port clock arrival of one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc    $::env(HANDOFF_SDC)
set spef   $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
#  Views and routed netlist
# ------------------------------------------------------------------------------
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# ------------------------------------------------------------------------------
#  Constraints and parasitics
# ------------------------------------------------------------------------------
# The budgets count from the tree's arrival, so the parasitics go in first.
# They are read again after the constraints, because the timer keeps the
# reduced nets of its first arrival query and a later set_load misses them.
read_spef $spef
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ------------------------------------------------------------------------------
#  Facts
# ------------------------------------------------------------------------------
# One fact a line, fields apart by tabs, lists apart by spaces
set facts [open $::env(HANDOFF_FACTS) w]
proc fact {args} { puts $::facts [join $args \t] }
fact mode $mode
fact corner $corner

# Clock arrival at the register that at_mean_arrival picks, rising edge
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "handoff_sdc: $clock has no reference pin; is the tree built?" }
    set pin   [lindex $words $at+1]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "handoff_sdc: no arrival of $clock at [get_full_name $pin]"
    }
    fact arrival $clock [get_full_name $pin] [format %.3f $early] [format %.3f $late]
}

# Calls of the constraints' own procedures, with the ports that they return
set texts {}
foreach file [glob [file join [file dirname $sdc] *.sdc]] {
    set stream [open $file]
    append texts [read $stream] \n
    close $stream
}
set own [lsort -unique [regexp -all -inline -line {^\s*proc\s+(\S+)} $texts]]
set own [lmap {line name} $own { set name }]
foreach call [lsort -unique [regexp -all -inline {\[[A-Za-z_]+ [^\[\]$]*\]} $texts]] {
    set words [string range $call 1 end-1]
    if {[lindex $words 0] ni $own} continue
    set ports [lmap port [uplevel #0 $words] { get_full_name $port }]
    fact call [join $words] [join [lsort -dictionary $ports]]
}

# Worst slack at each port, from an input or into an output
fact worst setup [format %.3f [worst_slack -max]]
fact worst hold  [format %.3f [worst_slack -min]]

set clock_ports [lsort -unique [concat {*}[lmap clock [all_clocks] {
    lmap source [get_property $clock sources] { get_full_name $source }
}]]]
set inputs  [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; get_full_name $port }]
set outputs [lmap port [all_outputs] { get_full_name $port }]

foreach port [lsort -dictionary [concat $inputs $outputs]] {
    set from_to [expr {$port in $inputs ? "-from" : "-to"}]
    foreach {side check} {max setup min hold} {
        set slacks [lmap end [find_timing_paths $from_to [get_ports $port] -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1] { get_property $end slack }]
        if {[llength $slacks]} { fact slack $check $port [format %.3f [tcl::mathfunc::min {*}$slacks]] }
    }
}
close $facts
