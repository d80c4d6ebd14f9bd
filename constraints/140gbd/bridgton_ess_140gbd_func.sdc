# ==============================================================================
#  bridgton_ess_140gbd_func.sdc  functional mode of the 140 GBd grade
# ==============================================================================

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF
source [file join [file dirname [info script]] bridgton_ess_140gbd_period.sdc]

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------
set core_period $core_functional_period
set reg_period  4000

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -hold  10  [get_clocks core_clk]

create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold  10  [get_clocks reg_clk]

# ------------------------------------------------------------------------------
#  Test controls
# ------------------------------------------------------------------------------
# Scan enable is low in functional operation, which leaves the scan muxes and
# the clock gates' test enables out of the timing.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional operation, so the resets come through their
# synchronizers and the bypass is not timed.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] bridgton_ess_140gbd_common.sdc]

# ------------------------------------------------------------------------------
#  Reset inputs
# ------------------------------------------------------------------------------
set reset_bound $core_functional_period

set reset_ports [get_ports {core_rst_n reg_rst_n}]
set reset_pins  [all_registers -async_pins]

# Resets assert asynchronously at the clear pins of their synchronizers. The
# bound keeps those next to the pins; the bypass is under case analysis.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports -to $reset_pins
# The synchronizers release the reset, so hold from a reset pin is void.
set_false_path -hold -from $reset_ports -to $reset_pins

# ------------------------------------------------------------------------------
#  Port budgets
# ------------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]
set core_test    [expr {ceil(0.2 * $core_period)}]
set reg_test     [expr {ceil(0.2 * $reg_period)}]

# framer stream
set framer_in  [get_ports {in_data[*] in_valid}]
set framer_out [get_ports in_ready]
set_input_delay  {*}$core_outside -max 390 $framer_in
set_input_delay  {*}$core_outside -min 0   $framer_in
set_output_delay {*}$core_outside -max 390 $framer_out
set_output_delay {*}$core_outside -min 0   $framer_out

# label stream
set label_in  [get_ports out_ready]
set label_out [get_ports {out_data[*] out_sob out_valid}]
set_input_delay  {*}$core_outside -max 440 $label_in
set_input_delay  {*}$core_outside -min 0   $label_in
set_output_delay {*}$core_outside -max 440 $label_out
set_output_delay {*}$core_outside -min 0   $label_out

# register port
set register_in  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$reg_outside -max 2000 $register_in
set_input_delay  {*}$reg_outside -min 0    $register_in
set_output_delay {*}$reg_outside -max 2000 $register_out
set_output_delay {*}$reg_outside -min 0    $register_out

# test ports
set test_in [concat [get_ports {scan_en test_mode}] [scan_ports input core_clk]]
set_input_delay  {*}$core_outside -max $core_test $test_in
set_input_delay  {*}$core_outside -min 0          $test_in

set test_out [scan_ports output core_clk]
if {[llength $test_out]} {
    set_output_delay {*}$core_outside -max $core_test $test_out
    set_output_delay {*}$core_outside -min 0          $test_out
}

set test_in [scan_ports input reg_clk]
if {[llength $test_in]} {
    set_input_delay  {*}$reg_outside -max $reg_test $test_in
    set_input_delay  {*}$reg_outside -min 0         $test_in
}

set test_out [scan_ports output reg_clk]
if {[llength $test_out]} {
    set_output_delay {*}$reg_outside -max $reg_test $test_out
    set_output_delay {*}$reg_outside -min 0         $test_out
}
