# ==============================================================================
#  check_floorplan.tcl          floorplan and scan rules on a layout stage
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

# A layout of its own reads its settings over the shared ones, in the order
# given. The make rules export FLOW_SETTINGS empty for the 1.x layouts.
set derivative [expr {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""}]
foreach settings_file [expr {$derivative ? $::env(FLOW_SETTINGS) : {}}] { source $settings_file }

set stage   $::env(FLOW_STAGE)
set def     [expr {[info exists ::env(FLOW_CHECK_DEF)] ? $::env(FLOW_CHECK_DEF) : "$flow_dir/$stage.def"}]
set results $flow_dir/check_$stage.txt

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set passed 0
set failed 0
set lines  {}
proc verdict {ok name detail} {
    if {$ok} { incr ::passed } else { incr ::failed }
    lappend ::lines [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc um {dbu} { expr {double($dbu) / $::dbu} }
proc rect {b} {
    list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]
}
proc box {object} { rect [$object getBBox] }
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
proc area {b} { expr {([lindex $b 2] - [lindex $b 0]) * ([lindex $b 3] - [lindex $b 1])} }

set die  [rect [$block getDieArea]]
set core [rect [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set die_w [expr {$die_x2 - $die_x1}]
set die_h [expr {$die_y2 - $die_y1}]

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------
lassign $die_size fixed_w fixed_h
verdict [expr {$die_x1 == 0 && $die_y1 == 0 && abs($die_w - $fixed_w) < 0.0005 && abs($die_h - $fixed_h) < 0.0005}] \
    "outline" [format "%.3f x %.3f um against %.3f x %.3f" $die_w $die_h $fixed_w $fixed_h]
verdict [expr {abs($die_w / $die_h - $aspect) < 0.01}] "aspect ratio" \
    [format "%.3f against %.1f, wide" [expr {$die_w / $die_h}] $aspect]

# ------------------------------------------------------------------------------
#  Layers
# ------------------------------------------------------------------------------
set extra {}
foreach name {M8 M9 V7 V8} {
    if {[$tech findLayer $name] ne "NULL"} { lappend extra $name }
}
verdict [expr {![llength $extra]}] "no M8, M9 in the kit" [expr {[llength $extra] ? "found $extra" : "seven layers"}]

verdict [expr {$signal_layers eq "M2-M7"}] "signal layers" $signal_layers
set clock_top [lindex [split $clock_layers -] 1]
verdict [expr {$clock_top eq "M7"}] "clock layers" $clock_layers

set tracked {}
foreach grid [$block getTrackGrids] { lappend tracked [[$grid getTechLayer] getName] }
set tracked [lsort -unique $tracked]
set missing [lmap name $layers_used { if {$name in $tracked} continue; set name }]
set above [lmap name $tracked { if {$name ni {M8 M9}} continue; set name }]
verdict [expr {![llength $missing] && ![llength $above]}] "tracks on M1-M7, not M8-M9" $tracked

# Wires as written in the DEF: signal nets on M2-M7, supply nets on M1-M7
set section ""
set signal_layer_names {}
set supply_layer_names {}
set file [open $def]
while {[gets $file line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} continue
    if {[regexp {^END (SPECIALNETS|NETS)} $line]} { set section "" ; continue }
    if {$section eq ""} continue
    # A lone point with a via names the via's lower layer and draws no wire.
    if {$section eq "NETS" && [regexp {(?:ROUTED|NEW) M1 (?:TAPER )?\( [^)]* \) VIA} $line]} continue
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (M\d+|Pad)} $line] {
        if {$section eq "NETS"} { lappend signal_layer_names $layer } else { lappend supply_layer_names $layer }
    }
}
close $file
set signal_layer_names [lsort -unique $signal_layer_names]
set supply_layer_names [lsort -unique $supply_layer_names]
set bad [lmap name $signal_layer_names { if {$name in {M2 M3 M4 M5 M6 M7}} continue; set name }]
verdict [expr {![llength $bad]}] "signal wires on M2-M7" [expr {[llength $signal_layer_names] ? $signal_layer_names : "none routed"}]
set bad [lmap name $supply_layer_names { if {$name in $layers_used} continue; set name }]
verdict [expr {![llength $bad]}] "supply wires on M1-M7" $supply_layer_names

