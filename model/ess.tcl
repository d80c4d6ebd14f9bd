# ----------------------------------------------------------------------
# ess.tcl  Bridgton-ESS shaper reference model
# ----------------------------------------------------------------------

namespace eval ess {
    variable windows     8
    variable classes     8
    variable energies    64
    variable slot_bits   31
    variable thresh_rows 128

    # Loaded model state
    variable n
    variable block_bits
    variable e_lo
    variable s0
    variable e_max
    variable m
    variable fscale
    variable smin
    variable smax
    variable offset
    variable stage
    variable thresh
    variable stage_image
    variable thresh_image
    variable z0
    variable ties
}

# ======================================================================
# Count format
# ======================================================================

proc ess::bitlength {value} {
    if {$value <= 0} {
        return 0
    }
    return [string length [format %llb $value]]
}

proc ess::round_count {value} {
    if {$value < 65536} {
        return $value
    }
    set shift [expr {[bitlength $value] - 16}]
    return [expr {($value >> $shift) << $shift}]
}

proc ess::parity {value} {
    return [expr {[regexp -all 1 [format %llb $value]] & 1}]
}

proc ess::log2 {value} {
    set length [bitlength $value]
    if {$length <= 53} {
        return [expr {log(double($value)) / log(2.0)}]
    }
    set top [expr {double($value >> ($length - 53))}]
    return [expr {$length - 53 + log($top) / log(2.0)}]
}

# 21-bit field: mantissa, exponent, even parity
proc ess::count_field {value} {
    if {$value < 65536} {
        set mantissa $value
        set exponent 0
    } else {
        set exponent [expr {[bitlength $value] - 16}]
        set mantissa [expr {$value >> $exponent}]
        if {($mantissa << $exponent) != $value} {
            error "count $value is not in the count format"
        }
    }
    if {$exponent > 15} {
        error "count $value needs exponent $exponent"
    }
    set field [expr {$mantissa | ($exponent << 16)}]
    return [expr {$field | ([parity $field] << 20)}]
}

proc ess::field_count {field where} {
    if {[parity $field]} {
        error "$where: parity error in count field [format %06x $field]"
    }
    set mantissa [expr {$field & 0xffff}]
    set exponent [expr {($field >> 16) & 0xf}]
    if {$exponent > 0 && $mantissa < 0x8000} {
        error "$where: count field [format %06x $field] is not canonical"
    }
    return [expr {$mantissa << $exponent}]
}

# ======================================================================
# Stage tables
# ======================================================================

# Returns {counts z0}: counts(p) is a list over r of {C1 C2 C3}.
# The round-after fault rounds exact counts instead of building from
# rounded ones, which is the construction that breaks invertibility.
proc ess::build_stages {width {fault ""}} {
    variable energies
    set below [lrepeat $energies 0]
    lset below 0 1
    set counts {}
    for {set p [expr {$width - 1}]} {$p >= 0} {incr p -1} {
        set row {}
        set next {}
        for {set r 0} {$r < $energies} {incr r} {
            set z1 [lindex $below $r]
            set z2 [expr {$r >= 1 ? [lindex $below [expr {$r - 1}]] : 0}]
            set z3 [expr {$r >= 3 ? [lindex $below [expr {$r - 3}]] : 0}]
            set z4 [expr {$r >= 6 ? [lindex $below [expr {$r - 6}]] : 0}]
            if {$fault eq "round-after"} {
                set c1 [round_count $z1]
                set c2 [round_count [expr {$z1 + $z2}]]
                set c3 [round_count [expr {$z1 + $z2 + $z3}]]
                lappend next [expr {$z1 + $z2 + $z3 + $z4}]
            } else {
                set c1 $z1
                set c2 [round_count [expr {$c1 + $z2}]]
                set c3 [round_count [expr {$c2 + $z3}]]
                lappend next [round_count [expr {$c3 + $z4}]]
            }
            lappend row [list $c1 $c2 $c3]
        }
        set counts [linsert $counts 0 $row]
        set below $next
    }
    if {$fault eq "round-after"} {
        set below [lmap z $below {round_count $z}]
    }
    return [list $counts $below]
}

