# ==============================================================================
#  pnr_hooks_lp.tcl             laypnr options of the low-power layout
# ==============================================================================

source [file join [file dirname [info script]] pnr_hooks.tcl]

# The tree builder's aim for the clock slew at the registers, in ps
proc leaf_slew_option {slew} {
    list -max_slew $slew
}
