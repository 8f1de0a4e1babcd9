# Scan report of a level

# Run the report below, and fail when it cannot run
if {![info exists report_script]} {
    set report_script [info script]
    if {[catch {source $report_script} message]} {
        puts "ERROR: scan report: $message"
        exit 2
    }
    exit $report_failed
}

# Read the final layout
set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(SCAN_REPORT_DEF)
set extra_lefs $::env(SCAN_REPORT_LEFS)
set report_file $::env(SCAN_REPORT_OUT)
set lane_report [expr {[info exists ::env(SCAN_REPORT_LANE)] ? $::env(SCAN_REPORT_LANE) : ""}]
foreach file [concat [list $def_file] $extra_lefs $lane_report] {
    if {![file exists $file] || [file size $file] == 0} { error "no input at $file, or it is empty" }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $extra_lefs { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
set design [$block getName]
puts "scan report: $design from $def_file"

# Groups of flops that may stay off the chains, with the reason
# A group is named by a pattern on the instance name, and the first match wins.
set groups {
    reset *_reset.u_sync.* "reset synchronisers" "they drive a reset, which shifting them would pulse where no test bypass holds it"
    sync *_sync.stage1* "synchroniser first stages" "they sample another clock's signal and can go metastable"
}
proc group_of {name} {
    foreach {key pattern label reason} $::groups {
        if {[string match $pattern $name]} { return $key }
    }
    return ""
}

# Sort the cells into flops, latches, clock gates and hardened blocks
set flops {}
set latches {}
set gates 0
set lanes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(S?DFF|SDF)} $master]} {
        lappend flops $inst
    } elseif {[regexp {^(DLL|DHL)} $master]} {
        lappend latches $inst
    } elseif {[regexp {^ICG} $master]} {
        incr gates
    } elseif {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
        lappend lanes $inst
    }
}
puts "scan report: [llength $flops] flops, [llength $latches] latches, $gates clock gates, [llength $lanes] hardened blocks with scan"

# Find the clock port behind a clock pin through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set hops 0} {$hops < 100} {incr hops} {
        if {$net eq "NULL"} { return "none" }
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "undriven" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return "driven by $master"
        }
    }
    return "a loop"
}

# Follow the scan path from a net to the next scan input, block pin or scan output
# Buffers and inverters on the way are passed; any other cell ends the branch.
proc scan_loads {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list block $inst $pin]
        } elseif {$pin eq "SI" && [$inst findITerm SE] ne "NULL"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend found {*}[scan_loads [$output getNet]] }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    return $found
}

# Read the chains of the hardened block from its own report
set block_chains {}
if {$lane_report ne ""} {
    set source [open $lane_report]
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])} $line -> index clock length in out]} {
            dict set block_chains $in [list $index $clock $length $out]
        }
    }
    close $source
    if {![dict size $block_chains]} { error "$lane_report lists no chain" }
    puts "scan report: [dict size $block_chains] chains of the hardened block from $lane_report"
}

