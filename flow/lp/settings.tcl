# ==============================================================================
#  settings.tcl                 low-power revision, layout settings
# ==============================================================================

# Read after the shared settings and the compact derivative's, whose values
# stand where none is given here.

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------
# Leaves aim at this slew at the registers (ps, SS) instead of the libraries'
# pace of about 33 ps, which gave 289 leaves for 4,370 sinks. Sign-off allows
# 60 ps at TT, which is about 0.7 of the SS figure.
set clock_leaf_slew   60

# Each macro chain delays a 25 fF macro clock pin to its registers' arrival.
# The 3.1 chains used BUFx12f, whose own power was 0.37 mW for 59 cells; a
# small cell gives the delay with fewer, cheaper stages. A single BUFx2 ahead
# of the allocator's eight pins came 60 ps late, so chains of more than two
# pins keep the strong trunk.
set macro_clock_trunk       BUFx2_ASAP7_75t_$clock_vt
set macro_clock_trunk_wide  BUFx12f_ASAP7_75t_$clock_vt
set macro_clock_narrow_pins 2

# ------------------------------------------------------------------------------
#  Power recovery
# ------------------------------------------------------------------------------
# LVT and SLVT logic cells with more setup slack than the start (ps) move to
# RVT, and are taken back, a round at a time, where a path falls under the
# floor. The compact layout's own extraction read 7.6 ps under the sign-off
# figure.
set vt_recovery_start  20
set vt_recovery_rounds 30
set recovery_floor     10