# ======================================================================
# Thresholds
# ======================================================================

proc ess::slack_range {s0_value k} {
    variable windows
    set low [expr {max(0, $s0_value - 7 * $k)}]
    set high [expr {min($s0_value, 7 * ($windows - $k))}]
    return [list $low $high]
}

# Totals are kept as dict k -> list over S from Smin_k. With exact set,
# no flooring is done and F is not searched, which gives an upper bound
# used to prune the class search.
proc ess::build_thresholds {classes_m s0_value {exact 0}} {
    variable windows
    variable slot_bits
    set totals [dict create $windows {1}]
    set below_low 0
    set below_high 0
    set scales [lrepeat $windows 0]
    set rows [lrepeat $windows {}]

    for {set k [expr {$windows - 1}]} {$k >= 0} {incr k -1} {
        lassign [slack_range $s0_value $k] low high
        set below [dict get $totals [expr {$k + 1}]]

        # Completions per class
        set adds {}
        set bound 0
        for {set slack $low} {$slack <= $high} {incr slack} {
            set add_row {}
            set sum 0
            for {set j 0} {$j < 8} {incr j} {
                set rest [expr {$slack - $j}]
                if {$rest < 0} {
                    lappend add_row 0
                    continue
                }
                set rest [expr {min($rest, $below_high)}]
                set w [lindex $below [expr {$rest - $below_low}]]
                set add [expr {$w << [lindex $classes_m $j]}]
                lappend add_row $add
                incr sum $add
            }
            lappend adds $add_row
            set bound [expr {max($bound, $sum)}]
        }

        # Smallest scale that keeps every total in the slot field
        if {$exact} {
            set scale 0
        } else {
            set scale [expr {max(0, [bitlength $bound] - $slot_bits - 2)}]
        }
        while 1 {
            set limit [expr {1 << ($scale + $slot_bits)}]
            set fits 1
            set row {}
            set column {}
            foreach add_row $adds {
                set acc 0
                set ts {}
                foreach add $add_row {
                    incr acc [expr {($add >> $scale) << $scale}]
                    lappend ts $acc
                }
                if {!$exact && $acc >= $limit} {
                    set fits 0
                    break
                }
                lappend row $ts
                lappend column $acc
            }
            if {$fits} {
                break
            }
            incr scale
        }
        lset scales $k $scale
        lset rows $k $row
        dict set totals $k $column
        set below_low $low
        set below_high $high
    }
    set capacity [lindex [dict get $totals 0] 0]
    return [list $scales $rows $capacity]
}

# ======================================================================
# Class search
# ======================================================================

proc ess::class_widths {z0_list e_low} {
    variable classes
    set widths {}
    for {set j 0} {$j < $classes} {incr j} {
        set z [lindex $z0_list [expr {$e_low + $j}]]
        if {$z < 1} {
            return {}
        }
        lappend widths [expr {[bitlength $z] - 1}]
    }
    return $widths
}