# Trace every chain from its scan input
# A lockup latch would end the trace, so a chain across two clocks shows as broken.
set failures {}
set rows {}
set on_chain {}
set block_flops 0
set block_seen {}
set ports [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
foreach port $ports {
    if {![regexp {^scan_in\[(\d+)\]$} $port -> chain]} continue
    set net [[$block findBTerm $port] getNet]
    set own 0
    set length 0
    set spares {}
    set through {}
    set clocks {}
    set last ""
    set end ""
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} { set end "[llength $loads] loads"; break }
        lassign [lindex $loads 0] kind object pin
        if {$kind eq "port"} { set end $object; break }
        if {$kind eq "block"} {
            set name "[$object getName]/$pin"
            if {![dict exists $block_chains $pin]} { set end "$name, which the block's report does not list"; break }
            if {[dict exists $block_seen $name]} { set end "a second visit to $name"; break }
            dict set block_seen $name $chain
            lassign [dict get $block_chains $pin] index clock block_length out
            lappend through "[$object getName] chain $index"
            incr length $block_length
            incr block_flops $block_length
            lappend clocks [clock_port [$object findITerm $clock]]
            set last ""
            set net [[$object findITerm $out] getNet]
            continue
        }
        set name [$object getName]
        if {[dict exists $on_chain $name]} { set end "a loop at $name"; break }
        dict set on_chain $name $chain
        if {[string match spare_* $name]} { lappend spares $name }
        incr own
        incr length
        lappend clocks [clock_port [$object findITerm CLK]]
        set last $name
        set net [[$object findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    if {$end ne "scan_out\[$chain\]"} { lappend failures "chain $chain ends at $end" }
    if {[llength $clocks] != 1} { lappend failures "chain $chain has the clocks {$clocks}" }
    if {$last ne "" && [group_of $last] eq "sync"} { lappend failures "chain $chain ends on the synchroniser stage $last" }
    lappend rows [list $chain [join $clocks /] $length $port $end $own $through $spares]
}
if {![llength $rows]} { error "$design has no scan_in port" }

# Every chain of every block must be reached once
foreach lane $lanes {
    dict for {pin chain} $block_chains {
        if {![dict exists $block_seen "[$lane getName]/$pin"]} { lappend failures "[$lane getName] chain [lindex $chain 0] is on no chain of $design" }
    }
}

# Sort the flops that no chain reaches into their groups
set group_counts {}
set unlisted {}
set chained 0
foreach inst $flops {
    set name [$inst getName]
    set placed [dict exists $on_chain $name]
    if {$placed} { incr chained }
    set key [group_of $name]
    if {$key ne ""} {
        dict incr group_counts "$key all"
        if {$placed} { dict incr group_counts "$key on" }
    } elseif {!$placed} {
        lappend unlisted $name
    }
}
if {[llength $unlisted]} { lappend failures "[llength $unlisted] flops are on no chain and in no group, such as [lrange $unlisted 0 4]" }
set off_chain [expr {[llength $flops] - $chained}]

# Write the report
set sink [open $report_file w]
puts $sink "Scan report of $design"
puts $sink "Generated by checks/scan_report.tcl from $def_file"
puts $sink ""
puts $sink [format "%-32s %8d" "flops" [llength $flops]]
puts $sink [format "%-32s %8d" "flops on chains" [expr {[llength $flops] - $off_chain}]]
puts $sink [format "%-32s %8d" "flops on no chain" $off_chain]
puts $sink [format "%-32s %8d" "spare flops on chains" [llength [lsearch -all [dict keys $on_chain] spare_*]]]
if {[llength $lanes]} {
    puts $sink [format "%-32s %8d" "flops of the blocks on chains" $block_flops]
    puts $sink [format "%-32s %8d" "flops on chains in all" [expr {[llength $flops] - $off_chain + $block_flops}]]
}
puts $sink [format "%-32s %8d" "latches" [llength $latches]]
puts $sink [format "%-32s %8d" "clock gates (not flops)" $gates]
puts $sink ""
puts $sink "Chains"
puts $sink [format "%5s  %-9s %6s  %-13s %-13s %5s  %s" chain clock flops "scan in" "scan out" spare through]
foreach row $rows {
    lassign $row chain clock length port end own through spares
    set note [expr {[llength $through] ? "[join $through {, }], and $own of its own" : ""}]
    puts $sink [string trimright [format "%5d  %-9s %6d  %-13s %-13s %5d  %s" $chain $clock $length $port $end [llength $spares] $note]]
}
puts $sink ""
puts $sink "Spare flops"
puts $sink [format "%5s  %s" chain flops]
foreach row $rows {
    lassign $row chain clock length port end own through spares
    if {[llength $spares]} { puts $sink [format "%5d  %s" $chain [join [lsort $spares] {, }]] }
}
puts $sink ""
puts $sink "Groups that may stay off the chains"
puts $sink [format "%-28s %6s %9s %12s  %s" group flops "on chains" "on no chain" reason]
foreach {key pattern label reason} $groups {
    set all [expr {[dict exists $group_counts "$key all"] ? [dict get $group_counts "$key all"] : 0}]
    set on [expr {[dict exists $group_counts "$key on"] ? [dict get $group_counts "$key on"] : 0}]
    puts $sink [format "%-28s %6d %9d %12d  %s" $label $all $on [expr {$all - $on}] $reason]
}
puts $sink ""
if {[llength $failures]} {
    puts $sink "FAILED"
    foreach failure $failures { puts $sink "  $failure" }
} else {
    puts $sink "PASSED: every flop is on a chain or in a listed group, every chain is whole and on one clock, and none ends on a synchroniser's first stage"
}
close $sink

foreach failure $failures { puts "ERROR: scan report: $failure" }
set report_failed [expr {[llength $failures] > 0}]
puts "scan report: [llength $rows] chains, [llength $flops] flops, $off_chain on no chain, [llength $failures] failures, in $report_file"