# ------------------------------------------------------------------------------
#  Utilization at the floorplan
# ------------------------------------------------------------------------------
set keepout {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set keepout [box $blockage] }
}
if {![llength $keepout]} {
    verdict 0 "keep-out blockage" "none in the DEF"
    set keepout [list $die_x2 $die_y2 $die_x2 $die_y2]
}

set cells  0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} continue
    set a [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macros [expr {$macros + $a}] } else { set cells [expr {$cells + $a}] }
}
set inside [list [expr {max([lindex $keepout 0], [lindex $core 0])}] [expr {max([lindex $keepout 1], [lindex $core 1])}] \
                 [expr {min([lindex $keepout 2], [lindex $core 2])}] [expr {min([lindex $keepout 3], [lindex $core 3])}]]
set ratio [expr {($cells + $macros) / ([area $core] - [area $inside])}]
if {$stage eq "1_floorplan" && $derivative} {
    # The derivative's outline is fixed, so only an overfull core fails.
    set ceiling [expr {$utilization + $fit_margin}]
    verdict [expr {$ratio <= $ceiling}] "utilization" \
        [format "%.4f at most %.3f (cells %.0f, macros %.0f um2)" $ratio $ceiling $cells $macros]
} elseif {$stage eq "1_floorplan"} {
    verdict [expr {abs($ratio - $utilization) <= 0.02}] "utilization" \
        [format "%.3f against %.2f (cells %.0f, macros %.0f um2)" $ratio $utilization $cells $macros]
} else {
    lappend lines [format "%-4s %-26s %.3f (cells %.0f, macros %.0f um2)" INFO utilization $ratio $cells $macros]
}

# ------------------------------------------------------------------------------
#  Keep-out
# ------------------------------------------------------------------------------
lassign $keepout kx1 ky1 kx2 ky2
set share [expr {[area $keepout] / ($die_w * $die_h)}]
set at_least [expr {[info exists keepout_rule] && $keepout_rule eq "at_least"}]
if {$at_least} {
    verdict [expr {$share >= $keepout_share - 1e-9 && $kx2 == $die_x2 && $ky2 == $die_y2}] "keep-out in NE corner" \
        [format "%.3f%% of the outline, at least %.1f%%, at %.3f %.3f - %.3f %.3f" \
            [expr {100 * $share}] [expr {100 * $keepout_share}] {*}$keepout]
} else {
    verdict [expr {abs($share - $keepout_share) < 0.005 && $kx2 == $die_x2 && $ky2 == $die_y2}] "keep-out in NE corner" \
        [format "%.1f%% of the outline at %.2f %.2f - %.2f %.2f" [expr {100 * $share}] {*}$keepout]
}

# The keep-out's corner as the floorplan derives it from the fixed outline
set side [expr {sqrt($keepout_share)}]
set fixed_kw [expr {round($side * $fixed_w / $grid_x) * $grid_x}]
set fixed_kh [expr {round($side * $fixed_h / $grid_y) * $grid_y}]
if {$at_least} {
    while {$fixed_kw * $fixed_kh < $keepout_share * $fixed_w * $fixed_h - 1e-9} {
        set fixed_kw [expr {$fixed_kw + $grid_x}]
    }
}
set fixed_kx [expr {$fixed_w - $fixed_kw}]
set fixed_ky [expr {$fixed_h - $fixed_kh}]
verdict [expr {abs($kx1 - $fixed_kx) < 0.0005 && abs($ky1 - $fixed_ky) < 0.0005}] "keep-out corner" \
    [format "%.3f %.3f against %.3f %.3f" $kx1 $ky1 $fixed_kx $fixed_ky]