# Smallest E = 8*e_lo + S_0 with capacity >= 2^(13n), lowest e_lo on a tie
proc ess::search_classes {width z0_list} {
    variable energies
    variable classes
    variable windows
    set target [expr {1 << (13 * $width)}]
    set best {}
    set best_e 0
    set ties {}
    set top_slack [expr {7 * $windows}]
    for {set e_low 0} {$e_low + $classes <= $energies} {incr e_low} {
        set widths [class_widths $z0_list $e_low]
        if {$widths eq {}} {
            continue
        }

        # Exact totals bound the floored ones from above
        set first -1
        for {set slack 0} {$slack <= $top_slack} {incr slack} {
            if {$best ne {} && 8 * $e_low + $slack > $best_e} {
                break
            }
            set capacity [lindex [build_thresholds $widths $slack 1] 2]
            if {$capacity >= $target} {
                set first $slack
                break
            }
        }
        if {$first < 0} {
            continue
        }

        for {set slack $first} {$slack <= $top_slack} {incr slack} {
            set energy [expr {8 * $e_low + $slack}]
            if {$best ne {} && $energy > $best_e} {
                break
            }
            set capacity [lindex [build_thresholds $widths $slack] 2]
            if {$capacity >= $target} {
                if {$best eq {} || $energy < $best_e} {
                    set best [list $e_low $slack $widths]
                    set best_e $energy
                    set ties {}
                } else {
                    lappend ties [list $e_low $slack]
                }
                break
            }
        }
    }
    if {$best eq {}} {
        error "no class set reaches 2^[expr {13 * $width}] for n = $width"
    }
    return [list {*}$best $ties]
}

# ======================================================================
# Table images
# ======================================================================

proc ess::stage_words {counts} {
    set words {}
    foreach row $counts {
        foreach triple $row {
            lassign $triple c1 c2 c3
            lappend words [expr {[count_field $c1]
                                | ([count_field $c2] << 21)
                                | ([count_field $c3] << 42)}]
        }
    }
    return $words
}

proc ess::slot_word {slots} {
    set word 0
    set i 0
    foreach value $slots {
        if {$value >= (1 << 31)} {
            error "threshold slot $value does not fit in 31 bits"
        }
        set slot [expr {$value | ([parity $value] << 31)}]
        set word [expr {$word | ($slot << (32 * $i))}]
        incr i
    }
    return $word
}

# Returns four macro images of thresh_rows words each
proc ess::thresh_words {scales rows} {
    variable thresh_rows
    set words {}
    foreach scale $scales row $rows {
        foreach ts $row {
            lappend words [slot_word [lmap t $ts {expr {$t >> $scale}}]]
        }
    }
    if {[llength $words] > $thresh_rows} {
        error "threshold table needs [llength $words] words"
    }
    while {[llength $words] < $thresh_rows} {
        lappend words 0
    }
    set macros {}
    for {set q 0} {$q < 4} {incr q} {
        lappend macros [lmap word $words {
            expr {($word >> (64 * $q)) & 0xffffffffffffffff}
        }]
    }
    return $macros
}

# ======================================================================
# Setup
# ======================================================================

# Derives the class set and images for width, then loads the encoder
# from the images so that the model runs on exactly what is written out.
proc ess::setup {width {fault ""}} {
    variable n
    variable block_bits
    variable e_lo
    variable s0
    variable e_max
    variable m
    variable fscale
    variable smin
    variable smax
    variable offset
    variable windows
    variable stage_image
    variable thresh_image
    variable z0
    variable ties

    if {$width % 2 || $width < 2 || $width > 16} {
        error "window length $width is not supported"
    }
    set n $width
    set block_bits [expr {13 * $width}]

    lassign [build_stages $width $fault] counts z0
    lassign [search_classes $width $z0] e_lo s0 m ties
    set e_max [expr {8 * $e_lo + $s0}]
    lassign [build_thresholds $m $s0] fscale rows

    set smin {}
    set smax {}
    set offset {}
    set next 0
    for {set k 0} {$k < $windows} {incr k} {
        lassign [slack_range $s0 $k] low high
        lappend smin $low
        lappend smax $high
        lappend offset $next
        incr next [expr {$high - $low + 1}]
    }

    set stage_image [stage_words $counts]
    set thresh_image [thresh_words $fscale $rows]
    perturb $fault
    load_images
}

