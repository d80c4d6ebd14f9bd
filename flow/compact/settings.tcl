# ==============================================================================
#  settings.tcl                 compact derivative, layout settings
# ==============================================================================

# Read after the shared settings, whose values stand where none is given here.

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------
# Outline fixed at the derivative's freeze: its netlist's cells, the spare
# cells and the macros at 65% of the core less the keep-out, 1.6:1, on the
# row-pair and placement grids (179 steps of 0.864 x 0.54 um).
set die_size      {154.656 96.660}
set utilization   0.65
set fit_margin    0.005

# The keep-out is rounded as for 1.x, then widened a placement step at a time
# until it holds at least its share of the outline.
set keepout_rule  at_least

# Macro field: three rows of stage macros, each reading north into a channel
# of its own, with the write pins of the rows above facing the channel below.
# The top row stops west of the keep-out.
set stage_rows    {6 6 4}
set stage_channel 10.8
set field_gap     2.16

# Macros sit on the 2.16 um grid, so a halo of 1.08 um ends on a rail, and the
# grid then left one rail segment along a threshold macro's halo without its
# M1 to M2 vias (28% drop on VSS at placement). Half a row more ends every
# halo between two rails.
set macro_halo    1.215

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------
# One group a grid cell, at most spare_pitch apart both ways, so that every
# site lies within spare_reach of a group. Groups in the register region carry
# a reg_clk flip-flop.
set spare_cells {
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    aoi22   AOI22x1_ASAP7_75t_R
    oai22   OAI22x1_ASAP7_75t_R
    xor2    XOR2x1_ASAP7_75t_R
    inv_0   INVx1_ASAP7_75t_R
    inv_1   INVx1_ASAP7_75t_R
    flop    SDFHx1_ASAP7_75t_R
}
set spare_tie     TIELOx1_ASAP7_75t_R
set spare_pitch   {22.0 16.0}
set spare_reach   15.0
set spare_search  8.0
set spare_register_band 20.0

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
set place_density 0.72

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------
# Hold margin on the global routes, in ps
set route_hold_margin 8