set blocked {}
foreach obstruction [$block getObstructions] {
    if {[overlaps [box $obstruction] $keepout] && [area [box $obstruction]] >= [area $keepout] - 1e-6} {
        lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
    }
}
set open [lmap name $keepout_layers { if {$name in $blocked} continue; set name }]
verdict [expr {![llength $open]}] "keep-out routing blocked" [expr {[llength $open] ? "open on $open" : [lsort $blocked]}]

set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box $inst] $keepout]} { lappend intruders [$inst getName] }
}
verdict [expr {![llength $intruders]}] "no cell in the keep-out" "[llength $intruders] [lrange $intruders 0 3]"

set rows {}
foreach row [$block getRows] {
    if {[overlaps [box $row] $keepout]} { lappend rows [$row getName] }
}
verdict [expr {![llength $rows]}] "no row in the keep-out" "[llength $rows] [lrange $rows 0 3]"

set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set b [list [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]
            if {![overlaps $b $keepout]} continue
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                set name [[$via getBottomLayer] getName]
            } else {
                set name [[$sbox getTechLayer] getName]
            }
            if {$name in $keepout_layers} { incr shapes }
        }
    }
}
verdict [expr {!$shapes}] "no M1-M5 supply in keep-out" "$shapes shapes"

set pins_inside {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        if {[overlaps [box $bpin] $keepout]} { lappend pins_inside [$bterm getName] }
    }
}
verdict [expr {![llength $pins_inside]}] "no signal pin in keep-out" $pins_inside

# ------------------------------------------------------------------------------
#  Pin sides
# ------------------------------------------------------------------------------
proc side {bterm} {
    set b [box [lindex [$bterm getBPins] 0]]
    lassign $b x1 y1 x2 y2
    if {$x1 <= $::die_x1 + 0.01} { return west }
    if {$x2 >= $::die_x2 - 0.01} { return east }
    if {$y1 <= $::die_y1 + 0.01} { return south }
    if {$y2 >= $::die_y2 - 0.01} { return north }
    return inside
}

set groups {
    framer   west  {in_data* in_valid in_ready}
    label    east  {out_data* out_sob out_valid out_ready}
    register south {cfg_*}
    clock    south {core_clk reg_clk core_rst_n reg_rst_n}
    test     south {scan_en test_mode scan_in* scan_out*}
}
set placed_pins 0
foreach {group want patterns} $groups {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
        if {!$match || [$bterm getSigType] in {POWER GROUND}} continue
        incr count
        if {![llength [$bterm getBPins]]} { lappend wrong "$name unplaced"; continue }
        set where [side $bterm]
        set b [box [lindex [$bterm getBPins] 0]]
        if {$where ne $want} { lappend wrong "$name $where" }
        if {$group eq "label" && [lindex $b 3] > $ky1} { lappend wrong "$name above the keep-out" }
        if {$group eq "clock" && abs(([lindex $b 0] + [lindex $b 2]) / 2 - ($die_x1 + $die_x2) / 2) > 0.1 * $die_w} {
            lappend wrong "$name off the middle"
        }
    }
    incr placed_pins $count
    verdict [expr {$count && ![llength $wrong]}] "pins $group $want" "$count pins [lrange $wrong 0 3]"
}
set signal_ports 0
foreach bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports } }
verdict [expr {$placed_pins == $signal_ports}] "every port in a group" "$placed_pins of $signal_ports"