# Table faults for the self-test, applied to the images
proc ess::perturb {fault} {
    variable stage_image
    variable thresh_image
    variable n
    variable e_lo
    switch -- $fault {
        "" - round-after {
        }
        perturb-stage {
            # C2 of the last-but-one stage at r = 1 is exact, so one more
            # makes its interval wider than the completions below it
            set address [expr {($n - 2) * 64 + 1}]
            set word [lindex $stage_image $address]
            set field [expr {(($word >> 21) & 0x1fffff) + 1}]
            set field [expr {($field & 0xfffff) | ([parity [expr {$field & 0xfffff}]] << 20)}]
            set word [expr {($word & ~(0x1fffff << 21)) | ($field << 21)}]
            lset stage_image $address $word
        }
        perturb-threshold {
            # T(1) of window 0, one unit higher
            set word [lindex $thresh_image 0 0]
            set slot [expr {($word & 0x7fffffff) + 1}]
            set slot [expr {$slot | ([parity $slot] << 31)}]
            lset thresh_image 0 0 [expr {($word & ~0xffffffff) | $slot}]
        }
        parity {
            # One parity bit of stage 1
            set word [lindex $stage_image [expr {64 + $e_lo}]]
            lset stage_image [expr {64 + $e_lo}] [expr {$word ^ (1 << 20)}]
        }
        default {
            error "unknown fault $fault"
        }
    }
}

proc ess::load_images {} {
    variable n
    variable energies
    variable windows
    variable stage_image
    variable thresh_image
    variable stage
    variable thresh
    variable smin
    variable smax
    variable offset

    set stage {}
    for {set p 0} {$p < $n} {incr p} {
        set row {}
        for {set r 0} {$r < $energies} {incr r} {
            set word [lindex $stage_image [expr {64 * $p + $r}]]
            set where "stage $p address $r"
            if {$word >> 63} {
                error "$where: bit 63 is set"
            }
            set triple {}
            foreach shift {0 21 42} {
                lappend triple [field_count [expr {($word >> $shift) & 0x1fffff}] $where]
            }
            lappend row $triple
        }
        lappend stage $row
    }

    set thresh {}
    for {set k 0} {$k < $windows} {incr k} {
        set row {}
        set base [lindex $offset $k]
        set count [expr {[lindex $smax $k] - [lindex $smin $k] + 1}]
        for {set a $base} {$a < $base + $count} {incr a} {
            set word 0
            for {set q 0} {$q < 4} {incr q} {
                set word [expr {$word | ([lindex $thresh_image $q $a] << (64 * $q))}]
            }
            set slots {}
            for {set i 0} {$i < 8} {incr i} {
                set slot [expr {($word >> (32 * $i)) & 0xffffffff}]
                if {[parity $slot]} {
                    error "threshold address $a slot $i: parity error"
                }
                lappend slots [expr {$slot & 0x7fffffff}]
            }
            lappend row $slots
        }
        lappend thresh $row
    }
}

# ======================================================================
# Encoder
# ======================================================================

proc ess::unrank {sub r} {
    variable stage
    variable n
    set labels {}
    for {set p 0} {$p < $n} {incr p} {
        lassign [lindex $stage $p $r] c1 c2 c3
        if {$sub < $c1} {
            lappend labels 0
        } elseif {$sub < $c2} {
            set sub [expr {$sub - $c1}]
            incr r -1
            lappend labels 1
        } elseif {$sub < $c3} {
            set sub [expr {$sub - $c2}]
            incr r -3
            lappend labels 2
        } else {
            set sub [expr {$sub - $c3}]
            incr r -6
            lappend labels 3
            if {$r < 0} {
                error "unrank: energy below zero at position $p"
            }
        }
    }
    if {$r != 0 || $sub != 0} {
        error "unrank: ends with energy $r and sub-index $sub"
    }
    return $labels
}

