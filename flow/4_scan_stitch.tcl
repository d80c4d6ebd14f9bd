# ==============================================================================
#  4_scan_stitch.tcl            scan chains by location, scan_en tree
# ==============================================================================

source [file join [file dirname [info script]] lib.tcl]

load_stage 3_global_place

proc centre {inst} {
    set box [$inst getBBox]
    list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc new_buffer {name master location} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    lassign $location x y
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# ------------------------------------------------------------------------------
#  Clock domain of each scan flip-flop
# ------------------------------------------------------------------------------
# The clock pin's net is followed back through clock gates and buffers to a
# clock port. The tree is not built yet, so the walk is short.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set net [$iterm getNet] }
        }
    }
    return ""
}

set domains [dict create core_clk {} reg_clk {}]
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port $inst]
    if {![dict exists $domains $clock]} { error "[$inst getName] is clocked from '$clock'" }
    dict lappend domains $clock [list $inst {*}[centre $inst]]
}

# ------------------------------------------------------------------------------
#  Chains
# ------------------------------------------------------------------------------
# Each domain gets chains in proportion to its flip-flops, reg_clk at least
# one; reg_clk takes the highest scan port numbers. A domain is cut into
# vertical strips of equal count, one chain each, and each strip is walked in
# horizontal bands from south to north, turning at the end of every band.
set core_count [llength [dict get $domains core_clk]]
set reg_count  [llength [dict get $domains reg_clk]]
set reg_chains [expr {max(1, round(double($scan_chains) * $reg_count / ($core_count + $reg_count)))}]
set chain_clock {}
for {set index 0} {$index < $scan_chains} {incr index} {
    lappend chain_clock [expr {$index < $scan_chains - $reg_chains ? "core_clk" : "reg_clk"}]
}

proc snake {flops} {
    set banded {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int(floor($y / $::scan_band))}]
        lappend banded [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -index 0 -integer [lsort -index 1 -real $banded]] { lindex $entry 2 }
}

proc stitch {index order} {
    set in_net [[[block] findBTerm "scan_in\[$index\]"] getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create [block] "scan_in\[$index\]"]
        [[block] findBTerm "scan_in\[$index\]"] connect $in_net
    }
    set previous $in_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # The output port loses its tie-off and gets a buffer from the last stage.
    set port [[block] findBTerm "scan_out\[$index\]"]
    set out_net [$port getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create [block] "scan_out\[$index\]"]
        $port connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { release_driver $iterm }
    }
    set last [lindex $order end]
    set buffer [new_buffer scan_out_buffer_$index BUFx2_ASAP7_75t_R [centre $last]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
}

# A driver that fed only the port goes, and so does whatever fed only it.
proc release_driver {iterm} {
    set inst [$iterm getInst]
    $iterm disconnect
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} return
    }
    set inputs {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set rest [$net getITerms]
        if {[llength $rest] == 1 && [[lindex $rest 0] isOutputSignal] && ![llength [$net getBTerms]]} {
            release_driver [lindex $rest 0]
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
}

set record [open $flow_dir/scan_chains.txt w]
set index 0
foreach clock {core_clk reg_clk} {
    set flops [lsort -real -index 1 [dict get $domains $clock]]
    set count [expr {$clock eq "core_clk" ? $scan_chains - $reg_chains : $reg_chains}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * [llength $flops] / $count}]
        set last  [expr {($strip + 1) * [llength $flops] / $count - 1}]
        set order [snake [lrange $flops $first $last]]
        stitch $index $order
        puts $record "chain $index $clock [llength $order]"
        foreach inst $order { puts $record "  [$inst getName]" }
        puts "scan chain $index: $clock, [llength $order] flip-flops"
        incr index
    }
}
close $record

# ------------------------------------------------------------------------------
#  scan_en tree
# ------------------------------------------------------------------------------
# Sinks are grouped by place, scan_fanout a buffer, level by level up to the
# port, with each buffer at the centre of its group.
proc groups {items} {
    set count  [llength $items]
    set strips [expr {max(1, int(ceil(sqrt(double($count) / $::scan_fanout))))}]
    set items  [lsort -real -index 1 $items]
    set found  {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lsort -real -index 2 [lrange $items \
            [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]]
        for {set at 0} {$at < [llength $part]} {incr at $::scan_fanout} {
            lappend found [lrange $part $at [expr {$at + $::scan_fanout - 1}]]
        }
    }
    return $found
}

set port_net [[block] findNet scan_en]
set sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list $iterm {*}[centre [$iterm getInst]]] }
}
set level 0
set buffers 0
while {[llength $sinks] > $scan_fanout} {
    set next {}
    foreach group [groups $sinks] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        set buffer [new_buffer scan_en_buffer_${level}_$buffers $scan_buffer [list $x $y]]
        set net [odb::dbNet_create [block] scan_en_net_${level}_$buffers]
        [$buffer findITerm Y] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $port_net
        lappend next [list [$buffer findITerm A] $x $y]
        incr buffers
    }
    set sinks $next
    incr level
}
puts "scan_en: $buffers buffers in $level levels"

save_stage 4_scan_stitch
