# ==============================================================================
#  handoff_timing.tcl           Liberty timing model of one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc    $::env(HANDOFF_SDC)

# ------------------------------------------------------------------------------
#  Corner views and final layout
# ------------------------------------------------------------------------------
# Only this corner's Liberty is loaded. With a second corner in the session,
# every model would get the slow clock-to-output.
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)

# Timer settings that only the tool in use takes come from its hook file.
if {[info exists model_setup]} { {*}$model_setup }

# ------------------------------------------------------------------------------
#  Constraints and parasitics
# ------------------------------------------------------------------------------
# The constraints are the hand-off's own, with the port delays as numbers of
# this layout and without set_driving_cell, which the model writer would count
# into every arc. They pick their corner from sdc_corner. The writer drops
# exceptions given with -to. Those of the constraints lie between the two
# clocks inside the block or end at the reset synchronizers, and the model
# check shows that no port path crosses between the clocks.
set ::sdc_corner $corner
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# A bound without a clock, such as that of the functional resets up to the
# synchronizers' clear pins, is more than Liberty can hold. The model leaves
# those inputs untimed, and the top applies the bound with the figure that the
# model check reports.
set untimed $::env(HANDOFF_UNTIMED)
if {[llength $untimed]} {
    if {[llength [get_ports $untimed]] != [llength $untimed]} { error "handoff: not every port of {$untimed} exists" }
    set_false_path -from [get_ports $untimed]
}

report_checks -path_delay min_max -format end -digits 1

# ------------------------------------------------------------------------------
#  Model
# ------------------------------------------------------------------------------
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $::env(HANDOFF_MODEL)