# Returns {labels classes}; labels are 8n values, window 0 position 0 first
proc ess::encode {index} {
    variable windows
    variable block_bits
    variable s0
    variable e_lo
    variable m
    variable fscale
    variable smin
    variable thresh
    if {$index < 0 || $index >> $block_bits} {
        error "block index out of range"
    }
    set labels {}
    set path {}
    set slack $s0
    for {set k 0} {$k < $windows} {incr k} {
        set slack [expr {min($slack, 7 * ($windows - $k))}]
        set scale [lindex $fscale $k]
        set slots [lindex $thresh $k [expr {$slack - [lindex $smin $k]}]]
        set field [expr {$index >> $scale}]
        if {$field >= [lindex $slots 7]} {
            error "encode: window $k residual is above its total"
        }
        set j 0
        foreach t [lrange $slots 0 6] {
            if {$t <= $field} {
                incr j
            }
        }
        if {$j > 0} {
            set index [expr {$index - ([lindex $slots [expr {$j - 1}]] << $scale)}]
        }
        set width [lindex $m $j]
        set sub [expr {$index & ((1 << $width) - 1)}]
        set index [expr {$index >> $width}]
        set slack [expr {$slack - $j}]
        if {$slack < 0} {
            error "encode: slack below zero in window $k"
        }
        lappend path $j
        lappend labels {*}[unrank $sub [expr {$e_lo + $j}]]
    }
    if {$index != 0} {
        error "encode: residual $index left after the last window"
    }
    return [list $labels $path]
}

# ======================================================================
# Decoder
# ======================================================================

proc ess::rank {labels} {
    variable stage
    set r 0
    foreach label $labels {
        incr r [lindex {0 1 3 6} $label]
    }
    set energy $r
    set sub 0
    set p 0
    foreach label $labels {
        if {$label > 0} {
            incr sub [lindex $stage $p $r [expr {$label - 1}]]
            incr r -[lindex {0 1 3 6} $label]
        }
        incr p
    }
    return [list $energy $sub]
}

proc ess::decode {labels} {
    variable n
    variable windows
    variable s0
    variable e_lo
    variable m
    variable fscale
    variable smin
    variable thresh
    if {[llength $labels] != $windows * $n} {
        error "decode: expected [expr {$windows * $n}] labels"
    }

    # Classes, ranks and slack path
    set parts {}
    set slack $s0
    for {set k 0} {$k < $windows} {incr k} {
        set first [expr {$k * $n}]
        lassign [rank [lrange $labels $first [expr {$first + $n - 1}]]] energy sub
        set j [expr {$energy - $e_lo}]
        if {$j < 0 || $j > 7} {
            error "decode: window $k energy $energy is outside the classes"
        }
        if {$sub >> [lindex $m $j]} {
            error "decode: window $k rank $sub is outside class $j"
        }
        set slack [expr {min($slack, 7 * ($windows - $k))}]
        lappend parts [list $j $sub $slack]
        set slack [expr {$slack - $j}]
        if {$slack < 0} {
            error "decode: block energy above the bound"
        }
    }

    # Index, last window first
    set index 0
    for {set k [expr {$windows - 1}]} {$k >= 0} {incr k -1} {
        lassign [lindex $parts $k] j sub slack
        set base 0
        if {$j > 0} {
            set slots [lindex $thresh $k [expr {$slack - [lindex $smin $k]}]]
            set base [expr {[lindex $slots [expr {$j - 1}]] << [lindex $fscale $k]}]
        }
        set index [expr {$base + ($index << [lindex $m $j]) + $sub}]
    }
    return $index
}

# ======================================================================
# Streams
# ======================================================================

# Framer words for a list of block indices, LSB first, zero padded
proc ess::framer_words {indices} {
    variable block_bits
    set stream 0
    set shift 0
    foreach index $indices {
        set stream [expr {$stream | ($index << $shift)}]
        incr shift $block_bits
    }
    set words {}
    for {set bit 0} {$bit < $shift} {incr bit 32} {
        lappend words [expr {($stream >> $bit) & 0xffffffff}]
    }
    return $words
}

# Label words of one block, 16 labels a word, first label in bits 1:0
proc ess::label_words {labels} {
    set words {}
    for {set i 0} {$i < [llength $labels]} {incr i 16} {
        set word 0
        set shift 0
        foreach label [lrange $labels $i [expr {$i + 15}]] {
            set word [expr {$word | ($label << $shift)}]
            incr shift 2
        }
        lappend words $word
    }
    return $words
}

