# ==============================================================================
#  handoff_timing.tcl           Liberty timing model of one corner
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(HANDOFF_CORNER)
set sdc    $::env(HANDOFF_SDC)

# ------------------------------------------------------------------------------
#  Corner views and final layout
# ------------------------------------------------------------------------------
# Only this corner's Liberty is loaded. With a second corner in the session,
# every model would get the slow clock-to-output.
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)

# ------------------------------------------------------------------------------
#  Constraints and parasitics
# ------------------------------------------------------------------------------
# The port budgets count from the tree's mean arrival on extracted wires, so
# the constraints are read again once the parasitics are in.
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

report_checks -path_delay min_max -format end -digits 1

# ------------------------------------------------------------------------------
#  Model
# ------------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_MODEL)
