# ==============================================================================
#  eco3_reset_crossing.tcl      core reset repair on a routed layout
# ==============================================================================

source [file join [file dirname [info script]] lib.tcl]
foreach settings_file [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : {}}] {
    source $settings_file
}

# The start is the routed and filled database of the release, read in place.
read_corner_libraries
read_db $::env(ECO_START_DB)
define_scenes
read_modes
wire_setup

global_route -start_incremental

# ------------------------------------------------------------------------------
#  Netlist queries
# ------------------------------------------------------------------------------
# The registers keep their RTL names through synthesis and the scan swap,
# with a suffix after '$'.
proc flop {name} {
    set found {}
    foreach inst [[block] getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[regexp {^([^$]*)\$_} $plain -> base] && $base eq $name} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco3: [llength $found] registers named $name" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco3: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco3: net [$net getName] has no cell driver"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "eco3: [$inst getName] has no output"
}

proc buffer_like {inst} {
    regexp {^(INV|BUF)} [[$inst getMaster] getName]
}

set pause_reg        [flop u_register_block.pause]
set request_reg      [flop u_register_block.request]
set pause_capture    [flop u_pause_sync.capture]
set pause_sync       [flop u_pause_sync.sync_out]
set request_capture  [flop u_request_sync.capture]
set request_sync     [flop u_request_sync.sync_out]
set acknowledge      [flop u_core_access.acknowledge]
set acknowledge_sync [flop u_acknowledge_sync.capture]

# Every flop drives only QN and holds its RTL value. The acknowledge's old
# next state is request && !rst, so it gives the reset term to the new
# logic without a reset net of either polarity being traced.
set pause_low       [pin_net $pause_reg QN]
set request_low     [pin_net $request_reg QN]
set pause_captured  [pin_net $pause_capture QN]
set request_seen    [pin_net $request_capture QN]
set request_core    [pin_net $request_sync QN]
set acknowledge_low [pin_net $acknowledge QN]
set request_out     [pin_net $acknowledge D]
set sync_gate       [driver [pin_net $acknowledge_sync D]]

# ------------------------------------------------------------------------------
#  New gates
# ------------------------------------------------------------------------------
proc new_net {name} {
    set net [odb::dbNet_create [block] $name]
    if {$net eq "NULL"} { error "eco3: net $name exists" }
    return $net
}

proc new_cell {master name pins} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco3: cannot make $name of $master" }
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
    lappend ::added $inst
    return $inst
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    return $old
}

set added {}
set touched [list $pause_low $request_low $pause_captured $request_seen $request_core \
                  $acknowledge_low $request_out]

# Synchronizer flops carry the other domain's value with no reset term.
set sync_edits [list pause_in $pause_capture $pause_low pause_carry $pause_sync $pause_captured \
                     request_in $request_capture $request_low request_carry $request_sync $request_seen]
set old_gates {}
foreach {name flop source} $sync_edits {
    set net [new_net eco3_$name]
    new_cell INVx1_ASAP7_75t_R eco3_${name}_inverter [dict create A $source Y $net]
    set old [reconnect $flop D $net]
    lappend old_gates [driver $old]
    lappend touched $net $old
}

# acknowledge <= request && (acknowledge || !rst): the old next state, or the
# request while the acknowledge is up.
set held_net [new_net eco3_request_held]
set next_net [new_net eco3_acknowledge_next]
new_cell NOR2x1_ASAP7_75t_R eco3_request_held_gate [dict create A $request_core B $acknowledge_low Y $held_net]
new_cell OR2x2_ASAP7_75t_R eco3_acknowledge_next_gate [dict create A $request_out B $held_net Y $next_net]
reconnect $acknowledge D $next_net
lappend touched $held_net $next_net

# perform = request && !acknowledge && !rst. The gates that read the low
# acknowledge form perform, and each one's output is joined with the old next
# state for every load that leads to the response, its dropped flag or a
# threshold macro. Loads that lead only to the error counters keep the plain
# perform, because the core reset clears the counters on any edge at which
# it is asserted, and their clear and clock gate paths have no room for the
# reset tree's delay. The register-side synchronizer and scan inputs keep the
# plain acknowledge output.
proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master getType] eq "BLOCK" || [regexp {^ICG} [$master getName]]}
}

proc reaches_beyond_counters {net} {
    set seen [dict create]
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[sequential $inst]} {
                set plain [string map {\\ {}} [$inst getName]]
                if {![regexp {^u_core_access[.](gen_error_count|u_counter_gate)} $plain]} { return 1 }
                continue
            }
            lappend stack [output_net $inst]
        }
        if {[llength [$net getBTerms]]} { return 1 }
    }
    return 0
}

set perform_gates {}
foreach iterm [$acknowledge_low getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || $inst in $added || $inst eq $sync_gate || $pin eq "SI"} continue
    if {![regexp {^AND2x} [[$inst getMaster] getName]]} {
        error "eco3: the low acknowledge feeds [$inst getName] of [[$inst getMaster] getName], not a perform gate"
    }
    lappend perform_gates $inst
}
if {![llength $perform_gates]} { error "eco3: no gate forms perform from the acknowledge" }

