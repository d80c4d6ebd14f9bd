# ==============================================================================
#  1_floorplan.tcl              outline, keep-out, macros, pins and grid
# ==============================================================================

source [file join [file dirname [info script]] lib.tcl]

read_views
read_verilog $netlist
link_design $design
timing_setup

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------
# The outline is fixed. The netlist's cells and macros must still fit the
# free core, the core less the keep-out, at the target utilization and margin.
set cell_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

lassign $die_size die_w die_h
set side      [expr {sqrt($keepout_share)}]
set free_core [expr {($die_w - 2 * $core_margin) * ($die_h - 2 * $core_margin)
                     - ($side * $die_w - $core_margin) * ($side * $die_h - $core_margin)}]
set fill      [expr {($cell_area + $macro_area) / $free_core}]
if {$fill > $utilization + $fit_margin} {
    error [format "floorplan: the netlist needs %.1f%% of the fixed %.3f x %.3f um outline, over %.0f%% + %.0f%%" \
               [expr {100 * $fill}] $die_w $die_h [expr {100 * $utilization}] [expr {100 * $fit_margin}]]
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $tracks_tcl
routing_setup

# ------------------------------------------------------------------------------
#  Keep-out
# ------------------------------------------------------------------------------
set side [expr {sqrt($keepout_share)}]
set keepout [list \
    [snap [expr {$die_w - round($side * $die_w / $grid_x) * $grid_x}] 0.001] \
    [snap [expr {$die_h - round($side * $die_h / $grid_y) * $grid_y}] 0.001] \
    $die_w $die_h]
lassign $keepout keep_x keep_y

# Rows stop at the keep-out's west edge, and one row short of its south edge,
# so that no row needs the rail on that edge.
set row_h [to_um [[[lindex [[block] getRows] 0] getSite] getHeight]]
set row_keepout [list $keep_x [expr {$keep_y - $row_h}] $die_w $die_h]
foreach row [[block] getRows] {
    set box [box_um [$row getBBox]]
    if {![overlaps $box $row_keepout]} continue
    set site_w [to_um [[$row getSite] getWidth]]
    set origin [$row getOrigin]
    set sites  [expr {int(floor(($keep_x - [lindex $box 0]) / $site_w + 1e-6))}]
    set name   [$row getName]
    set orient [$row getOrient]
    set rsite  [$row getSite]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create [block] $name $rsite [lindex $origin 0] [lindex $origin 1] \
            $orient HORIZONTAL $sites [$rsite getWidth]
    }
}

# A hard blockage keeps cells out, obstructions keep wires and the grid off
# M1 to M5.
odb::dbBlockage_create [block] {*}[lmap value $keepout {to_dbu $value}]
foreach layer $keepout_layers {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value $keepout {to_dbu $value}]
}

# ------------------------------------------------------------------------------
#  Macros and taps
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] macros.tcl]

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------
set middle [expr {$die_w / 2}]

# clocks and resets at the middle of the south edge
set clock_pins {core_rst_n -4.5 core_clk -1.5 reg_clk 1.5 reg_rst_n 4.5}
foreach {pin offset} $clock_pins {
    place_pin -pin_name $pin -layer $pin_layer_v -force_to_die_boundary \
        -location [list [expr {$middle + $offset}] 0]
}

set framer   {in_data[*] in_valid in_ready}
set label    {out_data[*] out_sob out_valid out_ready}
set register {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}
set test     {scan_en test_mode scan_in[*] scan_out[*]}

set_io_pin_constraint -pin_names [get_ports $framer] -region left:*
set_io_pin_constraint -pin_names [get_ports $label] \
    -region right:[expr {$core_margin + 2}]-[expr {$keep_y - 2}]
set_io_pin_constraint -pin_names [get_ports $register] \
    -region bottom:[expr {$middle + 8}]-[expr {$die_w - 2 * $core_margin}]
set_io_pin_constraint -pin_names [get_ports $test] \
    -region bottom:[expr {2 * $core_margin}]-[expr {$middle - 8}]
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------------------
#  Power grid
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] pdn.tcl]

# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------
set record [open $flow_dir/floorplan.json w]
puts $record [format {{
  "die_um": [%.3f, %.3f],
  "core_margin_um": %.3f,
  "keepout_um": [%.3f, %.3f, %.3f, %.3f],
  "cell_area_um2": %.1f,
  "macro_area_um2": %.1f,
  "utilization_target": %.2f
}} $die_w $die_h $core_margin {*}$keepout $cell_area $macro_area $utilization]
close $record

save_stage 1_floorplan
report_stage 1_floorplan
puts "floorplan: die $die_w x $die_h um, [utilization_text]"
