# ==============================================================================
#  macros.tcl                   compact derivative, macro field
# ==============================================================================
#
# Sourced by the floorplan, which sets die_w, die_h and keepout.

# ------------------------------------------------------------------------------
#  Queries
# ------------------------------------------------------------------------------
# Instances of a master, in the order of the index in their names
proc macros_of {master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set name [$inst getName]
        set index 0
        foreach pattern {{stage\D{0,3}(\d+)} {\[(\d+)\]} {(\d+)}} {
            if {[regexp $pattern $name -> index]} break
        }
        lappend found [list $index $name $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }
}

# Orientation that turns the read pins, on the south edge of the unturned
# master, to the wanted edge
proc facing {master edge} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {![string match raddr* [$mterm getName]]} continue
        set box [$mterm getBBox]
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {!$count} { error "[$master getName] has no read address pins" }
    set south [expr {$sum / $count < [$master getHeight] / 2.0}]
    expr {($edge eq "south") == $south ? "R0" : "MX"}
}

proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
#  Sizes
# ------------------------------------------------------------------------------
set stages [macros_of $stage_macro]
set tables [macros_of $table_macro]
if {[llength $stages] != 16 || [llength $tables] != 4} {
    error "expected 16 $stage_macro and 4 $table_macro, found [llength $stages] and [llength $tables]"
}
set stage_master [[lindex $stages 0] getMaster]
set table_master [[lindex $tables 0] getMaster]
set stage_w [to_um [$stage_master getWidth]]
set stage_h [to_um [$stage_master getHeight]]
set table_w [to_um [$table_master getWidth]]
set table_h [to_um [$table_master getHeight]]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_w - $core_margin}]
set core_y1 [expr {$die_h - $core_margin}]
lassign $keepout keep_x keep_y

# ------------------------------------------------------------------------------
#  Threshold macros
# ------------------------------------------------------------------------------
# Two above and two below the allocator, read pins towards it, east of the
# packer's strip.
set table_x0   [snap [expr {$core_x0 + $packer_width}] $grid_x]
set table_span [expr {2 * $table_w + $macro_gap_x}]
set centre_y   [expr {($core_y0 + $core_y1) / 2}]
set upper_y    [snap [expr {$centre_y + $table_channel / 2}] $grid_y]
set lower_y    [snap [expr {$centre_y - $table_channel / 2 - $table_h}] $grid_y]
if {$upper_y + $table_h > $core_y1 || $lower_y < $core_y0} {
    error "threshold macros do not fit the core height"
}

foreach inst $tables slot {0 1 2 3} {
    set x [snap [expr {$table_x0 + ($slot % 2) * ($table_w + $macro_gap_x)}] $grid_x]
    if {$slot < 2} {
        place_at $inst $x $upper_y [facing $table_master south]
    } else {
        place_at $inst $x $lower_y [facing $table_master north]
    }
}

# ------------------------------------------------------------------------------
#  Stage field
# ------------------------------------------------------------------------------
# Rows from south to north, each reading north into its own channel. The
# write pins of the lowest row face the register block's strip, those of the
# others the channel below. Columns run west to east in stage order, up the
# first column and down the next, and the short top row covers the western
# columns only.
set field_x0 [snap [expr {$table_x0 + $table_span + $field_gap}] $grid_x]
set row_y {}
set y [expr {$core_y0 + $south_gap}]
foreach count $stage_rows {
    lappend row_y [snap $y $grid_y]
    set y [expr {[lindex $row_y end] + $stage_h + $stage_channel}]
}
set top_channel [expr {$core_y1 - [lindex $row_y end] - $stage_h}]
if {$top_channel < $stage_channel} {
    error [format "the top stage channel of %.2f um is narrower than %.2f um" $top_channel $stage_channel]
}

set columns [tcl::mathfunc::max {*}$stage_rows]
set slots {}
for {set column 0} {$column < $columns} {incr column} {
    set rows {}
    foreach count $stage_rows row [lsort -integer [lsearch -all $stage_rows *]] {
        if {$column < $count} { lappend rows $row }
    }
    if {$column % 2} { set rows [lreverse $rows] }
    foreach row $rows { lappend slots [list $column $row] }
}
if {[llength $slots] != [llength $stages]} {
    error "the rows $stage_rows hold [llength $slots] stage macros, not [llength $stages]"
}

set orient [facing $stage_master north]
foreach inst $stages slot $slots {
    lassign $slot column row
    set x [snap [expr {$field_x0 + $column * ($stage_w + $macro_gap_x)}] $grid_x]
    set y [lindex $row_y $row]
    if {$y + $stage_h + $macro_halo > $keep_y && $x + $stage_w + $keepout_gap > $keep_x} {
        error "stage macro [$inst getName] at $x $y reaches the keep-out"
    }
    place_at $inst $x $y $orient
}

set channels {}
foreach lower [lrange $row_y 0 end-1] upper [lrange $row_y 1 end] {
    lappend channels [expr {$upper - $lower - $stage_h}]
}
lappend channels $top_channel

set field_x1 [expr {$field_x0 + $columns * $stage_w + ($columns - 1) * $macro_gap_x}]
set allocator_x [expr {$table_x0 + $table_span / 2}]
if {$allocator_x >= $die_w / 2} {
    error "the allocator at x = $allocator_x um is not west of the centre"
}
puts [format "macros: stage field %.1f-%.1f um, rows at %s um, top channel %.2f um, allocator at %.1f um" \
    $field_x0 $field_x1 $row_y $top_channel $allocator_x]
