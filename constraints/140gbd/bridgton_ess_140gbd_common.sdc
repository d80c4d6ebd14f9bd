# ==============================================================================
#  bridgton_ess_140gbd_common.sdc  drive, load, derates, crossings
# ==============================================================================

# ------------------------------------------------------------------------------
#  Drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
#  On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
#  core_clk and reg_clk crossings
# ------------------------------------------------------------------------------
set crossing_bound $core_functional_period

# The two clocks have no phase relation and every path between them ends in a
# synchronizer. Bound the data path to one core_clk period, so that the bits of
# a crossing word arrive together.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Same bound in the other direction, for the same reason.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
#  Scan port domains
# ------------------------------------------------------------------------------
# Each chain stays inside one clock domain, so a scan port takes the clock of
# the registers at its end of the chain. Before the chains are stitched the
# ports reach no register and go with core_clk.
proc scan_port_clock {port} {
    set found {}
    if {[get_property $port direction] eq "output"} {
        set pins [get_fanin -to $port -flat -startpoints_only]
    } else {
        set pins {}
        foreach end [get_fanout -from $port -flat -endpoints_only] {
            lappend pins {*}[get_pins -of_objects [$end instance] -filter "is_register_clock"]
        }
    }
    foreach pin $pins {
        foreach clock [get_property $pin clocks] { lappend found [get_name $clock] }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 1} { return [lindex $found 0] }
    return core_clk
}

proc scan_ports {direction clock} {
    set ports {}
    foreach port [get_ports [expr {$direction eq "input" ? "scan_in[*]" : "scan_out[*]"}]] {
        if {[scan_port_clock $port] eq $clock} { lappend ports $port }
    }
    return $ports
}
