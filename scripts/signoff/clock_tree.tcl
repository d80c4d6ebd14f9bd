# ==============================================================================
#  clock_tree.tcl               clock insertion delay and skew, one corner
# ==============================================================================

set corner  $::env(SIGNOFF_CORNER)
set mode    $::env(SIGNOFF_MODE)
set def     $::env(SIGNOFF_DEF)
set results $::env(SIGNOFF_RESULTS)

# Skew may take 5% of the period, about half of the 105 ps that the allocator
# loop keeps with SLVT (Bridgton-ESS specification, section 10). Insertion
# delay may reach half the period, where the 5% derates early and late on
# unshared clock paths cost 10% of it, again 5% of the period. Both bounds
# follow the functional period in either mode, since the tree is the same.
set skew_share      0.05
set insertion_share 0.50

package require json
set file [open $::env(SIGNOFF_DESIGN_JSON)]
set periods [dict create]
foreach clock [dict get [json::json2dict [read $file]] clocks] {
    dict set periods [dict get $clock port] [expr {1000.0 * [dict get $clock period_ns]}]
}
close $file

proc fail {text} {
    puts "FAIL clock tree: $text"
    exit 1
}

foreach file [concat [list $def $::env(SIGNOFF_SDC) $::env(SIGNOFF_TECH_LEF)] $::env(SIGNOFF_LEFS) $::env(SIGNOFF_LIBS)] {
    if {![file isfile $file]} { fail "no $file" }
}

# ------------------------------------------------------------------------------
#  Views and layout
# ------------------------------------------------------------------------------
foreach lib $::env(SIGNOFF_LIBS) { read_liberty $lib }
read_lef $::env(SIGNOFF_TECH_LEF)
foreach lef $::env(SIGNOFF_LEFS) { read_lef $lef }
read_def $def

# ------------------------------------------------------------------------------
#  Clock networks
# ------------------------------------------------------------------------------
# Each clock is walked from its port through buffers, inverters and clock
# gates. Every other input reached is a sink.
proc is_repeater {cell} { regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name] }
proc is_gate {cell} { regexp {^ICG} [get_property $cell ref_name] }

proc walk {port} {
    set sinks {}
    set repeaters 0
    set widest 0
    set net_queue [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]]
    set seen [dict create]
    while {[llength $net_queue]} {
        set net [lindex $net_queue 0]
        set net_queue [lrange $net_queue 1 end]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set widest [expr {max($widest, [llength $loads])}]
        foreach pin $loads {
            set cell [$pin instance]
            if {[is_repeater $cell] || ([is_gate $cell] && [get_property $pin lib_pin_name] eq "CLK")} {
                if {[is_repeater $cell]} { incr repeaters }
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set next [get_nets -quiet -of_objects $output]
                    if {[llength $next]} { lappend net_queue $next }
                }
            } elseif {![is_gate $cell]} {
                lappend sinks $pin
            }
        }
    }
    list $sinks $repeaters $widest
}

set networks [dict create]
foreach clock [dict keys $periods] {
    lassign [walk $clock] sinks repeaters widest
    if {!$repeaters} {
        fail "no clock tree on $clock, no buffer between the port and its sinks (widest net $widest pins), $def"
    }
    dict set networks $clock [list $sinks $repeaters $widest]
}

# ------------------------------------------------------------------------------
#  Constraints and parasitics
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SIGNOFF_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE input is held at 1, as
# it is in shift mode, so scan_en is left free there. The gates are open
# either way, and test_mode keeps its value.
if {$mode eq "shift"} { unset_case_analysis [get_ports scan_en] }

# A routed DEF is extracted, a placed one estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(SIGNOFF_RCX)
    set spef [file rootname $results].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics extracted
} else {
    source $::env(SIGNOFF_WIRE_RC)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
#  Insertion delay and skew
# ------------------------------------------------------------------------------
# The latency of a sink is midway between its early and late arrival, which
# takes the derates out.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} { return "" }
    expr {($early + $late) / 2.0}
}

proc spread {values} {
    if {![llength $values]} { return {- - - 0} }
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
         [tcl::mathfunc::max {*}$values] [llength $values]
}

set report [open $results w]
puts $report "$def, $mode mode, $corner, parasitics $parasitics"
puts $report [format "%-9s %-7s %6s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps]

set failed {}
set figures {}
dict for {clock network} $networks {
    lassign $network sinks repeaters widest
    set times [dict create flops {} macros {} other {}]
    set unclocked {}
    set latest ""
    set earliest ""
    foreach pin $sinks {
        set value [latency $pin]
        if {$value eq ""} { lappend unclocked [get_full_name $pin]; continue }
        set cell [$pin instance]
        set kind [expr {[get_property $cell is_macro] ? "macros" : ([get_property $pin is_register_clock] ? "flops" : "other")}]
        dict lappend times $kind $value
        if {$latest eq "" || $value > [lindex $latest 1]} { set latest [list [get_full_name $pin] $value] }
        if {$earliest eq "" || $value < [lindex $earliest 1]} { set earliest [list [get_full_name $pin] $value] }
    }
    foreach kind {flops macros other} {
        lassign [spread [dict get $times $kind]] low mean high count
        if {!$count} continue
        puts $report [format "%-9s %-7s %6d %9.1f %9.1f %9.1f" $clock $kind $count $low $mean $high]
    }
    if {[llength $unclocked]} {
        lappend failed "$clock: [llength $unclocked] sinks without a clock arrival ([lindex $unclocked 0])"
        continue
    }

    set all [concat {*}[dict values $times]]
    lassign [spread $all] low mean high count
    set skew [expr {$high - $low}]
    set period [dict get $periods $clock]
    set skew_bound [expr {$skew_share * $period}]
    set insertion_bound [expr {$insertion_share * $period}]
    puts $report [format "%-9s %-7s %6d %9.1f %9.1f %9.1f  skew %.1f (bound %.1f), insertion bound %.1f, %d buffers, widest net %d" \
        $clock all $count $low $mean $high $skew $skew_bound $insertion_bound $repeaters $widest]
    puts $report [format "%-9s earliest %s %.1f, latest %s %.1f" $clock {*}$earliest {*}$latest]
    lappend figures [format "%s skew %.1f ps insertion %.1f-%.1f ps" $clock $skew $low $high]
    if {$skew > $skew_bound} { lappend failed [format "%s skew %.1f ps over %.1f" $clock $skew $skew_bound] }
    if {$high > $insertion_bound} { lappend failed [format "%s insertion %.1f ps over %.1f" $clock $high $insertion_bound] }
}
close $report

set where "[file tail $def] $mode $corner"
if {[llength $failed]} {
    foreach line $failed { puts "FAIL clock tree: $where: $line" }
    exit 1
}
puts "PASS clock tree: $where: [join $figures {; }]"
