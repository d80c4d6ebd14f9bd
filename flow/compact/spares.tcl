# ==============================================================================
#  spares.tcl                   spare groups for metal-only changes
# ==============================================================================
#
# Sourced by the floorplan after macros, taps and pins. Sets spare_groups and
# spare_area.

# ------------------------------------------------------------------------------
#  Free room
# ------------------------------------------------------------------------------
# Macros with their halos and the keep-out are closed; taps and endcaps are
# kept by row.
set closed [list $row_keepout]
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend closed [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                         [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}

set rows {}
set taken [dict create]
foreach row [[block] getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    lappend rows [list $y0 $x0 $x1 [$row getOrient]]
}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict lappend taken [format %.3f $y0] [list $x0 $x1]
}

set group_w [to_um [[[ord::get_db] findMaster $spare_tie] getWidth]]
dict for {role master} $spare_cells {
    set group_w [expr {$group_w + [to_um [[[ord::get_db] findMaster $master] getWidth]]}]
}

proc is_free {x y width height} {
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    foreach blocked $::closed {
        if {[overlaps $box $blocked]} { return 0 }
    }
    if {[dict exists $::taken [format %.3f $y]]} {
        foreach span [dict get $::taken [format %.3f $y]] {
            if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} { return 0 }
        }
    }
    return 1
}

# The free spot for a group nearest to a point, as {x y orient}, or {} if none
# lies within the search distance
proc nearest_spot {cx cy} {
    set best {}
    set best_distance 1e30
    set site_w [to_um [[[lindex [[block] getRows] 0] getSite] getWidth]]
    set step [expr {4 * $site_w}]
    foreach row $::rows {
        lassign $row y x0 x1 orient
        set row_y [expr {$y + $::row_h / 2}]
        if {abs($row_y - $cy) > $::spare_search} continue
        set first [expr {max($x0, $cx - $::spare_search - $::group_w / 2)}]
        set first [expr {$x0 + ceil(($first - $x0) / $step - 1e-9) * $step}]
        set last  [expr {min($x1 - $::group_w, $cx + $::spare_search - $::group_w / 2)}]
        for {set x $first} {$x <= $last + 1e-9} {set x [expr {$x + $step}]} {
            set distance [expr {hypot($x + $::group_w / 2 - $cx, $row_y - $cy)}]
            if {$distance >= $best_distance} continue
            if {![is_free $x $y $::group_w $::row_h]} continue
            set best [list $x $y $orient]
            set best_distance $distance
        }
    }
    return $best
}

# Distance from a point to a group's box
proc reach {px py group} {
    lassign $group x y
    set dx [expr {max(0.0, max($x - $px, $px - $x - $::group_w))}]
    set dy [expr {max(0.0, max($y - $py, $py - $y - $::row_h))}]
    expr {hypot($dx, $dy)}
}

# ------------------------------------------------------------------------------
#  Groups on a grid
# ------------------------------------------------------------------------------
lassign [box_um [[block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign $spare_pitch pitch_x pitch_y
set grid_columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch_x))}]
set grid_rows    [expr {int(ceil(($core_y1 - $core_y0) / $pitch_y))}]
set step_x [expr {($core_x1 - $core_x0) / $grid_columns}]
set step_y [expr {($core_y1 - $core_y0) / $grid_rows}]

set groups {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set cx [expr {$core_x0 + ($column + 0.5) * $step_x}]
        set cy [expr {$core_y0 + ($row + 0.5) * $step_y}]
        set spot [nearest_spot $cx $cy]
        if {![llength $spot]} continue
        lappend groups $spot
        dict lappend taken [format %.3f [lindex $spot 1]] [list [lindex $spot 0] [expr {[lindex $spot 0] + $group_w}]]
    }
}
set grid_groups [llength $groups]

