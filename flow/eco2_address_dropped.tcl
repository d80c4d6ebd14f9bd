# ==============================================================================
#  eco2_address_dropped.tcl     release 3.1 spare rewiring, compact layout
# ==============================================================================

source [file join [file dirname [info script]] lib.tcl]

# The start is the routed and filled database of release 3.0, read in place.
read_corner_libraries
read_db $::env(ECO_START_DB)
define_scenes
read_modes
wire_setup
source $::env(ECO_LENGTH_CAPS)

global_route -start_incremental

# ------------------------------------------------------------------------------
#  Netlist queries
# ------------------------------------------------------------------------------
# The registers keep their RTL names through synthesis and the scan swap,
# with a suffix after '$' and bus brackets escaped.
proc flop {name} {
    set found {}
    foreach inst [[block] getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[regexp {^([^$]*)\$_} $plain -> base] && $base eq $name} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco2: [llength $found] registers named $name" }
    return [lindex $found 0]
}

proc register {name} { flop u_register_block.$name }

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco2: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

# The cell that drives a net, which must be of the master given
proc driver {net master} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match $master [[$inst getMaster] getName]]} {
                error "eco2: [$net getName] is driven by [[$inst getMaster] getName], not $master"
            }
            return $inst
        }
    }
    error "eco2: [$net getName] has no driving cell"
}

proc loads {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend cells [$iterm getInst] }
    }
    return $cells
}

# ------------------------------------------------------------------------------
#  Design nets
# ------------------------------------------------------------------------------
# Every net is found from the register block's flip-flops and the gates that
# synthesis built in front of them; a gate that is not of the expected kind
# stops the stage.
set write_dropped_reg [register write_dropped]
set stage_step_reg    [register stage_step]
set table_step_reg    [register table_step]
set read_data_reg     [register "cfg_rdata\[2\]"]

set design [dict create]
dict set design stage_target [pin_net [register "table_select\[4\]"] QN]
dict set design address_low  [pin_net [register "table_address\[6\]"] QN]

# The clock-aligned register reset, with its test_mode bypass
set reset_gates {}
foreach cell [loads [pin_net [flop u_reg_reset.aligned] QN]] {
    if {![string match *DF* [[$cell getMaster] getName]] && $cell ni $reset_gates} { lappend reset_gates $cell }
}
if {[llength $reset_gates] != 1} { error "eco2: [llength $reset_gates] gates read the aligned register reset" }
dict set design not_reset [pin_net [lindex $reset_gates 0] Y]

# stage_step's next state, and the table write start that it shares with
# table_step's
set step_gate [driver [pin_net $stage_step_reg D] AND4*]
dict set design stage_step_next [pin_net $step_gate Y]
set table_step_inputs {}
foreach iterm [[driver [pin_net $table_step_reg D] OA21*] getITerms] {
    if {[$iterm isInputSignal]} { lappend table_step_inputs [$iterm getNet] }
}
set shared {}
foreach iterm [$step_gate getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net in $table_step_inputs && $net ne [dict get $design not_reset]} { lappend shared $net }
}
if {[llength $shared] != 1} { error "eco2: [llength $shared] table write start nets" }
dict set design table_write_start [lindex $shared 0]

# write_dropped's set term for table writes: !clear & (write_allowed &
# table_exists | !table_write_start) on A1 to A3 and B1, B2
set set_gate   [driver [pin_net $write_dropped_reg D] AO32*]
set hold_gate  [driver [pin_net $set_gate B2] OA211*]
set table_gate [driver [pin_net $hold_gate C] AO32*]
set start_low_gate [driver [pin_net $table_gate B2] INV*]
if {[pin_net $start_low_gate A] ne [dict get $design table_write_start]} {
    error "eco2: write_dropped's table term is not gated by the table write start"
}
dict set design table_exists [pin_net $table_gate A3]
dict set design clear_low    [pin_net $table_gate A1]

# STATUS decode, from the clear of write_dropped
set clear_gate [driver [pin_net [driver [dict get $design clear_low] INV*] A] AND3*]
dict set design status_read [pin_net $clear_gate A]

# cfg_rdata[2]'s local read terms, and the access start that qualifies them
set mux_gate [driver [pin_net [driver [pin_net $read_data_reg D] AO32*] A1] AO221*]
dict set design read_local [pin_net $mux_gate C]
set local_gate [driver [dict get $design read_local] AO32*]
dict set design access_start [pin_net [driver [pin_net $local_gate A2] BUF*] A]

