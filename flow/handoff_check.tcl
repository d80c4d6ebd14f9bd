# ==============================================================================
#  handoff_check.tcl            hand-off views against the final netlist
# ==============================================================================

set here [file dirname [info script]]
source [file join $here settings.tcl]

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
read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "$design.lef holds no macro $design"
} else {
    set pins {}
    set supplies {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            lappend supplies "[$term getName] [$term getSigType]"
        } else {
            lappend pins [$term getName]
        }
    }
    set pins [lsort $pins]
    if {$pins ne $ports} {
        fail "$design.lef pins differ from the netlist ports, [mismatch $pins $ports]"
    }
    if {[$master getType] ne "BLOCK"} { fail "$design.lef is of class [$master getType], not BLOCK" }
    if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} {
        fail "$design.lef supplies are {[lsort $supplies]}, not VDD as POWER and VSS as GROUND"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lappend lines [format "lef: %s, %.3f x %.3f um, %d signal pins, supplies %s" [$master getType] \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [llength $pins] \
        [lsort $supplies]]
}

# The abstract's geometry is compared with the hand-off DEF in the layout
# viewer. Its lines go into the record, and a warning while it reads the DEF
# fails, since a shape that it drops would go unchecked.
if {![info exists ::env(HANDOFF_KLAYOUT)] || $::env(HANDOFF_KLAYOUT) eq ""} {
    fail "no layout viewer given (HANDOFF_KLAYOUT), so the abstract's geometry is unchecked"
} else {
    set checker [list {*}$::env(HANDOFF_KLAYOUT) -zz -r [file join $here .. scripts handoff check_abstract.py] \
        -rd lef=$lef -rd def=$handoff/$design.def -rd top=$design \
        -rd tech=$tech_lef -rd lefs=[concat $cell_lefs $macro_lefs] -rd layers=$layers_tcl \
        -rd settings=[file join $here settings.tcl] -rd floorplan=$flow_dir/floorplan.json \
        -rd feeds=$flow_dir/feed_points.json]
    set status [catch { exec {*}$checker 2>@1 } output]
    set output [split [string trim $output] \n]
    lappend lines {*}$output
    if {$status} {
        incr failures
    } elseif {![regexp {^PASS abstract: } [lindex $output end]]} {
        fail "the abstract check ended without its result line"
    }
    if {[llength [lsearch -all -regexp $output {(?i)warning}]]} {
        fail "the abstract check read its views with warnings"
    }
}
lappend lines ""

# ------------------------------------------------------------------------------
#  Timing models
# ------------------------------------------------------------------------------
# Each model is read in a session of its own: the timer takes models of one
# cell as corners of each other and warns where the modes' arcs differ.
set models [lsearch -all -inline -glob $::env(HANDOFF_FILES) *.lib]
if {![llength $models]} { fail "no timing model among the views" }
set reader [file join $here .. scripts handoff model_pins.tcl]
foreach lib $models {
    set status [catch { exec env MODEL_LIB=$lib MODEL_CELL=$design {*}$::env(HANDOFF_TIMER) $reader 2>@1 } output]
    set pins {}
    set arcs {}
    foreach line [split $output \n] {
        regexp {^pins: (.*)$} $line -> pins
        regexp {^arcs: (\d+)$} $line -> arcs
        if {[regexp {^FAIL } $line] || [regexp -nocase {warning|error} $line]} { fail "[file tail $lib]: $line" }
    }
    if {$status || $arcs eq ""} {
        fail "[file tail $lib] was not read (status $status)"
        continue
    }
    if {$pins ne $ports} {
        fail "[file tail $lib] pins differ from the netlist ports, [mismatch $pins $ports]"
    }
    lappend lines [format "%s: %d pins, %d timing arc sets" [file tail $lib] [llength $pins] $arcs]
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

set modes [lsearch -all -inline -glob $::env(HANDOFF_FILES) *.sdc]
if {![llength $modes]} { fail "no constraints among the views" }
# The hand-off constraints take the clock arrival of the corner named here.
set ::sdc_corner SS
foreach sdc $modes {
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