proc ess::unframe {words count} {
    variable block_bits
    set stream 0
    set shift 0
    foreach word $words {
        set stream [expr {$stream | ($word << $shift)}]
        incr shift 32
    }
    set indices {}
    set mask [expr {(1 << $block_bits) - 1}]
    for {set b 0} {$b < $count} {incr b} {
        lappend indices [expr {($stream >> ($b * $block_bits)) & $mask}]
    }
    return $indices
}

proc ess::unpack_labels {words} {
    set labels {}
    foreach word $words {
        for {set shift 0} {$shift < 32} {incr shift 2} {
            lappend labels [expr {($word >> $shift) & 3}]
        }
    }
    return $labels
}

# ======================================================================
# Structural checks
# ======================================================================

# Checks every interval against the completions it leads to, using only
# the loaded images. Returns a list of failure messages.
proc ess::check_intervals {} {
    variable n
    variable energies
    variable windows
    variable stage
    variable thresh
    variable e_lo
    variable m
    variable s0
    variable fscale
    variable smin
    variable smax
    variable block_bits
    set failures {}

    # Stage intervals
    set below [lrepeat $energies 0]
    lset below 0 1
    for {set p [expr {$n - 1}]} {$p >= 0} {incr p -1} {
        set here {}
        for {set r 0} {$r < $energies} {incr r} {
            set low 0
            set bound 0
            foreach high [lindex $stage $p $r] cost {0 1 3} {
                set next [expr {$r - $cost}]
                set room [expr {$next >= 0 ? [lindex $below $next] : 0}]
                if {$high < $low} {
                    lappend failures "stage $p address $r: counts decrease"
                } elseif {$high - $low > $room} {
                    lappend failures "stage $p address $r: interval [expr {$high - $low}] above $room completions"
                }
                set low $high
            }
            set room [expr {$r >= 6 ? [lindex $below [expr {$r - 6}]] : 0}]
            lappend here [expr {$low + $room}]
        }
        set below $here
    }
    for {set j 0} {$j < 8} {incr j} {
        set r [expr {$e_lo + $j}]
        if {(1 << [lindex $m $j]) > [lindex $below $r]} {
            lappend failures "class $j: 2^[lindex $m $j] above [lindex $below $r] completions"
        }
    }

    # Threshold intervals
    set next_total {1}
    set next_low 0
    set next_high 0
    for {set k [expr {$windows - 1}]} {$k >= 0} {incr k -1} {
        set scale [lindex $fscale $k]
        set totals {}
        set slack [lindex $smin $k]
        foreach slots [lindex $thresh $k] {
            set low 0
            for {set j 0} {$j < 8} {incr j} {
                set high [expr {[lindex $slots $j] << $scale}]
                set rest [expr {$slack - $j}]
                set room 0
                if {$rest >= 0} {
                    set rest [expr {min($rest, $next_high) - $next_low}]
                    set room [expr {[lindex $next_total $rest] << [lindex $m $j]}]
                }
                if {$high < $low} {
                    lappend failures "window $k slack $slack: thresholds decrease at class $j"
                } elseif {$high - $low > $room} {
                    lappend failures "window $k slack $slack: class $j interval above its completions"
                }
                set low $high
            }
            lappend totals $low
            incr slack
        }
        set next_total $totals
        set next_low [lindex $smin $k]
        set next_high [lindex $smax $k]
    }
    set capacity [lindex $next_total 0]
    if {$capacity < (1 << $block_bits)} {
        lappend failures "capacity 2^[format %.2f [log2 $capacity]] below 2^$block_bits"
    }
    return $failures
}

proc ess::capacity {} {
    variable thresh
    variable fscale
    return [expr {[lindex $thresh 0 0 7] << [lindex $fscale 0]}]
}

