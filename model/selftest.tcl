# Reference model self-test

source [file join [file dirname [info script]] chk_model.tcl]

set failures 0
set checks 0

proc check {name got expected} {
    global failures checks
    incr checks
    if {$got eq $expected} {
        puts "PASS $name"
    } else {
        puts "FAIL $name"
        puts "  expected $expected"
        puts "  got      $got"
        incr failures
    }
}

# Build the beats of one file
#
# The tables below give every byte value the same entry, so the data is
# left at zero.
proc file_beats {stream length {empty_last 0}} {
    set beats {}
    if {$empty_last} {
        for {set i 0} {$i < $length / 8} {incr i} {
            lappend beats [list $stream 0 0xFF 0]
        }
        lappend beats [list $stream 0 0x00 1]
        return $beats
    }
    set full [expr {$length > 0 ? ($length - 1) / 8 : 0}]
    for {set i 0} {$i < $full} {incr i} {
        lappend beats [list $stream 0 0xFF 0]
    }
    set n [expr {$length - 8 * $full}]
    lappend beats [list $stream 0 [expr {(1 << $n) - 1}] 1]
    return $beats
}

# Run beats and list one stream's descriptors as {last forced length end}
proc descriptors {cfg beats {stream 0}} {
    set result [chk_model::run $cfg $beats]
    set list {}
    foreach word [chk_model::stream_sequence [dict get $result descriptors] $stream] {
        set fields [chk_model::unpack $word]
        lappend list [list [dict get $fields last] [dict get $fields forced] \
            [dict get $fields length] [dict get $fields end_offset]]
    }
    return $list
}

set zeros [lrepeat 256 0]
set ones [lrepeat 256 0xFFFFFFFFFFFFFFFF]

# Check a zero table with zero masks
#
# Every byte from MIN_SIZE on is a hash cut.
set zero [chk_model::config min 64 normal 128 max 256 strict 0 loose 0 gear $zeros]
check "zero table, 200 bytes" [descriptors $zero [file_beats 0 200]] \
    {{0 0 64 64} {0 0 64 128} {0 0 64 192} {1 0 8 200}}

# Byte 68 is byte 4 of beat 9, so the count restarts at 4 and the next cut
# ends beat 17 at byte 136. The last two beats add bytes 137 to 146.
set zero68 [dict replace $zero min 68]
check "zero table, MIN 68, 146 bytes" [descriptors $zero68 [file_beats 0 146]] \
    {{0 0 68 68} {0 0 68 136} {1 0 10 146}}

check "cut on the last byte of a tlast beat" [descriptors $zero [file_beats 0 64]] \
    {{1 0 64 64}}

set zero67 [dict replace $zero min 67]
check "cut at byte 3 of a full tlast beat" [descriptors $zero67 [file_beats 0 72]] \
    {{0 0 67 67} {1 0 5 72}}

check "cut followed by an empty last beat" [descriptors $zero [file_beats 0 64 1]] \
    {{0 0 64 64} {1 0 0 64}}

check "empty file" [descriptors $zero [file_beats 0 0]] {{1 0 0 0}}
check "one-byte file" [descriptors $zero [file_beats 0 1]] {{1 0 1 1}}

# Check a table of all ones
#
# From h = 0, h_k = 2^64 - 2^k + 1 for k < 64: bits k to 63 and bit 0 are
# set. A mask of bit j therefore first passes at byte j + 1 of the file.
# These cuts fall below byte 64, so the tests below use a MIN_SIZE of 16,
# which the lane registers refuse. They check the cut arithmetic only.
set two_files [concat [file_beats 0 48] [file_beats 0 48]]
foreach width {64 48} {
    set ones40 [chk_model::config min 16 normal 1000 max 1000 width $width \
        strict [expr {1 << 40}] loose [expr {1 << 40}] gear $ones]
    check "ones table, bit 40, two 48-byte files, width $width" \
        [descriptors $ones40 $two_files] \
        {{0 0 41 41} {1 0 7 48} {0 0 41 41} {1 0 7 48}}
}

# The strict mask (bit 50) passes only from byte 51 and the loose mask
# (bit 45) from byte 46, so the cut waits for NORMAL_SIZE at byte 48.
set switch [chk_model::config min 16 normal 48 max 1000 \
    strict [expr {1 << 50}] loose [expr {1 << 45}] gear $ones]