# Side and place along the edge of every signal pin of a released DEF, or the
# entries that could not be read
proc released_pins {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set pins [dict create]
    set unread {}
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]
        || ![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> width height]
        || ![regexp {\nPINS (\d+) ;\n(.*?)\nEND PINS} $text -> count section]} {
        return [list $pins [list "no outline or pins"]]
    }
    set entries {}
    set entry ""
    foreach line [split $section \n] {
        append entry $line " "
        if {[string match "*;" [string trim $line]]} { lappend entries $entry; set entry "" }
    }
    if {[string trim $entry] ne "" || [llength $entries] != $count} {
        lappend unread "[llength $entries] of $count entries"
    }
    foreach entry $entries {
        if {![regexp {^\s*- (\S+) } $entry -> name]} { lappend unread [string range [string trim $entry] 0 40]; continue }
        if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
        if {![regexp {\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> x1 y1 x2 y2]
            || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> x y]} {
            lappend unread $name
            continue
        }
        set x1 [expr {double($x + $x1) / $units}]
        set x2 [expr {double($x + $x2) / $units}]
        set y1 [expr {double($y + $y1) / $units}]
        set y2 [expr {double($y + $y2) / $units}]
        set width_um  [expr {double($width) / $units}]
        set height_um [expr {double($height) / $units}]
        if {$x1 <= 0.01} {
            set where west
        } elseif {$x2 >= $width_um - 0.01} {
            set where east
        } elseif {$y1 <= 0.01} {
            set where south
        } elseif {$y2 >= $height_um - 0.01} {
            set where north
        } else {
            lappend unread "$name inside"
            continue
        }
        set along [expr {$where in {south north} ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
        dict set pins $name [list $where $along]
    }
    list $pins $unread
}

# A derivative keeps the side of every signal pin of the released floorplan
# and its order along each edge.
if {$derivative} {
    set released [expr {[info exists ::env(FLOW_PIN_DEF)] ? $::env(FLOW_PIN_DEF) : ""}]
    if {$released eq "" || ![file readable $released]} {
        verdict 0 "pins on released sides" "no released DEF '$released'"
        verdict 0 "pin order along edges" "no released DEF '$released'"
    } else {
        lassign [released_pins $released] reference unread
        set wrong [lmap name $unread { string cat "unread " $name }]
        set edges [dict create south {} west {} north {} east {}]
        set checked 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            if {![dict exists $reference $name]} { lappend wrong "$name not released"; continue }
            incr checked
            if {![llength [$bterm getBPins]]} { lappend wrong "$name unplaced"; continue }
            lassign [dict get $reference $name] want along
            set where [side $bterm]
            if {$where ne $want} { lappend wrong "$name $where"; continue }
            lassign [box [lindex [$bterm getBPins] 0]] x1 y1 x2 y2
            set here [expr {$where in {south north} ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
            dict lappend edges $where [list $here $along $name]
        }
        if {$checked != [dict size $reference]} { lappend wrong "$checked of [dict size $reference] released" }
        verdict [expr {![llength $wrong]}] "pins on released sides" "$checked pins [lrange $wrong 0 3]"

        set swapped {}
        set counts {}
        dict for {edge pins} $edges {
            set previous ""
            foreach pin [lsort -real -index 0 $pins] {
                if {$previous ne "" && [lindex $pin 1] < [lindex $previous 1]} {
                    lappend swapped "[lindex $previous 2]/[lindex $pin 2] $edge"
                }
                set previous $pin
            }
            lappend counts "$edge [llength $pins]"
        }
        verdict [expr {![llength $swapped]}] "pin order along edges" \
            [expr {[llength $swapped] ? "[llength $swapped] [lrange $swapped 0 1]" : [join $counts ", "]}]
    }

    set high {}
    set top 0.0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]] || [side $bterm] ne "east"} continue
        set y2 [lindex [box [lindex [$bterm getBPins] 0]] 3]
        set top [expr {max($top, $y2)}]
        if {$y2 > $ky1} { lappend high [$bterm getName] }
    }
    verdict [expr {![llength $high]}] "east pins below keep-out" \
        [format "highest at %.3f um, keep-out from %.3f %s" $top $ky1 [lrange $high 0 3]]
}

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
proc is_read {name} {
    foreach pattern $::read_pins { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# Placed read and write pin centres give the side each faces.
proc facing {inst} {
    set read_y 0.0
    set read_x 0.0
    set reads 0
    set write_y 0.0
    set writes 0
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set b [box $iterm]
        set y [expr {([lindex $b 1] + [lindex $b 3]) / 2}]
        if {[is_read $name]} {
            set read_y [expr {$read_y + $y}]
            set read_x [expr {$read_x + ([lindex $b 0] + [lindex $b 2]) / 2}]
            incr reads
        } else {
            set write_y [expr {$write_y + $y}]
            incr writes
        }
    }
    set read_y  [expr {$read_y / $reads}]
    set write_y [expr {$write_y / max(1, $writes)}]
    list [expr {$read_y < $write_y ? "south" : "north"}] [expr {$read_x / $reads}] $read_y
}

set stages {}
set tables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $stage_macro} { lappend stages $inst }
    if {$master eq $table_macro} { lappend tables $inst }
}
set stage_count [expr {[info exists stage_rows] ? [tcl::mathop::+ {*}$stage_rows] : 16}]
verdict [expr {[llength $stages] == $stage_count && [llength $tables] == 4}] "macro count" \
    "[llength $stages] $stage_macro, [llength $tables] $table_macro"