# ------------------------------------------------------------------------------
#  Mapping
# ------------------------------------------------------------------------------
# One row for each spare cell, in the order in which they are placed: the
# RTL term, the spare kind, the input pins with their nets and the output pin
# with its net. A net of the design table is tapped, any other net is new.
#
#   address_drop = table write start & stage target & table_address[6]
#   write_dropped: table_exists & !address_drop into the table write term
#   address_dropped next = !reset & !clear & (address_dropped | address_drop)
#   stage_step next &= !table_address[6]
#   cfg_rdata[2] local term |= access start & STATUS & address_dropped
set mapping {
    address_dropped      flop  {}                                              {QN address_dropped_low}
    drop_low             nand2 {A table_write_start B stage_target}            {Y drop_low}
    address_drop         nor2  {A drop_low B address_low}                      {Y address_drop}
    address_drop_low     inv   {A address_drop}                                {Y address_drop_low}
    table_exists_low     inv   {A table_exists}                                {Y table_exists_low}
    table_kept           nor2  {A table_exists_low B address_drop}             {Y table_kept}
    hold_low             nand2 {A not_reset B clear_low}                       {Y hold_low}
    address_dropped_next aoi22 {A1 address_dropped_low A2 address_drop_low B1 hold_low B2 hold_low} {Y address_dropped_next}
    step_low             nand2 {A stage_step_next B address_low}               {Y step_low}
    stage_step_kept      inv   {A step_low}                                    {Y stage_step_kept}
    status_start_low     nand2 {A access_start B status_read}                  {Y status_start_low}
    status_bit           nor2  {A status_start_low B address_dropped_low}      {Y status_bit}
    read_local_low       nor2  {A read_local B status_bit}                     {Y read_local_low}
    read_local_kept      inv   {A read_local_low}                              {Y read_local_kept}
}

# Pins of the design that move to a new net
set moved [list \
    $table_gate     A3 table_kept \
    $stage_step_reg D  stage_step_kept \
    $mux_gate       C  read_local_kept]

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------
# Spares are found by name and kind, and the floorplan's record of the
# groups gives each group's clock. Only flip-flops of reg_clk groups may be
# used.
set reg_groups {}
set groups [open $flow_dir/spares.txt]
while {[gets $groups line] >= 0} {
    lassign $line name x y clock
    if {$clock eq "reg_clk"} { lappend reg_groups [string range $name 6 end] }
}
close $groups
if {![llength $reg_groups]} { error "eco2: no reg_clk spare group in $flow_dir/spares.txt" }

set free [dict create]
foreach inst [[block] getInsts] {
    if {![regexp {^spare_(\d+)_([a-z]+[0-9]*)(?:_\d)?$} [$inst getName] -> group kind]} continue
    if {$kind ne "tie"} { dict lappend free $kind $inst }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The anchor of a new cell is the mean of the cells that it joins: the driver
# of each design net that it reads, the loads that it takes over, and the
# spares already placed on its nets.
set placed [dict create]
set net_of [dict create]

proc anchor_points {term inputs output} {
    set points {}
    foreach {pin name} $inputs {
        if {[dict exists $::design $name]} {
            lappend points [centre [driver [dict get $::design $name] *]]
        }
        foreach {other row} $::producers {
            if {$other eq $name && [dict exists $::placed $row]} { lappend points [centre [dict get $::placed $row]] }
        }
    }
    set net [lindex $output 1]
    foreach {inst pin name} $::moved {
        if {$name eq $net} { lappend points [centre $inst] }
    }
    foreach {row kind row_inputs row_output} $::mapping {
        if {[dict exists $::placed $row] && [lsearch -exact $row_inputs $net] >= 0} {
            lappend points [centre [dict get $::placed $row]]
        }
    }
    return $points
}

proc nearest {kind points {groups {}}} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set best {}
    foreach inst [dict get $::free $kind] {
        regexp {^spare_(\d+)_} [$inst getName] -> group
        if {[llength $groups] && $group ni $groups} continue
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {![llength $best]} { error "eco2: no free spare $kind" }
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] [lindex $best 1]]
    return [lindex $best 1]
}

# The row that produces each net of the table
set producers {}
foreach {term kind inputs output} $mapping {
    lappend producers [lindex $output 1] $term
}

# The flip-flop goes to the reg_clk group nearest the register block's
# flip-flops, every gate to the nearest free spare of its kind.
set register_points {}
foreach inst [[block] getInsts] {
    if {[string match {u_register_block.*$_*} [string map {\\ {}} [$inst getName]]]} { lappend register_points [centre $inst] }
}
foreach {term kind inputs output} $mapping {
    if {$kind eq "flop"} {
        dict set placed $term [nearest flop $register_points $reg_groups]
    } else {
        set points [anchor_points $term $inputs $output]
        if {![llength $points]} { error "eco2: $term has no placed neighbour" }
        dict set placed $term [nearest $kind $points]
    }
}

# ------------------------------------------------------------------------------
#  Connections
# ------------------------------------------------------------------------------
# The flip-flop keeps its clock, scan enable and scan chain, and its output
# net, which the chain also reads, becomes address_dropped's inverted value.
# Spare inputs leave their group's tie net, whose wires are routed again.
set flop [dict get $placed address_dropped]
dict set design address_dropped_low [pin_net $flop QN]

proc net_named {name} {
    if {[dict exists $::design $name]} { return [dict get $::design $name] }
    if {![dict exists $::net_of $name]} {
        set net [odb::dbNet_create [block] eco2_$name]
        if {$net eq "NULL"} { error "eco2: net eco2_$name exists" }
        dict set ::net_of $name $net
    }
    return [dict get $::net_of $name]
}

