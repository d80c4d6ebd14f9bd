# ==============================================================================
#  handoff_check.tcl            hand-off views against the final netlist
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set handoff $::env(HANDOFF_DIR)
set failures 0
set lines {}

proc fail {text} {
    incr ::failures
    lappend ::lines "FAIL $text"
}

# Names in one sorted list and not the other, the first five of each side
proc mismatch {names ports} {
    set extra   [lmap name $names { if {$name in $ports} continue; set name }]
    set missing [lmap port $ports { if {$port in $names} continue; set port }]
    format "extra {%s}, missing {%s}" [lrange $extra 0 4] [lrange $missing 0 4]
}

# ------------------------------------------------------------------------------
#  Files
# ------------------------------------------------------------------------------
lappend lines [format "%-28s %12s" file bytes]
foreach name $::env(HANDOFF_FILES) {
    if {![file exists $name] || [file size $name] == 0} {
        fail "$name is missing or empty"
        continue
    }
    lappend lines [format "%-28s %12d" [file tail $name] [file size $name]]
}
lappend lines ""

# ------------------------------------------------------------------------------
#  Netlist ports
# ------------------------------------------------------------------------------
# Declarations of the top module, one bit a name
set ports {}
set netlist [open $handoff/$design.v]
set inside 0
while {[gets $netlist line] >= 0} {
    if {[regexp "^module $design\\M" $line]} { set inside 1 }
    if {!$inside} continue
    if {[regexp {^\s*endmodule} $line]} break
    if {[regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> high low name]} {
        if {$high eq ""} {
            lappend ports $name
        } else {
            for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        }
    }
}
close $netlist
set ports [lsort $ports]
if {![llength $ports]} { fail "no top ports found in $design.v" }
lappend lines "netlist: [llength $ports] top ports"

# ------------------------------------------------------------------------------
#  Abstract LEF
# ------------------------------------------------------------------------------
set lef $handoff/$design.lef
set stream [open $lef]
set used {}
foreach {entry layer} [regexp -all -inline -line {^\s*LAYER\s+(\S+)} [read $stream]] { lappend used $layer }
close $stream
set used [lsort -unique $used]
foreach layer $used {
    if {$layer in $kit_removed_layers} { fail "$design.lef has shapes on $layer" }
}

read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "$design.lef holds no macro $design"
} else {
    set pins {}
    set supplies {}
    set pin_layers {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            lappend supplies [$term getName]
            continue
        }
        lappend pins [$term getName]
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] { lappend pin_layers [[$box getTechLayer] getName] }
        }
    }
    set pins [lsort $pins]
    if {$pins ne $ports} {
        fail "$design.lef pins differ from the netlist ports, [mismatch $pins $ports]"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lappend lines [format "lef: %.3f x %.3f um, %d signal pins on %s, supplies %s, layers %s" \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [llength $pins] \
        [lsort -unique $pin_layers] [lsort $supplies] $used]
}

# ------------------------------------------------------------------------------
#  Timing models
# ------------------------------------------------------------------------------
foreach corner $::env(HANDOFF_CORNERS) {
    set library ${design}_$corner
    read_liberty $handoff/$library.lib
    set cells [get_lib_cells -quiet $library/$design]
    if {![llength $cells]} {
        fail "$library.lib has no cell $design"
        continue
    }
    set pins [lsort [lmap pin [get_lib_pins $library/$design/*] {
        if {[$pin is_bus]} continue
        get_name $pin
    }]]
    if {$pins ne $ports} {
        fail "$library.lib pins differ from the netlist ports, [mismatch $pins $ports]"
    }
    lappend lines [format "%s.lib: %d pins, %d timing arc sets" $library [llength $pins] \
        [llength [[lindex $cells 0] timing_arc_sets]]]
}

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
# The copies are read from the hand-off folder against the final netlist, so
# that a missing common file shows here. The kit's own views warn as they are
# read, so the log is judged for warnings only up to this line.
puts "handoff: constraints against the netlist"
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $handoff/$design.v
link_design $design

foreach mode {func shift} {
    set sdc $handoff/${design}_$mode.sdc
    if {[catch { read_sdc $sdc } message]} {
        fail "[file tail $sdc] does not read: $message"
        continue
    }
    lappend lines "[file tail $sdc]: clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
}

# ------------------------------------------------------------------------------
#  Result
# ------------------------------------------------------------------------------
lappend lines "" [expr {$failures ? "FAIL handoff: $failures findings" : "PASS handoff"}]
set record [open $handoff/check.txt w]
puts $record [join $lines \n]
close $record
puts [join $lines \n]
if {$failures} { exit 1 }