# Legal macros: fixed, inside the core, on the placement grid, apart
set grid_dbu [expr {round($grid_x * $dbu)}]
set illegal {}
set macros [concat $stages $tables]
foreach inst $macros {
    lassign [box $inst] x1 y1 x2 y2
    lassign [$inst getOrigin] origin_x origin_y
    set inside [expr {$x1 >= [lindex $core 0] && $y1 >= [lindex $core 1] && $x2 <= [lindex $core 2] && $y2 <= [lindex $core 3]}]
    if {![$inst isFixed] || !$inside || $origin_x % $grid_dbu} { lappend illegal [$inst getName] }
}
foreach first $macros {
    foreach second [lrange $macros [lsearch -exact $macros $first]+1 end] {
        if {[overlaps [box $first] [box $second]]} { lappend illegal "[$first getName]/[$second getName]" }
    }
}
verdict [expr {![llength $illegal]}] "macros fixed, inside, apart" "[llength $illegal] [lrange $illegal 0 1]"

if {[info exists stage_rows]} {
    # Every stage macro reads north into the channel above its row.
    set wrong {}
    foreach inst $stages {
        lassign [facing $inst] face
        if {$face ne "north"} { lappend wrong "[$inst getName] reads $face" }
    }
    verdict [expr {![llength $wrong]}] "stage macros read north" "[llength $wrong] [lrange $wrong 0 1]"

    # Rows of stage macros whose heights overlap, south to north
    set field [lmap inst $stages { box $inst }]
    set rows {}
    foreach macro [lsort -real -index 1 $field] {
        lassign $macro x1 y1 x2 y2
        if {[llength $rows] && $y1 < [lindex $rows end 3]} {
            lassign [lindex $rows end] west bottom east top count
            lset rows end [list [expr {min($west, $x1)}] $bottom [expr {max($east, $x2)}] [expr {max($top, $y2)}] [incr count]]
        } else {
            lappend rows [list $x1 $y1 $x2 $y2 1]
        }
    }
    set counts [lmap row $rows { lindex $row 4 }]
    verdict [expr {$counts eq $stage_rows}] "stage rows" \
        "$counts against $stage_rows, at [lmap row $rows { format %.3f [lindex $row 1] }] um"

    # Channels above each row, to the next row or the core's top edge
    set channels {}
    set widths {}
    set narrow 0
    foreach row $rows next [lrange $rows 1 end] {
        lassign $row west bottom east top
        set ceiling [expr {$next eq "" ? [lindex $core 3] : [lindex $next 1]}]
        set width [expr {round(($ceiling - $top) * 1000) / 1000.0}]
        if {$width < $stage_channel} { incr narrow }
        lappend widths [format %.3f $width]
        lappend channels [list $west $top $east $ceiling]
    }
    verdict [expr {[llength $rows] && !$narrow}] "stage channels" "[join $widths] um, at least $stage_channel"

    # An end is closed where macros or the keep-out cover the channel's whole
    # height within a channel width of the row's end, or where the row meets
    # the core's edge.
    set blockers [lmap inst $macros { box $inst }]
    lappend blockers $keepout
    set ends {}
    set closed 0
    foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        set open {}
        foreach end {west east} {
            if {$end eq "west"} {
                set strip [list [expr {max($x1 - $stage_channel, [lindex $core 0])}] $y1 $x1 $y2]
            } else {
                set strip [list $x2 $y1 [expr {min($x2 + $stage_channel, [lindex $core 2])}] $y2]
            }
            if {[lindex $strip 2] - [lindex $strip 0] < $grid_x} continue
            set spans {}
            foreach blocker $blockers {
                if {[overlaps $blocker $strip]} { lappend spans [list [lindex $blocker 1] [lindex $blocker 3]] }
            }
            set reach $y1
            foreach span [lsort -real -index 0 $spans] {
                lassign $span low high
                if {$low > $reach} break
                set reach [expr {max($reach, $high)}]
            }
            if {$reach < $y2} { lappend open $end }
        }
        if {![llength $open]} { incr closed; set open closed }
        lappend ends "[expr {[llength $ends] + 1}] [join $open { }]"
    }
    verdict [expr {[llength $channels] && !$closed}] "stage channel ends open" [join $ends ", "]

    if {[llength $rows]} {
        lassign [lindex $rows end] west bottom east top
        verdict [expr {$east <= $kx1}] "top row west of keep-out" [format "ends at %.3f um, keep-out from %.3f" $east $kx1]
    } else {
        verdict 0 "top row west of keep-out" "no stage row"
    }
} else {
    # A stage macro's read side must look across a channel at a macro of its
    # column whose read side looks back; the write side faces none that reads.
    set wrong {}
    foreach inst $stages {
        lassign [facing $inst] face
        lassign [box $inst] x1 y1 x2 y2
        set nearest ""
        set gap 1e9
        foreach other $stages {
            if {$other eq $inst} continue
            lassign [box $other] ox1 oy1 ox2 oy2
            if {$ox2 <= $x1 || $ox1 >= $x2} continue
            set distance [expr {$face eq "south" ? $y1 - $oy2 : $oy1 - $y2}]
            if {$distance > 0 && $distance < $gap} { set gap $distance; set nearest $other }
        }
        if {$nearest eq "" || [lindex [facing $nearest] 0] eq $face} {
            lappend wrong "[$inst getName] reads $face"
        }
        if {$x2 > $kx1} { lappend wrong "[$inst getName] reaches the keep-out" }
    }
    verdict [expr {![llength $wrong]}] "stage macros face channels" "[llength $wrong] [lrange $wrong 0 1]"
}

