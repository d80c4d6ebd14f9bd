# ==============================================================================
#  pdn.tcl                      power grid and its feed points
# ==============================================================================
#
# Sourced by the floorplan after macros and taps. The keep-out's obstructions
# on M1 to M5 keep rails, straps and their vias out of it.

# ------------------------------------------------------------------------------
#  Nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------
# VDD and VSS straps alternate at half the pitch on M6 and M7.
set m6_spacing [expr {$m6_pitch / 2 - $m6_width}]
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, under the 45 nm that the deck asks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]

# ------------------------------------------------------------------------------
#  Macro grid
# ------------------------------------------------------------------------------
# The macros' M4 straps join the core grid's M5 straps over them.
define_pdn_grid -name macros -macro -cells [list $stage_macro $table_macro] \
    -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
#  Feed points
# ------------------------------------------------------------------------------
# Supplies enter at points on the M7 straps, in an array of feed_span strap
# pitches both ways, centred on the die. Each point sits on the strap of its
# net nearest to the array's column.
set feed_pitch [expr {$feed_span * $m7_pitch}]
proc array_axis {length pitch} {
    set count [expr {int(ceil($length / $pitch))}]
    set first [expr {($length - ($count - 1) * $pitch) / 2}]
    set places {}
    for {set index 0} {$index < $count} {incr index} { lappend places [expr {$first + $index * $pitch}] }
    return $places
}
set columns [array_axis $die_w $feed_pitch]
set rows    [array_axis $die_h $feed_pitch]

set feeds [dict create]
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[[block] findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} continue
            lappend straps [list [to_um [expr {([$sbox xMin] + [$sbox xMax]) / 2}]] \
                                 [to_um [$sbox yMin]] [to_um [$sbox yMax]]]
        }
    }
    foreach column $columns {
        foreach row $rows {
            set best {}
            foreach strap $straps {
                lassign $strap x y0 y1
                if {$row < $y0 || $row > $y1} continue
                if {![llength $best] || abs($x - $column) < abs([lindex $best 0] - $column)} { set best $strap }
            }
            if {![llength $best]} { error "no $net strap on M7 near $column $row" }
            dict lappend feeds $net [format {["M7", %.3f, %.3f]} [lindex $best 0] $row]
        }
    }
}

set record [open $flow_dir/feed_points.json w]
puts $record "{"
puts $record "  \"pitch_um\": [format %.3f $feed_pitch],"
puts $record "  \"VDD\": \[\n    [join [dict get $feeds VDD] ",\n    "]\n  \],"
puts $record "  \"VSS\": \[\n    [join [dict get $feeds VSS] ",\n    "]\n  \]"
puts $record "}"
close $record
