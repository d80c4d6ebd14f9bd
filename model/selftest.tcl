# ----------------------------------------------------------------------
# selftest.tcl  Round-trip and interval checks of the model
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] ess.tcl]

# Options
set options [dict create -seed 20250101 -blocks 100000 -others 20000 \
                 -widths {16 14 12} -fault ""]
foreach {name value} $argv {
    if {![dict exists $options $name]} {
        puts stderr "selftest: unknown option $name"
        exit 2
    }
    dict set options $name $value
}
set seed [dict get $options -seed]
set fault [dict get $options -fault]

# Values given by the specification for n = 16
set expected [dict create e_lo 16 m {22 22 23 23 23 24 24 25} s0 29 e_max 157 \
                  fscale {178 153 128 102 76 49 23 0} words 119]

set passed 0
set failed 0

proc report {name failures} {
    global passed failed
    if {[llength $failures] == 0} {
        puts "  pass  $name"
        incr passed
        return
    }
    puts "  FAIL  $name ([llength $failures] found)"
    foreach message [lrange $failures 0 4] {
        puts "        $message"
    }
    incr failed
}

proc finish {} {
    global passed failed
    if {$passed + $failed == 0} {
        puts "selftest: no check ran"
        exit 1
    }
    puts "model-check: $passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# ======================================================================
# Round trip of one block
# ======================================================================

# Returns an empty string or a failure message
proc round_trip {index} {
    set width $ess::n
    if {[catch {ess::encode $index} result]} {
        return "index [format %llx $index]: $result"
    }
    lassign $result labels path

    # Energy bound
    set total 0
    set squares 0
    for {set k 0} {$k < 8} {incr k} {
        set energy 0
        foreach label [lrange $labels [expr {$k * $width}] [expr {($k + 1) * $width - 1}]] {
            set a [expr {2 * $label + 1}]
            incr energy [expr {($a * $a - 1) / 8}]
            incr squares [expr {$a * $a}]
        }
        if {$energy != $ess::e_lo + [lindex $path $k]} {
            return "index [format %llx $index]: window $k energy $energy, class [lindex $path $k]"
        }
        incr total $energy
    }
    if {$total > $ess::e_max || $squares > 8 * $ess::e_max + 8 * $width} {
        return "index [format %llx $index]: block energy $total above $ess::e_max"
    }

    set words [ess::label_words $labels]
    if {[llength $words] != $width / 2} {
        return "index [format %llx $index]: [llength $words] label words"
    }
    if {[catch {ess::decode [ess::unpack_labels $words]} back]} {
        return "index [format %llx $index]: $back"
    }
    if {$back != $index} {
        return "index [format %llx $index]: decodes to [format %llx $back]"
    }
    return ""
}

# ======================================================================
# Main
# ======================================================================

puts "selftest: seed $seed, fault [expr {$fault eq {} ? {none} : $fault}]"
set start [clock milliseconds]

foreach width [dict get $options -widths] {
    set blocks [expr {$width == 16 ? [dict get $options -blocks] : [dict get $options -others]}]
    puts "n = $width"

    # Class set
    if {[catch {ess::setup $width $fault} message]} {
        report "n=$width tables load" [list $message]
        continue
    }
    set words [expr {[lindex $ess::offset 7] + [lindex $ess::smax 7] - [lindex $ess::smin 7] + 1}]
    lassign [ess::largest_count] largest exponent
    puts [format "  e_lo %d  S_0 %d  E %d  threshold words %d" $ess::e_lo $ess::s0 $ess::e_max $words]
    puts "  m      $ess::m"
    puts "  F      $ess::fscale"
    puts "  offset $ess::offset"
    puts [format "  capacity 2^%.3f  largest count %d (exponent %d)" \
              [ess::log2 [ess::capacity]] $largest $exponent]
    foreach tie $ess::ties {
        puts "  same E also with e_lo [lindex $tie 0], S_0 [lindex $tie 1]"
    }

    if {$width == 16} {
        set failures {}
        foreach {key value} [list e_lo $ess::e_lo m $ess::m s0 $ess::s0 \
                                 e_max $ess::e_max fscale $ess::fscale words $words] {
            if {$value ne [dict get $expected $key]} {
                lappend failures "$key is $value, specification gives [dict get $expected $key]"
            }
        }
        report "n=$width class set" $failures
    }

    report "n=$width intervals within completions" [ess::check_intervals]

    set failures {}
    if {[catch {ess::extremes} result]} {
        lappend failures "extreme indices: $result"
        set indices {}
    } else {
        lassign $result indices paths
        foreach path $paths {
            puts "  class path $path"
        }
    }
    foreach index $indices {
        set message [round_trip $index]
        if {$message ne ""} {
            lappend failures $message
        }
    }
    report "n=$width [llength $indices] extreme blocks" $failures

    ess::random::seed [expr {$seed + $width}]
    set failures {}
    set clock [clock milliseconds]
    for {set i 0} {$i < $blocks} {incr i} {
        set message [round_trip [ess::random::bits $ess::block_bits]]
        if {$message ne ""} {
            lappend failures $message
        }
    }
    report "n=$width $blocks random blocks" $failures
    puts [format "  %.1f s for the random blocks" [expr {([clock milliseconds] - $clock) / 1000.0}]]

    set indices {}
    for {set i 0} {$i < 64} {incr i} {
        lappend indices [ess::random::bits $ess::block_bits]
    }
    set words [ess::framer_words $indices]
    set failures {}
    if {[llength $words] != 64 * 13 * $width / 32} {
        lappend failures "[llength $words] framer words for 64 blocks"
    } elseif {[ess::unframe $words 64] ne $indices} {
        lappend failures "framer words do not give back the block indices"
    }
    report "n=$width framer stream" $failures
}

puts [format "selftest: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
finish