set wrong {}
set centres {}
foreach inst $tables {
    lassign [facing $inst] face read_x read_y
    lappend centres [list $read_x $read_y]
    lassign [box $inst] x1 y1 x2 y2
    set towards [expr {$face eq "south" ? -1 : 1}]
    set partner 0
    foreach other $tables {
        if {$other eq $inst} continue
        lassign [box $other] ox1 oy1 ox2 oy2
        if {$ox2 <= $x1 || $ox1 >= $x2} continue
        if {($oy1 + $oy2 - $y1 - $y2) * $towards > 0 && [lindex [facing $other] 0] ne $face} { set partner 1 }
    }
    if {!$partner} { lappend wrong "[$inst getName] reads $face" }
}
set spread 0.0
foreach a $centres {
    foreach b $centres {
        set spread [expr {max($spread, hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]))}]
    }
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap c $centres {lindex $c 0}]] / max(1, [llength $centres])}]
verdict [expr {![llength $wrong] && $spread <= 50 && $centre_x < ($die_x1 + $die_x2) / 2}] "threshold macros" \
    [format "read pins within %.1f um, allocator at x %.1f, %s" $spread $centre_x [lrange $wrong 0 1]]

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------
proc excluded {name} {
    foreach pattern $::scan_keep_out { if {[string match $pattern $name]} { return 1 } }
    return 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# The clock port behind a clock pin, through gates and buffers
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set net "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set net [$iterm getNet] }
        }
    }
    return ""
}

