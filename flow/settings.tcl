# ==============================================================================
#  settings.tcl                 layout settings of bridgton_ess by stage
# ==============================================================================

# ------------------------------------------------------------------------------
#  Design and files
# ------------------------------------------------------------------------------
set design        $::env(FLOW_DESIGN)
set flow_dir      $::env(FLOW_DIR)
set netlist       $::env(FLOW_NETLIST)
set tech_lef      $::env(FLOW_TECH_LEF)
set cell_lefs     $::env(FLOW_CELL_LEFS)
set macro_lefs    $::env(FLOW_MACRO_LEFS)
set slow_libs     $::env(FLOW_SLOW_LIBS)
set fast_libs     $::env(FLOW_FAST_LIBS)
set wire_rc       $::env(FLOW_WIRE_RC)
set layers_tcl    $::env(FLOW_LAYERS)
set tracks_tcl    $::env(FLOW_TRACKS)
set sdc_file      $::env(FLOW_SDC)
set shift_sdc     $::env(FLOW_SHIFT_SDC)
set rcx_rules     $::env(FLOW_RCX_RULES)

set site          asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_R
set stage_macro   sram_1r1w_64x64_2clk
set table_macro   sram_1r1w_128x64
set read_pins     {rclk rce raddr* rdata*}

# ------------------------------------------------------------------------------
#  Layers
# ------------------------------------------------------------------------------
# The seven-layer kit names its routing range and pin layers.
source $layers_tcl
set layers_used   $kit_routing_layers
set signal_layers $kit_min_routing_layer-$kit_max_routing_layer
set clock_layers  $kit_min_clock_layer-$kit_max_routing_layer
set pin_layer_h   $kit_pin_layer_horizontal
set pin_layer_v   $kit_pin_layer_vertical

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------
# Outline fixed at RTL freeze: the frozen netlist's cells and macros at 52%
# of the core less the keep-out, 1.6:1. A netlist that needs more than the
# margin above 52% stops the floorplan.
set die_size      {171.072 106.920}
set utilization   0.52
set fit_margin    0.02
set aspect        1.6
set core_margin   2.16
set grid_x        0.432
set grid_y        2.16
set row_pair      0.54

# The monitor's keep-out, a share of the outline in its north-east corner with
# the outline's own aspect
set keepout_share 0.10
set keepout_layers {M1 M2 M3 M4 M5}

# Macro field: gaps between macros in a row, outward write gaps, the register
# block's strip, the allocator's channel and the room left to the keep-out and
# for the packer
set macro_halo    1.08
set macro_gap_x   2.16
set write_gap     2.16
set south_gap     6.48
set table_channel 17.28
set keepout_gap   4.32
set packer_width  17.28

set tap_distance  25

# ------------------------------------------------------------------------------
#  Power grid
# ------------------------------------------------------------------------------
# M6 and M7 straps take 20% of each layer per net (width over pitch).
set rail_width    0.018
set rail_pitch    0.54
set m5_width      0.12
set m5_spacing    0.072
set m5_pitch      5.4
set m6_width      0.544
set m6_pitch      2.72
set m7_width      0.544
set m7_pitch      2.72
set v6_cut_pitch  0.08
set feed_span     14

# Drop estimate: the block's planned power with each macro at full read rate,
# the rest spread over the cells at one activity on every data net
set supply_volts  0.63
set block_power   0.051
set macro_power   {sram_1r1w_64x64_2clk 0.0015 sram_1r1w_128x64 0.0025}
set drop_limit    0.03

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------
set scan_chains   8
set scan_plain    {DFFHQNx1 DFFHQNx2 DFFHQNx3}
set scan_twin     {SDFHx1 SDFHx2 SDFHx3}
set scan_keep_out {*_sync.*}
set scan_band     5.4
set scan_fanout   24
set scan_buffer   BUFx4_ASAP7_75t_R

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
set place_density 0.62
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------
# From the clock tree on, both modes are timed and repaired together.
set mode_sdc      [dict create func $sdc_file shift $shift_sdc]

# ------------------------------------------------------------------------------
#  Clock tree and repair
# ------------------------------------------------------------------------------
# Times are in ps, as in the constraints. Clock wires are estimated with M5's
# values rather than the kit's blended clock wire.
set clock_rc_layer M5
set clock_skew     20
set setup_margin   10
set hold_margin    5

# The trees and the macro clock chains keep to one threshold voltage, so that
# all their branches scale alike from SS to FF.
set clock_vt       L
set clock_buffers  [lmap size {2 3 4f 5 6f 8 10 12f 16f 24} { string cat BUFx $size _ASAP7_75t_$clock_vt }]

# Macro clock pins come off the tree and hang on chains of their own from the
# input of the clock gate of the registers that they feed.
set macro_clock_pins  {rclk wclk}
set macro_clock_leaf  BUFx4f_ASAP7_75t_$clock_vt
set macro_clock_trunk BUFx12f_ASAP7_75t_$clock_vt
set trunk_step        8.0

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------
# A detailed route that has not closed in an hour is not converging and stops.
set route_time_limit 3600

# ------------------------------------------------------------------------------
#  Tool options
# ------------------------------------------------------------------------------
# Options that only the tool in use takes, such as a skew bound for the tree
# builder or a time limit for the router, come from its hook file.
set tree_options  {}
set route_options {}
if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
    source $::env(FLOW_TOOL_HOOKS)
}

# ------------------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------------------
set filler_cells  {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ------------------------------------------------------------------------------
#  ECO
# ------------------------------------------------------------------------------
# The routed layout is mended where a scene misses these slacks on extracted
# wires, or where a slew, load or fan-out limit is broken.
set eco_setup_margin 0
set eco_hold_margin  0
