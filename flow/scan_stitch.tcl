# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sort the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    set clocks [lmap clock [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] { get_name $clock }]
    if {[llength $clocks] != 1} { stage_fail "scan flop [$inst getName] has clocks {$clocks}" }
    lassign [$inst getLocation] x y
    dict lappend domains [lindex $clocks 0] [list [$inst getName] $x $y]
}

# Note the flops behind clock gates
set gated_flops [dict filter [clock_sinks] script {pin entry} { expr {[lindex $entry 1 0] eq "gate"} }]

# Mark crossing endpoints, which must not end a chain
# A chain that ended on a synchronizer's first stage would carry that stage's metastable
# value straight to the scan output.
set crossing {}
foreach {from to} {clk ring_clk ring_clk clk} {
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1] {
        dict set crossing [get_full_name [[$path_end pin] instance]] 1
    }
}

# Order a strip of flops as a U: up its west half, down its east half, so that both ends
# lie near the spine edge
proc strip_order {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $west $east]
}

# Build the chains of each domain from equal strips along x
set chains {}
set port_index $scan_first_port
foreach {clock count} $scan_chains {
    if {![dict exists $domains $clock]} { stage_fail "no scan flops on $clock" }
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set order [lmap flop [strip_order [lrange $flops $first $last]] { lindex $flop 0 }]
        if {[llength $order] > $scan_max_length} { stage_fail "chain $port_index on $clock has [llength $order] flops" }
        set end [expr {[llength $order] - 1}]
        while {$end >= 0 && [dict exists $crossing [lindex $order $end]]} { incr end -1 }
        if {$end < 0} { stage_fail "chain $port_index holds crossing endpoints only" }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
        lappend chains $port_index $order
        set spares [lsearch -all -inline $order spare_*]
        set gated [llength [lmap flop $order { if {[dict exists $gated_flops $flop/CLK]} { set flop } else continue }]]
        puts "scan: chain $port_index on $clock, [llength $order] flops, $gated behind clock gates,\
            [llength $spares] of them spare[expr {[llength $spares] ? " ([join $spares {, }])" : ""}]"
        incr port_index
    }
}

# Remove cells left driving nothing, such as the tie cell behind a scan output
# Spare cells and the revision register's tie cells drive nothing by design and are kept.
proc remove_if_unread {inst} {
    if {[string match spare_* [$inst getName]] || [string match *g_revision*u_tie_* [$inst getName]]} return
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} { return }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { odb::dbNet_destroy [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} { remove_if_unread [$driver getInst] }
    }
}

# Wire each chain from its scan input through its flops to its scan output
foreach {index order} $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach name $order {
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_scan"]
            $qn connect $net
        }
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL"} {
        set driver [$old getFirstOutput]
        if {$driver ne "NULL"} { remove_if_unread [$driver getInst] } elseif {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
    }
}
puts "scan: [expr {[llength $chains] / 2}] chains stitched"
