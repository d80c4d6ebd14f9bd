# ==============================================================================
#  1_floorplan.tcl              compact: outline, field, pins, spares, grid
# ==============================================================================

source [file join [file dirname [info script]] .. lib.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_views
read_verilog $netlist
link_design $design
timing_setup

# ------------------------------------------------------------------------------
#  Keep-out
# ------------------------------------------------------------------------------
# Rounded to the placement grid as for 1.x, then widened until it holds its
# share of the outline.
lassign $die_size die_w die_h
set side   [expr {sqrt($keepout_share)}]
set keep_w [expr {round($side * $die_w / $grid_x) * $grid_x}]
set keep_h [expr {round($side * $die_h / $grid_y) * $grid_y}]
while {$keep_w * $keep_h < $keepout_share * $die_w * $die_h - 1e-9} {
    set keep_w [expr {$keep_w + $grid_x}]
}
set keepout [list [snap [expr {$die_w - $keep_w}] 0.001] [snap [expr {$die_h - $keep_h}] 0.001] $die_w $die_h]
lassign $keepout keep_x keep_y

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------
# The outline is fixed. The netlist's cells, the spare cells and the macros
# must still fit the free core at the target utilization and margin.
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

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $tracks_tcl
routing_setup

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
# Every signal pin keeps the side, layer and shape that it has in the 1.x
# floorplan, and its place along the edge scales with the edge, so that the
# order along each edge stays. Pins stay on their layer's tracks and at least
# two tracks apart.
set released_def $::env(FLOW_PIN_DEF)
set stream [open $released_def]
set text [read $stream]
close $stream
regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> released_w released_h

set pins_section [lindex [regexp -inline {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text] 1]
set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
set edges [dict create]
foreach {all name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pattern $pins_section] {
    set gaps [dict create south $y north [expr {$released_h - $y}] west $x east [expr {$released_w - $x}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    set inset [dict get $gaps $edge]
    set along [expr {$edge in {south north} ? double($x) / $released_w : double($y) / $released_h}]
    dict lappend edges $edge [list $along $name $layer $x1 $y1 $x2 $y2 $inset]
}

# First track and pitch of a layer across the given direction
proc track_grid {layer direction} {
    foreach grid [[block] getTrackGrids] {
        if {[[$grid getTechLayer] getName] ne $layer} continue
        set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
        if {[llength $tracks] < 2} continue
        return [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    }
    error "no $direction tracks on $layer"
}

set placed 0
set die_w_dbu [to_dbu $die_w]
set die_h_dbu [to_dbu $die_h]
dict for {edge pins} $edges {
    set previous -1e9
    foreach pin [lsort -real -index 0 $pins] {
        lassign $pin along name layer x1 y1 x2 y2 inset
        set direction [expr {$edge in {south north} ? "x" : "y"}]
        lassign [track_grid $layer $direction] origin step
        set length [expr {$direction eq "x" ? $die_w_dbu : $die_h_dbu}]
        set at [expr {$origin + round(($along * $length - $origin) / double($step)) * $step}]
        set at [expr {max($at, $previous + 2 * $step)}]
        set previous $at
        switch $edge {
            south { set location [list $at $inset] }
            north { set location [list $at [expr {$die_h_dbu - $inset}]] }
            west  { set location [list $inset $at] }
            east  { set location [list [expr {$die_w_dbu - $inset}] $at] }
        }
        set bterm [[block] findBTerm $name]
        if {$bterm eq "NULL"} { error "pin $name of $released_def is not a port of the netlist" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        lassign $location px py
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
            [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]
        $bpin setPlacementStatus FIRM
        incr placed
    }
}
set signal_ports 0
foreach bterm [[block] getBTerms] {
    if {![[$bterm getNet] isSpecial]} { incr signal_ports }
}
if {$placed != $signal_ports} {
    error "$placed pins placed from $released_def, but the netlist has $signal_ports signal ports"
}
if {[lindex [lsort -real -index 0 [dict get $edges east]] end 0] * $die_h > $keep_y - $core_margin} {
    error "the east pins reach the keep-out"
}

# ------------------------------------------------------------------------------
#  Power grid
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] .. pdn.tcl]

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] spares.tcl]

# ------------------------------------------------------------------------------
#  Utilization
# ------------------------------------------------------------------------------
set core      [box_um [[block] getCoreArea]]
set free_core [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])
                     - ([lindex $core 2] - $keep_x) * ([lindex $core 3] - $keep_y)}]
set fill      [expr {($cell_area + $spare_area + $macro_area) / $free_core}]
if {$fill > $utilization + $fit_margin} {
    error [format "floorplan: the netlist and spares need %.2f%% of the fixed %.3f x %.3f um outline, over %.1f%% + %.1f%%" \
               [expr {100 * $fill}] $die_w $die_h [expr {100 * $utilization}] [expr {100 * $fit_margin}]]
}

# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------
set record [open $flow_dir/floorplan.json w]
puts $record [format {{
  "die_um": [%.3f, %.3f],
  "core_margin_um": %.3f,
  "keepout_um": [%.3f, %.3f, %.3f, %.3f],
  "keepout_share": %.4f,
  "cell_area_um2": %.1f,
  "spare_area_um2": %.1f,
  "spare_groups": %d,
  "macro_area_um2": %.1f,
  "free_core_um2": %.1f,
  "utilization": %.4f,
  "utilization_target": %.2f,
  "stage_rows_y_um": [%s],
  "stage_channels_um": [%s]
}} $die_w $die_h $core_margin {*}$keepout [expr {$keep_w * $keep_h / ($die_w * $die_h)}] \
    $cell_area $spare_area $spare_groups $macro_area $free_core $fill $utilization \
    [join $row_y ", "] [join [lmap value $channels {format %.2f $value}] ", "]]
close $record

save_stage 1_floorplan
report_stage 1_floorplan
puts [format "floorplan: die %.3f x %.3f um, keep-out %.3f x %.3f um (%.2f%%), %d spare groups, utilization %.2f%%" \
    $die_w $die_h $keep_w $keep_h [expr {100 * $keep_w * $keep_h / ($die_w * $die_h)}] $spare_groups [expr {100 * $fill}]]