proc ess::largest_count {} {
    variable stage
    set largest 0
    foreach row $stage {
        foreach triple $row {
            foreach c $triple {
                set largest [expr {max($largest, $c)}]
            }
        }
    }
    set exponent [expr {max(0, [bitlength $largest] - 16)}]
    return [list $largest $exponent]
}

# ======================================================================
# Extreme indices
# ======================================================================

# Index of a class path with given sub-indices, through the decoder
proc ess::compose {path subs} {
    variable e_lo
    set labels {}
    foreach j $path sub $subs {
        lappend labels {*}[unrank $sub [expr {$e_lo + $j}]]
    }
    return [decode $labels]
}

# Returns {indices paths}: all-zero and all-one indices, class paths at
# both slack limits with their smallest and largest sub-indices, and the
# indices on either side of each window 0 class boundary
proc ess::extremes {} {
    variable block_bits
    variable s0
    variable m
    variable fscale
    variable thresh
    set top [expr {(1 << $block_bits) - 1}]
    set indices [list 0 1 $top [expr {$top - 1}]]
    set paths {}

    # Maximum slack: class 0 everywhere
    lappend paths {0 0 0 0 0 0 0 0}

    # Largest class that still fits, window by window
    set path {}
    set slack $s0
    for {set k 0} {$k < 8} {incr k} {
        for {set j [expr {min(7, $slack)}]} {$j >= 0} {incr j -1} {
            set trial [concat $path $j [lrepeat [expr {7 - $k}] 0]]
            if {[compose $trial [lrepeat 8 0]] <= $top} {
                break
            }
        }
        lappend path $j
        incr slack -$j
    }
    lappend paths $path

    # Slack spent to zero, early and late
    set early {0}
    set slack $s0
    for {set k 1} {$k < 8} {incr k} {
        set j [expr {min(7, $slack)}]
        lappend early $j
        incr slack -$j
    }
    lappend paths $early
    set late {}
    set slack $s0
    for {set k 7} {$k > 0} {incr k -1} {
        set j [expr {min(7, $slack)}]
        set late [linsert $late 0 $j]
        incr slack -$j
    }
    lappend paths [linsert $late 0 0]

    # Smallest and largest sub-indices on each path
    foreach path $paths {
        set full [lmap j $path {expr {(1 << [lindex $m $j]) - 1}}]
        foreach subs [list [lrepeat 8 0] $full] {
            set index [compose $path $subs]
            if {$index <= $top} {
                lappend indices $index
            }
        }
    }

    # Window 0 class boundaries
    set scale [lindex $fscale 0]
    foreach slot [lrange [lindex $thresh 0 0] 0 6] {
        set boundary [expr {$slot << $scale}]
        foreach index [list [expr {$boundary - 1}] $boundary] {
            if {$index >= 0 && $index <= $top} {
                lappend indices $index
            }
        }
    }
    set order {{a b} {expr {$a < $b ? -1 : $a > $b}}}
    return [list [lsort -unique -command [list apply $order] $indices] $paths]
}

# ======================================================================
# Seeded generator
# ======================================================================

namespace eval ess::random {
    variable state 0
}

proc ess::random::seed {value} {
    variable state
    set state [expr {$value & 0xffffffffffffffff}]
}

# splitmix64
proc ess::random::next64 {} {
    variable state
    set state [expr {($state + 0x9e3779b97f4a7c15) & 0xffffffffffffffff}]
    set z $state
    set z [expr {(($z ^ ($z >> 30)) * 0xbf58476d1ce4e5b9) & 0xffffffffffffffff}]
    set z [expr {(($z ^ ($z >> 27)) * 0x94d049bb133111eb) & 0xffffffffffffffff}]
    return [expr {$z ^ ($z >> 31)}]
}

proc ess::random::bits {count} {
    set value 0
    for {set have 0} {$have < $count} {incr have 64} {
        set value [expr {($value << 64) | [next64]}]
    }
    return [expr {$value & ((1 << $count) - 1)}]
}
