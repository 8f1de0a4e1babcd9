# Chunker reference model

namespace eval chk_model {
    variable offset_mask 0xFFFFFFFFFF
    variable bytes_mask 0xFFFFFFFFFFFF
    variable count_mask 0xFFFFFFFF
    variable size_floor 64
}

# Build a lane configuration
proc chk_model::config {args} {
    set cfg [dict create min 2048 normal 8192 max 65536 \
        strict 0x0000FFFE00000000 loose 0x0000FFE000000000 width 64 gear {}]
    foreach {key value} $args {
        if {![dict exists $cfg $key]} {
            error "unknown configuration key $key"
        }
        dict set cfg $key $value
    }

    # Check register ranges
    foreach key {min normal max} {
        set value [dict get $cfg $key]
        if {$value < 0 || $value > 0x1FFFF} {
            error "$key $value does not fit 17 bits"
        }
    }
    set width [dict get $cfg width]
    if {$width < 48 || $width > 64} {
        error "width $width outside 48 to 64"
    }
    if {[llength [dict get $cfg gear]] != 256} {
        error "gear table has [llength [dict get $cfg gear]] entries, not 256"
    }

    # Keep only the bits below the hash width
    set width_mask [expr {(1 << $width) - 1}]
    dict set cfg width_mask $width_mask
    dict set cfg strict [expr {[dict get $cfg strict] & $width_mask}]
    dict set cfg loose [expr {[dict get $cfg loose] & $width_mask}]
    set table {}
    foreach entry [dict get $cfg gear] {
        lappend table [expr {$entry & $width_mask}]
    }
    dict set cfg table $table
    return $cfg
}

# Say whether a lane register takes a size write
#
# MIN_SIZE and MAX_SIZE refuse data whose bits 16:0 are below the floor and
# answer with error. Bits 31:17 play no part, so 0x10005 is taken.
proc chk_model::size_write_taken {key value} {
    variable size_floor
    switch -- $key {
        min - max {
            return [expr {($value & 0x1FFFF) >= $size_floor}]
        }
        normal {
            return 1
        }
        default {
            error "no size register $key"
        }
    }
}

# Lane state after reset
proc chk_model::lane_reset {} {
    return [dict create hash 0 count 0 offset 0 cut 0 protocol_error 0]
}

# Bytes taken from a beat
proc chk_model::bytes_taken {tkeep tlast} {
    if {!$tlast} {
        return 8
    }
    set n 0
    while {$n < 8 && (($tkeep >> $n) & 1)} {
        incr n
    }
    return $n
}

proc chk_model::tkeep_legal {tkeep tlast} {
    if {!$tlast} {
        return [expr {$tkeep == 0xFF}]
    }
    set n [bytes_taken $tkeep 1]
    return [expr {$tkeep == (1 << $n) - 1}]
}

# Run one beat through a lane
#
# Returns the beat's descriptors, each a list {last forced length end_offset},
# and leaves the position of the first cut (0 for none) in the state.
proc chk_model::lane_beat {cfg state_name tdata tkeep tlast} {
    variable offset_mask
    upvar 1 $state_name state

    set min [dict get $cfg min]
    set normal [dict get $cfg normal]
    set max [dict get $cfg max]
    set strict [dict get $cfg strict]
    set loose [dict get $cfg loose]
    set width_mask [dict get $cfg width_mask]
    set table [dict get $cfg table]

    set hash [dict get $state hash]
    set count [dict get $state count]
    set offset [dict get $state offset]
    set n [bytes_taken $tkeep $tlast]
    if {![tkeep_legal $tkeep $tlast]} {
        dict set state protocol_error 1
    }

    # Hash every byte taken and find the first cut
    set cut 0
    set forced 0
    for {set k 1} {$k <= $n} {incr k} {
        set byte [expr {($tdata >> (8 * ($k - 1))) & 0xFF}]
        set hash [expr {(2 * $hash + [lindex $table $byte]) & $width_mask}]
        if {$cut} {
            continue
        }
        set length [expr {$count + $k}]
        if {$length >= $max} {
            set cut $k
            set forced 1
        } elseif {$length >= $min} {
            set mask [expr {$length < $normal ? $strict : $loose}]
            if {($hash & $mask) == 0} {
                set cut $k
            }
        }
    }
    dict set state cut $cut

    # Emit the cut
    set descriptors {}
    if {$cut} {
        set last [expr {$tlast && $cut == $n}]
        lappend descriptors [list $last $forced [expr {$count + $cut}] \
            [expr {($offset + $cut) & $offset_mask}]]
    }

    # Close the file or carry the chunk on
    if {$tlast} {
        set end [expr {($offset + $n) & $offset_mask}]
        if {!$cut} {
            lappend descriptors [list 1 0 [expr {$count + $n}] $end]
        } elseif {$cut < $n} {
            lappend descriptors [list 1 0 [expr {$n - $cut}] $end]
        }
        dict set state hash 0
        dict set state count 0
        dict set state offset 0
    } else {
        dict set state hash $hash
        dict set state count [expr {$cut ? 8 - $cut : $count + 8}]
        dict set state offset [expr {($offset + 8) & $offset_mask}]
    }
    return $descriptors
}

# Pack a descriptor for m_axis
proc chk_model::pack {descriptor stream} {
    variable offset_mask
    lassign $descriptor last forced length end
    if {$length > 0x1FFFF} {
        error "chunk length $length does not fit the descriptor"
    }
    return [expr {($last << 60) | ($forced << 59) | ($length << 42) \
        | (($end & $offset_mask) << 2) | ($stream & 3)}]
}

proc chk_model::unpack {word} {
    return [dict create last [expr {($word >> 60) & 1}] \
        forced [expr {($word >> 59) & 1}] \
        length [expr {($word >> 42) & 0x1FFFF}] \
        end_offset [expr {($word >> 2) & 0xFFFFFFFFFF}] \
        stream [expr {$word & 3}]]
}

# Run the four lanes and the top's counters
#
# Each beat is {stream tdata tkeep tlast}. The result holds the packed
# descriptors in model order, the counters of each stream as
# {bytes chunks forced files}, and the lanes' PROTOCOL_ERROR bits.
proc chk_model::run {cfg beats} {
    variable bytes_mask
    variable count_mask

    for {set stream 0} {$stream < 4} {incr stream} {
        set lane($stream) [lane_reset]
        set counters($stream) {0 0 0 0}
    }

    set words {}
    foreach beat $beats {
        lassign $beat stream tdata tkeep tlast
        lassign $counters($stream) bytes chunks forced files
        set bytes [expr {($bytes + [bytes_taken $tkeep $tlast]) & $bytes_mask}]
        foreach descriptor [lane_beat $cfg lane($stream) $tdata $tkeep $tlast] {
            lappend words [pack $descriptor $stream]
            set chunks [expr {($chunks + 1) & $count_mask}]
            set forced [expr {($forced + [lindex $descriptor 1]) & $count_mask}]
            set files [expr {($files + [lindex $descriptor 0]) & $count_mask}]
        }
        set counters($stream) [list $bytes $chunks $forced $files]
    }

    set result [dict create descriptors $words]
    for {set stream 0} {$stream < 4} {incr stream} {
        dict set result counters $stream $counters($stream)
        dict set result protocol_error $stream [dict get $lane($stream) protocol_error]
    }
    return $result
}

# Descriptors of one stream, in order
proc chk_model::stream_sequence {words stream} {
    set sequence {}
    foreach word $words {
        if {($word & 3) == $stream} {
            lappend sequence $word
        }
    }
    return $sequence
}