set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

proc attach {inst pin name} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    set net [net_named $name]
    $iterm connect $net
    touch $net
}

foreach term [dict keys $placed] {
    [dict get $placed $term] setDoNotTouch 0
}
attach $flop D address_dropped_next
foreach {term kind inputs output} $mapping {
    if {$kind eq "flop"} continue
    set inst [dict get $placed $term]
    foreach {pin name} $inputs { attach $inst $pin $name }
    attach $inst [lindex $output 0] [lindex $output 1]
}
foreach {inst pin name} $moved { attach $inst $pin $name }
foreach term [dict keys $placed] {
    if {$term ne "address_dropped"} { [dict get $placed $term] setDoNotTouch 1 }
}

# ------------------------------------------------------------------------------
#  Mapping table
# ------------------------------------------------------------------------------
# Each used spare with its place, and the length and load of the net that it
# drives on placement wires, against the length cap of its kind at SS.
estimate_parasitics -placement

proc net_length {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    expr {[to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}
}

proc net_load {net} {
    with_output_to_variable text { report_net -digits 3 [$net getName] }
    if {![regexp {Total capacitance:\s*([\d.]+)} $text -> load]} { error "eco2: no load reported for [$net getName]" }
    return $load
}

set table [open $flow_dir/reports/eco2.mapping.txt w]
set lines [list [format "%-22s %-18s %9s %9s  %-58s %-30s %9s %8s %7s" \
    term spare x_um y_um inputs output length_um load_ff cap_um]]
set over {}
foreach {term kind inputs output} $mapping {
    set inst [dict get $placed $term]
    set master [[$inst getMaster] getName]
    lassign [centre $inst] x y
    set net [[$inst findITerm [lindex $output 0]] getNet]
    set length [net_length $net]
    set cap [expr {$kind eq "flop" ? "-" : [dict get $spare_length_cap $master]}]
    if {$cap ne "-" && $length > $cap} { lappend over $term }
    lappend lines [format "%-22s %-18s %9.3f %9.3f  %-58s %-30s %9.1f %8.2f %7s" \
        $term [$inst getName] [to_um $x] [to_um $y] [join [dict values $inputs] ,] \
        "[lindex $output 0] [$net getName]" $length [net_load $net] $cap]
}
foreach line $lines {
    puts $table $line
    puts "eco2: $line"
}
close $table
if {[llength $over]} { error "eco2: nets over their length cap: $over" }

# ------------------------------------------------------------------------------
#  Incremental route
# ------------------------------------------------------------------------------
# Only the nets that gained or lost a pin, the tie nets among them, lose their
# wires and are routed again.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco2: nets routed again [dict size $touched]: [dict keys $touched]"

global_route -end_incremental
detailed_route -top_routing_layer $kit_max_routing_layer \
    -output_drc $flow_dir/reports/eco2.drc.rpt {*}$route_options -verbose 1

check_placement -verbose

# ------------------------------------------------------------------------------
#  Save and record
# ------------------------------------------------------------------------------
save_stage eco2
report_supply_pins eco2

set record [open $flow_dir/spares_used.txt w]
puts $record "# spare cells used by release 3.1, one a line, written by the ECO stage"
foreach term [dict keys $placed] { puts $record [[dict get $placed $term] getName] }
close $record

# The register that the spare flip-flop holds, for the equivalence proof,
# which pairs the two by name
set record [open $flow_dir/register_pairs.txt w]
puts $record "# spare flip-flops and the RTL registers that they hold, written by the ECO stage"
puts $record "[$flop getName]=u_register_block.address_dropped"
close $record

set record [open $flow_dir/reports/eco2.edits.txt w]
puts $record "spare cells used: [dict size $placed]"
foreach term [dict keys $placed] { puts $record [format "  %-22s %s" $term [[dict get $placed $term] getName]] }
puts $record "nets routed again: [dict size $touched]"
foreach name [dict keys $touched] { puts $record "  $name" }
close $record

update_parasitics eco2 extracted
read_modes
report_corners eco2

# Paths through each used spare at SS and FF, and the crossings that
# write_dropped and cfg_rdata[2] capture under the core period's bound
set paths [open $flow_dir/reports/eco2.paths.txt w]
foreach term [dict keys $placed] {
    set inst [dict get $placed $term]
    set pin [expr {$term eq "address_dropped" ? "QN" : "Y"}]
    foreach {scene side} {func_SS max func_FF min} {
        with_output_to_variable text {
            report_checks -through [get_pins [$inst getName]/$pin] -scenes $scene -path_delay $side \
                -fields {slew cap fanout} -digits 1
        }
        puts $paths "== $term ([$inst getName]), $scene, $side\n$text"
    }
}
foreach reg [list $write_dropped_reg $read_data_reg] {
    with_output_to_variable text {
        report_checks -to [get_pins [$reg getName]/D] -scenes func_SS -path_delay max -group_path_count 3 \
            -fields {slew cap fanout} -digits 1
    }
    puts $paths "== into [$reg getName], func_SS, max\n$text"
}
close $paths
