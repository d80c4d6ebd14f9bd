# ==============================================================================
#  synth.tcl                    gatesyn script for the block netlist
# ==============================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
set reports $out_dir/reports
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------
# Slow corner standard cells first, since the first file sets the units, and
# the macros' views last.
read_liberty {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_WIRE_RC)

# DFFHQx4 has no scan twin, so the netlist keeps to the QN flops that the scan
# swap turns into SDFH. The x1p and xp sizes are barred as in the platform.
set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
#  Design rules
# ------------------------------------------------------------------------------
# Registers keep their names, values and polarity, so that the equivalence
# check and the scan swap find every RTL register in the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Top parameters, for the trial synthesis at other window lengths
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
}

read_rtl -top $top {*}$parameters {*}$argv
link_design $top

# Clock gates whose enable synthesis can prove constant stay as written.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------
report_results                   > $reports/results.txt
report_estimate -path_count 4    > $reports/estimate.txt
report_cell_usage -flat          > $reports/cells.txt
report_checks -path_count 20     > $reports/paths.txt
report_checks -path_count 400 -format end > $reports/ends.txt

set cells [get_cells *]
set counts [dict create all [llength $cells] SLVT 0 LVT 0 RVT 0 macro 0]
foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr counts macro
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr counts [dict get {SL SLVT L LVT R RVT} $flavour]
    }
}

set flops [dict create]
foreach clock {core_clk reg_clk} {
    set registers {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        if {![get_property $cell is_macro]} { lappend registers $cell }
    }
    dict set flops $clock [llength $registers]
}

set report [open $reports/summary.txt w]
puts $report [format "%-22s %s" top $top]
puts $report [format "%-22s %d" instances [dict get $counts all]]
puts $report [format "%-22s %d" macros [dict get $counts macro]]
set area 0.0
foreach cell $cells { set area [expr {$area + [get_property $cell area]}] }
puts $report [format "%-22s %.1f" area_um2 $area]
foreach flavour {LVT RVT SLVT} {
    set share [expr {100.0 * [dict get $counts $flavour] / [dict get $counts all]}]
    puts $report [format "%-22s %d (%.1f%%)" $flavour [dict get $counts $flavour] $share]
}
dict for {clock count} $flops {
    puts $report [format "%-22s %d" flops_$clock $count]
}
puts $report [format "%-22s %.1f" worst_slack_ps [worst_slack -max]]
puts $report [format "%-22s %.1f" total_negative_ps [total_negative_slack -max]]
close $report
