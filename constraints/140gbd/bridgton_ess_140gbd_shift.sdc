# ==============================================================================
#  bridgton_ess_140gbd_shift.sdc scan shift of the 140 GBd grade
# ==============================================================================

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF
source [file join [file dirname [info script]] bridgton_ess_140gbd_period.sdc]

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------
set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 120 [get_clocks core_clk]
set_clock_uncertainty -hold  10  [get_clocks core_clk]

create_clock -name reg_clk  -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold  10  [get_clocks reg_clk]

# ------------------------------------------------------------------------------
#  Test controls
# ------------------------------------------------------------------------------
# Scan enable is high while shifting, which times the chains and opens every
# clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in test, so the resets bypass their synchronizers and come
# straight from the pins.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] bridgton_ess_140gbd_common.sdc]

# ------------------------------------------------------------------------------
#  Port budgets
# ------------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]
set budget 2000

# core_clk ports
set core_in  [concat \
    [get_ports {in_data[*] in_valid out_ready core_rst_n scan_en test_mode}] \
    [scan_ports input core_clk]]
set core_out [concat \
    [get_ports {in_ready out_data[*] out_sob out_valid}] \
    [scan_ports output core_clk]]
set_input_delay  {*}$core_outside -max $budget $core_in
set_input_delay  {*}$core_outside -min 0       $core_in
set_output_delay {*}$core_outside -max $budget $core_out
set_output_delay {*}$core_outside -min 0       $core_out

# reg_clk ports
set reg_in  [concat \
    [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] reg_rst_n}] \
    [scan_ports input reg_clk]]
set reg_out [concat \
    [get_ports {cfg_ack cfg_rdata[*]}] \
    [scan_ports output reg_clk]]
set_input_delay  {*}$reg_outside -max $budget $reg_in
set_input_delay  {*}$reg_outside -min 0       $reg_in
set_output_delay {*}$reg_outside -max $budget $reg_out
set_output_delay {*}$reg_outside -min 0       $reg_out
