# ==============================================================================
#  2_scan_swap.tcl              plain flip-flops to scan flip-flops
# ==============================================================================

source [file join [file dirname [info script]] lib.tcl]

load_stage 1_floorplan

# ------------------------------------------------------------------------------
#  Swap
# ------------------------------------------------------------------------------
# A scan flip-flop has two pins more than its plain twin, which the database
# cannot swap in place: each one is made anew under the old name, on the old
# nets, with its test enable on scan_en. Synchronizers keep their flip-flops.
set db       [ord::get_db]
set scan_en  [[block] findNet scan_en]
set twins    [dict create]
foreach plain $scan_plain twin $scan_twin { dict set twins $plain $twin }

proc excluded {name} {
    foreach pattern $::scan_keep_out {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set swapped 0
set kept    {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> cell flavour]} continue
    if {![dict exists $twins $cell]} continue
    set name [$inst getName]
    if {[excluded $name]} {
        lappend kept $name
        continue
    }
    set scan [odb::dbInst_create [block] [$db findMaster [dict get $twins $cell]_$flavour] $name.scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

puts "scan swap: $swapped flip-flops swapped, [llength $kept] kept out of the chains"
set record [open $flow_dir/scan_kept.txt w]
puts $record [join [lsort $kept] \n]
close $record

save_stage 2_scan_swap
