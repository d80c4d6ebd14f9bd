# ==============================================================================
#  macros.tcl                   threshold and stage macros by data flow
# ==============================================================================
#
# Sourced by the floorplan, which sets die_w, die_h and keepout.

# ------------------------------------------------------------------------------
#  Queries
# ------------------------------------------------------------------------------
# Instances of a master, in the order of the index in their names (the stage
# number where the name has one)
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

# Edge (south or north) that holds the read pins with the macro unturned
proc read_edge {master} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        set match 0
        foreach pattern $::read_pins { if {[string match $pattern [$mterm getName]]} { set match 1 } }
        if {!$match} continue
        set box [$mterm getBBox]
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {!$count} { error "[$master getName] has no read pins" }
    expr {$sum / $count < [$master getHeight] / 2.0 ? "south" : "north"}
}

# Orientation that turns the read pins to the wanted edge
proc facing {master edge} {
    expr {[read_edge $master] eq $edge ? "R0" : "MX"}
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

# ------------------------------------------------------------------------------
#  Stage field
# ------------------------------------------------------------------------------
# Four rows of four, from north to south: row 0 reads south and row 1 north
# across the first channel, rows 2 and 3 likewise across the second. The write
# pins face outwards, rows 1 and 2 towards a shared write gap, row 3 towards
# the register block's strip. Columns run west to east in stage order, down the
# first column and up the next.
set field_w  [expr {4 * $stage_w + 3 * $macro_gap_x}]
set field_x1 [snap [expr {[lindex $keepout 0] - $keepout_gap}] $grid_x]
set field_x0 [snap [expr {$field_x1 - $field_w}] $grid_x]

set free_h  [expr {$core_y1 - $core_y0 - 4 * $stage_h - 2 * $write_gap - $south_gap}]
set channel [expr {$free_h / 2}]
if {$channel < 4 * $macro_halo} {
    error "stage channels of [format %.1f $channel] um are too narrow for the die"
}

set row_y {}
set y [expr {$core_y1 - $write_gap - $stage_h}]
lappend row_y $y
set y [expr {$y - $channel - $stage_h}]
lappend row_y $y
set y [expr {$y - $write_gap - $stage_h}]
lappend row_y $y
set y [expr {$y - $channel - $stage_h}]
lappend row_y $y
set row_y [lmap y $row_y { snap $y $grid_y }]
set row_face {south north south north}

set stage 0
foreach inst $stages {
    set column [expr {$stage / 4}]
    set row    [expr {$stage % 4}]
    if {$column % 2} { set row [expr {3 - $row}] }
    set x [snap [expr {$field_x0 + $column * ($stage_w + $macro_gap_x)}] $grid_x]
    set y [lindex $row_y $row]
    place_at $inst $x $y [facing $stage_master [lindex $row_face $row]]
    incr stage
}

# ------------------------------------------------------------------------------
#  Threshold macros
# ------------------------------------------------------------------------------
# Two above and two below the allocator, read pins towards it, centred between
# the packer's strip and the stage field.
set table_span [expr {2 * $table_w + $macro_gap_x}]
set west  [expr {$core_x0 + $packer_width}]
set east  [expr {$field_x0 - $macro_gap_x}]
if {$east - $west < $table_span} {
    error "no room for the threshold macros between x = $west and $east um"
}
set table_x0 [snap [expr {($west + $east - $table_span) / 2}] $grid_x]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set upper_y  [snap [expr {$centre_y + $table_channel / 2}] $grid_y]
set lower_y  [snap [expr {$centre_y - $table_channel / 2 - $table_h}] $grid_y]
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

set allocator_x [expr {$table_x0 + $table_span / 2}]
if {$allocator_x >= $die_w / 2} {
    error "the allocator at x = $allocator_x um is not west of the centre"
}
puts [format "macros: stage field %.1f-%.1f um, channels %.1f um, allocator at %.1f um" \
    $field_x0 [expr {$field_x0 + $field_w}] $channel $allocator_x]