# ------------------------------------------------------------------------------
#  Reach of every site
# ------------------------------------------------------------------------------
# Sites are sampled every placement step along each row. A site out of reach
# gets a group of its own, as near as one fits.
proc worst_site {} {
    set worst {}
    set worst_distance 0.0
    foreach row $::rows {
        lassign $row y x0 x1
        set py [expr {$y + $::row_h / 2}]
        for {set px [expr {$x0 + $::grid_x / 2}]} {$px < $x1} {set px [expr {$px + $::grid_x}]} {
            set open 1
            foreach blocked $::closed {
                lassign $blocked bx0 by0 bx1 by1
                if {$px > $bx0 && $px < $bx1 && $py > $by0 && $py < $by1} {
                    set open 0
                    break
                }
            }
            if {!$open} continue
            set nearest 1e30
            foreach group $::groups {
                set nearest [expr {min($nearest, [reach $px $py $group])}]
                if {$nearest <= $::spare_reach} break
            }
            if {$nearest > $worst_distance} {
                set worst [list $px $py]
                set worst_distance $nearest
            }
        }
    }
    list $worst_distance {*}$worst
}

for {set added 0} {1} {incr added} {
    lassign [worst_site] distance px py
    if {$distance <= $spare_reach} break
    if {$added >= 20} { error [format "spares: a site at %.2f %.2f is %.2f um from the nearest group" $px $py $distance] }
    set spot [nearest_spot $px $py]
    if {![llength $spot]} { error [format "spares: no room for a group near %.2f %.2f" $px $py] }
    lappend groups $spot
    dict lappend taken [format %.3f [lindex $spot 1]] [list [lindex $spot 0] [expr {[lindex $spot 0] + $group_w}]]
}
set spare_distance $distance

# ------------------------------------------------------------------------------
#  Cells
# ------------------------------------------------------------------------------
# Logic inputs and the flip-flop's data input hang on the group's tie cell,
# logic outputs stay open. The flip-flop takes scan_en and its domain's clock
# at the port, and the chains are stitched with the others after placement.
# Groups in the band above the register pins, widened by half a grid step
# each way, are on reg_clk.
set register_x {}
foreach bterm [[block] getBTerms] {
    if {![string match cfg_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] { lappend register_x [to_um [[$bpin getBBox] xMin]] }
}
set register_x0 [expr {[tcl::mathfunc::min {*}$register_x] - $step_x / 2}]
set register_x1 [expr {[tcl::mathfunc::max {*}$register_x] + $step_x / 2}]

proc tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
    }
}

set db      [ord::get_db]
set scan_en [[block] findNet scan_en]
set record  [open $flow_dir/spares.txt w]
set index   0
set spare_area 0.0
foreach group [lsort -real -index 0 [lsort -real -index 1 $groups]] {
    lassign $group x y orient
    set prefix [format spare_%02d $index]
    set centre_x [expr {$x + $group_w / 2}]
    set clock [expr {$centre_x >= $register_x0 && $centre_x <= $register_x1 && \
                     $y < $core_y0 + $spare_register_band ? "reg_clk" : "core_clk"}]

    set tie [odb::dbInst_create [block] [$db findMaster $spare_tie] ${prefix}_tie]
    set low [odb::dbNet_create [block] ${prefix}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    dict for {role master} $spare_cells {
        set inst [odb::dbInst_create [block] [$db findMaster $master] ${prefix}_$role]
        if {[$inst findITerm CLK] ne "NULL"} {
            [$inst findITerm D] connect $low
            [$inst findITerm SE] connect $scan_en
            [$inst findITerm CLK] connect [[[block] findBTerm $clock] getNet]
        } else {
            tie_inputs $inst $low
            $inst setDoNotTouch 1
        }
        lappend members $inst
    }
    $tie setDoNotTouch 1

    set at $x
    foreach inst $members {
        $inst setOrient $orient
        $inst setLocation [to_dbu $at] [to_dbu $y]
        $inst setPlacementStatus FIRM
        set at [expr {$at + [to_um [[$inst getMaster] getWidth]]}]
        set spare_area [expr {$spare_area + [to_um [[$inst getMaster] getWidth]] * $row_h}]
    }
    puts $record [format "%s %8.3f %8.3f %s" $prefix $x $y $clock]
    incr index
}
close $record
set spare_groups $index

puts [format "spares: %d groups (%d on the grid), %.1f um2, every site within %.2f um of a group" \
    $spare_groups $grid_groups $spare_area $spare_distance]
