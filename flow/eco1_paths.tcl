# ==============================================================================
#  eco1_paths.tcl               paths through the ECO's register, one corner
# ==============================================================================

set corner  $::env(ECO_CORNER)
set def     $::env(ECO_DEF)
set results $::env(ECO_RESULTS)

foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_lef $::env(ECO_TECH_LEF)
foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $def

# ------------------------------------------------------------------------------
#  Timing on extracted wires
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(ECO_RCX)
set spef [file rootname $results].spef
write_spef $spef
read_spef $spef
file delete $spef

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------
# write_dropped's data pin is the end of every path that the ECO changed. Both
# layouts also give their worst path of each kind for comparison.
set register [get_cells -filter "ref_name =~ SDF*" {u_register_block.write_dropped*}]
if {[llength $register] != 1} { error "no single write_dropped register in $def" }
set endpoint [get_pins -of_objects $register -filter "lib_pin_name == D"]

proc worst_slack {paths} {
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

set report [open $results w]
foreach side {max min} {
    set worst [worst_slack [find_timing_paths -path_delay $side -group_path_count 1]]
    set ended [worst_slack [find_timing_paths -path_delay $side -to $endpoint -group_path_count 1]]
    puts $report [format "%-4s %-2s worst %8.1f ps  write_dropped %8.1f ps" $side $corner $worst $ended]
}
close $report

foreach side {max min} {
    report_checks -path_delay $side -to $endpoint -digits 1 > [file rootname $results].$side.txt
}