# The reset term is the old next state's other input, which is !rst, taken
# at the root of its buffer chain, since the buffered copies reach the gate
# too late for the threshold macros' write enables.
set next_gate [driver $request_out]
if {![regexp {^AND2x} [[$next_gate getMaster] getName]]} {
    error "eco3: the acknowledge's next state comes from [[$next_gate getMaster] getName], not AND2"
}
set running {}
foreach pin {A B} {
    set net [pin_net $next_gate $pin]
    set source [driver $net]
    if {[regexp {^INV} [[$source getMaster] getName]] && [pin_net $source A] eq $request_core} continue
    lappend running $net
}
if {[llength $running] != 1} { error "eco3: no single reset input at [$next_gate getName]" }
set running [lindex $running 0]
while {[regexp {^BUF} [[[driver $running] getMaster] getName]]} {
    set running [pin_net [driver $running] A]
}
puts "eco3: reset term !rst from [$running getName], driven by [[driver $running] getName]"

set index 0
foreach gate $perform_gates {
    set perform [output_net $gate]
    set loads {}
    foreach iterm [$perform getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[sequential $inst] || [reaches_beyond_counters [output_net $inst]]} {
            lappend loads [list $inst [[$iterm getMTerm] getName]]
        }
    }
    set gated [new_net eco3_perform_$index]
    new_cell AND2x2_ASAP7_75t_R eco3_perform_gate_$index [dict create A $perform B $running Y $gated]
    foreach load $loads {
        lassign $load inst pin
        reconnect $inst $pin $gated
        puts "eco3: [$inst getName]/$pin reads [$gated getName]"
    }
    lappend touched $perform $gated $running
    incr index
}

# The old reset gates of the synchronizers are left without a load, and so is
# any buffer or inverter that fed only them.
set removed {}
while {[llength $old_gates]} {
    set gate [lindex $old_gates 0]
    set old_gates [lrange $old_gates 1 end]
    if {[llength [[output_net $gate] getITerms]] > 1} { error "eco3: [$gate getName] still has loads" }
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal]} continue
        if {$net ni $touched} { lappend touched $net }
        if {[llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
            set source [driver $net]
            if {[buffer_like $source]} { lappend old_gates $source }
        }
    }
    lappend removed [$gate getName]
    odb::dbInst_destroy $gate
}
foreach net $touched {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        set touched [lsearch -all -inline -not -exact $touched $net]
        odb::dbNet_destroy $net
    }
}
puts "eco3: gates removed [llength $removed]: $removed"

# ------------------------------------------------------------------------------
#  Placement on filler sites
# ------------------------------------------------------------------------------
# Each gate goes to the nearest run of fillers wide enough for it, measured
# from the middle of the cells that it joins, and the fillers under it are
# removed. No other cell moves.
proc joined_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            set box [$cell getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc place_on_fillers {inst} {
    lassign [joined_centre $inst] target_x target_y
    set width [[$inst getMaster] getWidth]
    set pitch [[[lindex [[block] getRows] 0] getSite] getWidth]
    set rows [dict create]
    foreach filler [[block] getInsts] {
        if {![[$filler getMaster] isFiller]} continue
        set box [$filler getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $filler]
    }

    set best {}
    dict for {y fillers} $rows {
        set run {}
        foreach filler [concat [lsort -integer -index 0 $fillers] {{-1 -1 {}}}] {
            lassign $filler x0 x1 cell
            if {[llength $run] && $x0 == [lindex $run 1]} {
                lset run 1 $x1
                lset run 2 [concat [lindex $run 2] [list $cell]]
                continue
            }
            if {[llength $run]} {
                lassign $run start end cells
                if {$end - $start >= $width} {
                    set x [expr {max($start, min($target_x - $width / 2, $end - $width))}]
                    set x [expr {$start + (($x - $start) / $pitch) * $pitch}]
                    set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
                    if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x $y $cells] }
                }
            }
            set run [list $x0 $x1 [list $cell]]
        }
    }
    if {![llength $best]} { error "eco3: no filler run holds [$inst getName]" }
    lassign $best cost x y fillers

    foreach filler $fillers {
        set box [$filler getBBox]
        if {[$box xMax] <= $x || [$box xMin] >= $x + $width} continue
        lappend ::removed_fillers [$filler getName]
        odb::dbInst_destroy $filler
    }
    foreach row [[block] getRows] {
        if {[[$row getBBox] yMin] == $y} { $inst setOrient [$row getOrient] }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco3: %s at (%.3f, %.3f) um, %.2f um from its cells" \
        [$inst getName] [to_um $x] [to_um $y] [to_um $cost]]
}

set removed_fillers {}
foreach inst $added { place_on_fillers $inst }
puts "eco3: fillers removed [llength $removed_fillers]"

# ------------------------------------------------------------------------------
#  Incremental route
# ------------------------------------------------------------------------------
# Only the nets that gained or lost a pin lose their wires and are routed again.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco3: nets routed again [llength $touched]: [lmap net $touched { $net getName }]"

global_route -end_incremental
detailed_route -top_routing_layer $kit_max_routing_layer \
    -output_drc $flow_dir/reports/eco3.drc.rpt {*}$route_options -verbose 1

# ------------------------------------------------------------------------------
#  Fill and save
# ------------------------------------------------------------------------------
filler_placement $filler_cells
check_placement -verbose

save_stage eco3
report_supply_pins eco3

set record [open $flow_dir/reports/eco3.edits.txt w]
puts $record "cells added: [llength $added]"
foreach inst $added { puts $record "  [$inst getName] [[$inst getMaster] getName]" }
puts $record "cells removed: [llength $removed]"
foreach name $removed { puts $record "  $name" }
puts $record "fillers removed: [llength $removed_fillers]"
puts $record "nets routed again: [llength $touched]"
foreach net $touched { puts $record "  [$net getName]" }
close $record

update_parasitics eco3 extracted
read_modes
report_corners eco3
