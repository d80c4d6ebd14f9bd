# ==============================================================================
#  ir_estimate.tcl              static drop of the grid at the planned power
# ==============================================================================

source [file join [file dirname [info script]] lib.tcl]

set stage $::env(FLOW_STAGE)
load_stage $stage
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------
# The macros' views carry no power, so each gets its planned share. The cells
# take the rest: a trial activity is scaled once so that they draw it.
set macros_total 0.0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
        set macros_total [expr {$macros_total + [dict get $macro_power $master]}]
    }
}
set cells_target [expr {$block_power - $macros_total}]

proc cell_power {} {
    lindex [sta::design_power [sta::cmd_scene]] 3
}

set activity 0.1
set_power_activity -input -activity $activity
set activity [expr {$activity * $cells_target / [cell_power]}]
set_power_activity -input -activity $activity

# ------------------------------------------------------------------------------
#  Drop by rail
# ------------------------------------------------------------------------------
set reports $flow_dir/reports
file mkdir $reports
set summary [open $reports/$stage.ir.txt w]
puts $summary [format "%-16s %.1f mW (macros %.1f, cells %.1f at input activity %.3f)" power \
    [expr {1000 * ($macros_total + [cell_power])}] [expr {1000 * $macros_total}] \
    [expr {1000 * [cell_power]}] $activity]

# The feed points file holds one point a line under its net's key.
set points [dict create]
set file [open $flow_dir/feed_points.json]
while {[gets $file line] >= 0} {
    if {[regexp {"(VDD|VSS)":} $line -> net]} continue
    if {[regexp {\["M7", ([\d.]+), ([\d.]+)\]} $line -> x y]} { dict lappend points $net [list $x $y] }
}
close $file

foreach net {VDD VSS} volts [list $supply_volts 0.0] {
    set sources [open $flow_dir/$net.vsrc w]
    foreach point [dict get $points $net] { puts $sources "[join $point {, }], 1, $volts" }
    close $sources
    analyze_power_grid -net $net -vsrc $flow_dir/$net.vsrc -voltage_file $reports/$stage.$net.voltage.csv
    set worst 0.0
    set csv [open $reports/$stage.$net.voltage.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set worst [expr {max($worst, abs([lindex [split $line ,] end] - $volts))}]
    }
    close $csv
    puts $summary [format "%-16s %.1f mV (%.2f%% of %.2f V, limit %.1f%%)" "worst drop $net" \
        [expr {1000 * $worst}] [expr {100 * $worst / $supply_volts}] $supply_volts [expr {100 * $drop_limit}]]
}
close $summary
