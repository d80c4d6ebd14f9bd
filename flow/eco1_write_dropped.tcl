# ==============================================================================
#  eco1_write_dropped.tcl       release 1.1 gates on the 1.0 layout
# ==============================================================================

source [file join [file dirname [info script]] lib.tcl]

# The start is the routed and filled database of release 1.0, read in place.
read_corner_libraries
read_db $::env(ECO_START_DB)
define_scenes
read_modes
wire_setup

# Edits from here on are tracked by the global router.
global_route -start_incremental

# ------------------------------------------------------------------------------
#  Register block logic
# ------------------------------------------------------------------------------
# The registers keep their RTL names through synthesis and the scan swap,
# with a suffix after '$' and bus brackets escaped.
proc register {name} {
    set found {}
    foreach inst [[block] getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[regexp {^([^$]*)\$_} $plain -> base] && $base eq "u_register_block.$name"} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco: [llength $found] registers named u_register_block.$name" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

set dropped_reg [register write_dropped]
set step_reg    [register table_step]
set request_reg [register request]
set select_regs [lmap bit {2 3 4} { register "table_select\[$bit\]" }]

# The flops hold their RTL values and drive only QN. table_step's next state
# is the accepted-or-dropped table write of this cycle, and request is low for
# every local access, so their AND is the TABLE_DATA_HIGH write of a local
# access, which the patched RTL now drops for table numbers 20 to 31.
set dropped_next [pin_net $dropped_reg D]
set step_next    [pin_net $step_reg D]
set request_low  [pin_net $request_reg QN]
lassign [lmap reg $select_regs { pin_net $reg QN }] select2_low select3_low select4_low

# ------------------------------------------------------------------------------
#  New gates
# ------------------------------------------------------------------------------
# no_table = table_select[4] & (table_select[3] | table_select[2]), from the
# inverted outputs. The OR into write_dropped's next state needs no term for
# reset or the STATUS clear, because table_step's next state is 0 in reset and
# a STATUS write is never a TABLE_DATA_HIGH write.
set cell_vt        R
set no_table_cell  AOI21x1_ASAP7_75t_$cell_vt
set set_term_cell  AO31x2_ASAP7_75t_$cell_vt

proc new_net {name} {
    set net [odb::dbNet_create [block] $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    return $net
}

proc new_cell {master name} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot make $name of $master" }
    return $inst
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

set no_table_net [new_net eco1_no_table]
set set_term_net [new_net eco1_write_dropped_next]

set no_table [new_cell $no_table_cell eco1_no_table_gate]
connect $no_table A1 $select3_low
connect $no_table A2 $select2_low
connect $no_table B  $select4_low
connect $no_table Y  $no_table_net

set set_term [new_cell $set_term_cell eco1_write_dropped_set]
connect $set_term A1 $step_next
connect $set_term A2 $request_low
connect $set_term A3 $no_table_net
connect $set_term B  $dropped_next
connect $set_term Y  $set_term_net

[$dropped_reg findITerm D] disconnect
connect $dropped_reg D $set_term_net

# ------------------------------------------------------------------------------
#  Placement on filler sites
# ------------------------------------------------------------------------------
# Each gate goes to the nearest run of fillers wide enough for it, measured
# from the middle of the pins that it joins. The fillers under it are removed,
# because no site is empty in the filled layout. No other cell moves.
proc pin_centre {nets skip} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $skip || [$inst getPlacementStatus] eq "NONE"} continue
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc filler_runs {} {
    set rows [dict create]
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set runs {}
    dict for {y fillers} $rows {
        set run {}
        foreach filler [lsort -integer -index 0 $fillers] {
            lassign $filler x0 x1 inst
            if {[llength $run] && $x0 == [lindex $run 1]} {
                lset run 1 $x1
                lset run 3 [concat [lindex $run 3] [list $inst]]
            } else {
                if {[llength $run]} { lappend runs $run }
                set run [list $x0 $x1 $y [list $inst]]
            }
        }
        if {[llength $run]} { lappend runs $run }
    }
    return $runs
}

proc row_at {y} {
    foreach row [[block] getRows] {
        if {[[$row getBBox] yMin] == $y} { return $row }
    }
    error "eco: no row at y $y"
}

set removed_fillers {}

proc place_on_fillers {inst centre} {
    lassign $centre target_x target_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set site [[lindex [[block] getRows] 0] getSite]
    set pitch [$site getWidth]

    set best {}
    foreach run [filler_runs] {
        lassign $run x0 x1 y
        if {$x1 - $x0 < $width} continue
        set x [expr {$target_x - $width / 2}]
        set x [expr {max($x0, min($x, $x1 - $width))}]
        set x [expr {$x0 + (($x - $x0) / $pitch) * $pitch}]
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x $y [lindex $run 3]] }
    }
    if {![llength $best]} { error "eco: no filler run holds [$inst getName]" }
    lassign $best cost x y fillers

    foreach filler $fillers {
        set box [$filler getBBox]
        if {[$box xMax] <= $x || [$box xMin] >= $x + $width} continue
        lappend ::removed_fillers [$filler getName]
        odb::dbInst_destroy $filler
    }
    $inst setOrient [[row_at $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco: %s at (%.3f, %.3f) um, %.2f um from its pins" \
        [$inst getName] [to_um $x] [to_um $y] [to_um $cost]]
}

place_on_fillers $no_table [pin_centre [list $select2_low $select3_low $select4_low $set_term_net] $no_table]
place_on_fillers $set_term [pin_centre [list $step_next $request_low $no_table_net $dropped_next $set_term_net] $set_term]
puts "eco: fillers removed [llength $removed_fillers]: $removed_fillers"

# ------------------------------------------------------------------------------
#  Incremental route
# ------------------------------------------------------------------------------
# Only the nets that gained or lost a pin lose their wires and are routed again.
set touched [list $no_table_net $set_term_net $dropped_next $step_next $request_low \
                  $select2_low $select3_low $select4_low]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: nets routed again [llength $touched]: [lmap net $touched { $net getName }]"

global_route -end_incremental
detailed_route -top_routing_layer $kit_max_routing_layer \
    -output_drc $flow_dir/reports/eco1.drc.rpt {*}$route_options -verbose 1

# ------------------------------------------------------------------------------
#  Fill and save
# ------------------------------------------------------------------------------
filler_placement $filler_cells
check_placement -verbose

save_stage eco1
report_supply_pins eco1

set record [open $flow_dir/reports/eco1.edits.txt w]
puts $record "cells added: [$no_table getName] [$set_term getName]"
puts $record "fillers removed: [llength $removed_fillers]"
foreach name $removed_fillers { puts $record "  $name" }
puts $record "nets routed again: [llength $touched]"
foreach net $touched { puts $record "  [$net getName]" }
close $record

update_parasitics eco1 extracted
read_modes
report_corners eco1
