# ==============================================================================
#  ir_estimate.tcl              static drop of the grid at the planned power
# ==============================================================================

source [file join [file dirname [info script]] lib.tcl]

set stage $::env(FLOW_STAGE)
set reports $flow_dir/reports
file mkdir $reports
file delete $reports/$stage.ir.txt

load_stage $stage
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Macro power
# ------------------------------------------------------------------------------
# The macros' views carry no power, so each gets its planned share.
set macros_total 0.0
set macros_given 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
        set macros_total [expr {$macros_total + [dict get $macro_power $master]}]
        incr macros_given
    }
}
set cells_target [expr {$block_power - $macros_total}]

# ------------------------------------------------------------------------------
#  Cell power
# ------------------------------------------------------------------------------
# Every data net gets one activity, and clocks keep their own. Activity
# propagated from the inputs is not used, because through the allocator's
# arithmetic it reaches ten and more transitions a cycle and puts a false hot
# spot there.
# The macros' own pin power is left out, because their planned share replaces it.
set macro_cells {}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} { lappend macro_cells $cell }
}
if {[llength $macro_cells] != $macros_given} {
    error "[llength $macro_cells] macros in the timer, $macros_given with a planned share"
}

proc cell_power {activity} {
    set_power_activity -global -activity $activity
    set_power_activity -input -activity $activity
    set total [lindex [sta::design_power [sta::cmd_scene]] 3]
    foreach cell $::macro_cells {
        set total [expr {$total - [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
    }
    return $total
}

# Cell power is linear in that activity, so two points give the activity
# that meets the budget.
set fixed_power [cell_power 0.0]
set slope [expr {[cell_power 1.0] - $fixed_power}]
if {$slope <= 0 || $cells_target <= $fixed_power} {
    error [format "cell budget %.2f mW is not above the clock and leakage power of %.2f mW" \
        [expr {1000 * $cells_target}] [expr {1000 * $fixed_power}]]
}
set activity [expr {($cells_target - $fixed_power) / $slope}]
set cells_total [cell_power $activity]
if {abs($cells_total - $cells_target) > 0.01 * $cells_target} {
    error [format "cell power %.2f mW misses the budget of %.2f mW" \
        [expr {1000 * $cells_total}] [expr {1000 * $cells_target}]]
}

set lines [list [format "%-16s %.1f mW (macros %.1f, cells %.1f at activity %.3f)" power \
    [expr {1000 * ($macros_total + $cells_total)}] [expr {1000 * $macros_total}] \
    [expr {1000 * $cells_total}] $activity]]

# ------------------------------------------------------------------------------
#  Feed points
# ------------------------------------------------------------------------------
# Read the file as the floorplan writes it, a point a line under its net.
set points [dict create VDD {} VSS {}]
set net ""
set file [open $flow_dir/feed_points.json]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^"(VDD|VSS)": \[$} $line -> net]} continue
    if {[regexp {^\["M7", ([\d.]+), ([\d.]+)\],?$} $line -> x y] && $net ne ""} {
        dict lappend points $net [list $x $y]
        continue
    }
    if {[regexp {^(\{|\}|\],?|"pitch_um": [\d.]+,)$} $line]} continue
    error "unread line in $flow_dir/feed_points.json: $line"
}
close $file
if {![llength [dict get $points VDD]] || [llength [dict get $points VDD]] != [llength [dict get $points VSS]]} {
    error "feed points: [llength [dict get $points VDD]] for VDD, [llength [dict get $points VSS]] for VSS"
}

# ------------------------------------------------------------------------------
#  Drop by rail
# ------------------------------------------------------------------------------
# Each feed is a square of the M7 strap's width on its point.
set over {}
foreach net {VDD VSS} volts [list $supply_volts 0.0] {
    set sources [open $flow_dir/$net.vsrc w]
    foreach point [dict get $points $net] { puts $sources "[join $point {, }], $m7_width, $volts" }
    close $sources
    set voltages $reports/$stage.$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -vsrc $flow_dir/$net.vsrc -voltage_file $voltages

    set worst 0.0
    set place ""
    set pins 0
    set csv [open $voltages]
    gets $csv
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            error "unread line in $voltages: $line"
        }
        incr pins
        set drop [expr {abs([lindex $fields 5] - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set place [format "%s (%.2f, %.2f)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
        }
    }
    close $csv
    if {!$pins} { error "no pins of $net in $voltages" }

    lappend lines [format "%-16s %.1f mV (%.2f%% of %.2f V, limit %.1f%%) at %s" "worst drop $net" \
        [expr {1000 * $worst}] [expr {100 * $worst / $supply_volts}] $supply_volts \
        [expr {100 * $drop_limit}] $place]
    if {$worst > $drop_limit * $supply_volts} { lappend over $net }
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
# A drop over the limit leaves no report, so that make runs the step again.
puts [join $lines \n]
if {[llength $over]} { error "static drop over the limit on [join $over { and }]" }
set summary [open $reports/$stage.ir.txt w]
puts $summary [join $lines \n]
close $summary