check "strict to loose at NORMAL_SIZE" [descriptors $switch [file_beats 0 56]] \
    {{0 0 48 48} {1 0 8 56}}

# Mask bit 50 is dropped at width 48, leaving a mask of 0
set high [chk_model::config min 16 normal 16 max 1000 \
    strict [expr {1 << 50}] loose [expr {1 << 50}] gear $ones]
check "mask bit 50 at width 64" [descriptors $high [file_beats 0 56]] \
    {{0 0 51 51} {1 0 5 56}}
check "mask bit 50 at width 48" \
    [descriptors [chk_model::config min 16 normal 16 max 1000 width 48 \
        strict [expr {1 << 50}] loose [expr {1 << 50}] gear $ones] [file_beats 0 56]] \
    {{0 0 16 16} {0 0 16 32} {0 0 16 48} {1 0 8 56}}

# Check forced cuts
#
# Odd entries keep bit 0 of the hash set, so a mask of bit 0 never passes.
# Byte 100 is byte 4 of beat 13 and byte 200 ends beat 25.
set never [chk_model::config min 64 normal 64 max 100 strict 1 loose 1 gear $ones]
check "forced cuts, 220 bytes" [descriptors $never [file_beats 0 220]] \
    {{0 1 100 100} {0 1 100 200} {1 0 20 220}}
check "forced cut on the last byte" [descriptors $never [file_beats 0 100]] \
    {{1 1 100 100}}

# Check the tkeep rules
set odd_keep [list {0 0 0x0F 0} {0 0 0x0B 1}]
check "tkeep 0F without tlast, 0B with tlast" [descriptors $zero $odd_keep] {{1 0 10 10}}
check "tkeep 02 with tlast is empty" [descriptors $zero {{0 0 0x02 1}}] {{1 0 0 0}}
set result [chk_model::run $zero $odd_keep]
check "protocol error on illegal tkeep" [dict get $result protocol_error 0] 1
set result [chk_model::run $zero [file_beats 0 13]]
check "no protocol error on legal tkeep" [dict get $result protocol_error 0] 0

# Check the size register floor
foreach key {min max} {
    check "$key write of 63 refused" [chk_model::size_write_taken $key 63] 0
    check "$key write of 64 taken" [chk_model::size_write_taken $key 64] 1
    check "$key write of 0x10005 taken" [chk_model::size_write_taken $key 0x10005] 1
    check "$key write of 0x2003F refused" [chk_model::size_write_taken $key 0x2003F] 0
}
check "normal write of 0 taken" [chk_model::size_write_taken normal 0] 1
check "unknown size register" [catch {chk_model::size_write_taken mask 64}] 1

# Check end offset wrap at 2^40
set state [chk_model::lane_reset]
dict set state offset [expr {(1 << 40) - 4}]
check "end offset wraps" [chk_model::lane_beat $zero state 0 0xFF 1] {{1 0 8 4}}

# Check packing
check "descriptor packing" [format %016llx [chk_model::pack {1 1 100 100} 3]] 1801900000000193

# Check counters and stream order
#
# Stream 1 gets the 220-byte, 100-byte and empty files (2 + 1 forced), and
# stream 3 one byte. The beats of the two streams are interleaved.
set stream1 [concat [file_beats 1 220] [file_beats 1 100] [file_beats 1 0]]
set stream3 [file_beats 3 1]
set mixed [concat [lrange $stream1 0 9] $stream3 [lrange $stream1 10 end]]
set result [chk_model::run $never $mixed]
check "counters" [dict get $result counters] \
    {0 {0 0 0 0} 1 {320 5 3 3} 2 {0 0 0 0} 3 {1 1 0 1}}
check "stream 1 order" [descriptors $never $mixed 1] \
    {{0 1 100 100} {0 1 100 200} {1 0 20 220} {1 1 100 100} {1 0 0 0}}
check "stream 3 order" [descriptors $never $mixed 3] {{1 0 1 1}}

puts "$checks checks, $failures failed"
if {$failures || $checks == 0} {
    exit 1
}