# Loads of a net, looking through buffers and inverters
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_of [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    return $found
}

set scan_flops {}
set plain_left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { lappend scan_flops [$inst getName] }
    if {[regexp {^DFFHQN} $master] && ![excluded [$inst getName]]} { lappend plain_left [$inst getName] }
}
set stitched [expr {$stage ni {1_floorplan 2_scan_swap 3_global_place}}]
if {$stage ne "1_floorplan"} {
    verdict [expr {![llength $plain_left]}] "flip-flops swapped" "[llength $scan_flops] scan, [llength $plain_left] plain left"
}

if {$stitched} {
    set seen [dict create]
    set domains {}
    set problems {}
    for {set index 0} {$index < $scan_chains} {incr index} {
        set port [$block findBTerm "scan_in\[$index\]"]
        set net [$port getNet]
        set length 0
        set clocks {}
        set last ""
        while {1} {
            set hits {}
            foreach load [loads_of $net] {
                if {[string match *BTerm* $load]} {
                    if {[string match scan_out* [$load getName]]} { lappend hits [list port [$load getName]] }
                } elseif {[[$load getMTerm] getName] eq "SI"} {
                    lappend hits [list flop [$load getInst]]
                }
            }
            if {[llength $hits] != 1} { lappend problems "chain $index forks or ends after $length"; break }
            lassign [lindex $hits 0] kind object
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$index\]"} { lappend problems "chain $index ends at $object" }
                break
            }
            set name [$object getName]
            if {[dict exists $seen $name]} { lappend problems "chain $index loops at $name"; break }
            dict set seen $name $index
            lappend clocks [clock_of $object]
            set last $name
            incr length
            set net [[$object findITerm QN] getNet]
            if {$net eq "NULL"} { lappend problems "chain $index open at $name"; break }
        }
        set clocks [lsort -unique $clocks]
        if {[llength $clocks] != 1} { lappend problems "chain $index spans [join $clocks {, }]" }
        if {$last ne "" && [excluded $last]} { lappend problems "chain $index ends on synchronizer $last" }
        lappend domains [lindex $clocks 0]
        lappend lines [format "%-4s %-26s %d flip-flops on %s" INFO "chain $index" $length [lindex $clocks 0]]
    }
    verdict [expr {![llength $problems]}] "chains whole, one domain" "[llength $problems] [lrange $problems 0 2]"

    set missing [lmap name $scan_flops { if {[dict exists $seen $name]} continue; set name }]
    verdict [expr {![llength $missing]}] "every scan flop chained" "[dict size $seen] of [llength $scan_flops]"

    set core_flops 0
    set reg_flops 0
    foreach name $scan_flops {
        set clock [clock_of [$block findInst $name]]
        if {$clock eq "core_clk"} { incr core_flops } elseif {$clock eq "reg_clk"} { incr reg_flops }
    }
    set reg_want [expr {max(1, round(double($scan_chains) * $reg_flops / max(1, $core_flops + $reg_flops)))}]
    set reg_have [llength [lsearch -all $domains reg_clk]]
    verdict [expr {$reg_have == $reg_want && $reg_have + [llength [lsearch -all $domains core_clk]] == $scan_chains}] \
        "chains split by domain" "$reg_have reg_clk of $scan_chains for $reg_flops of [expr {$core_flops + $reg_flops}] flops"

    set synchronizers [lmap name $scan_flops { if {![excluded $name]} continue; set name }]
    verdict [expr {![llength $synchronizers]}] "synchronizers out of chains" [lrange $synchronizers 0 3]

    # Every net of the scan_en tree, from the port through its buffers
    set widest 0
    set nets [list [[$block findBTerm scan_en] getNet]]
    set levels 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set nets $next
        incr levels
    }
    verdict [expr {$widest <= 2 * $scan_fanout && $levels > 2}] "scan_en buffer tree" "$levels levels, at most $widest loads a net"
}

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------
lappend lines "$passed passed, $failed failed"
set out [open $results w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {$failed ? 1 : 0}]
