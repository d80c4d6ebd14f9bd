# ==============================================================================
#  6_repair.tcl                 port buffers, slew, load and fan-out repair
# ==============================================================================

source [file join [file dirname [info script]] lib.tcl]

load_stage 5_timing_place

estimate_parasitics -placement
buffer_ports
repair_design

save_stage 6_repair
report_stage 6_repair
