# Netlist and scan chain table of a placed level

# Run the script below, and fail when it cannot run
if {![info exists netlist_script]} {
    set netlist_script [info script]
    if {[catch {source $netlist_script} message]} {
        puts "ERROR: the netlist could not be written: $message"
        exit 2
    }
    exit 0
}

# Read the inputs
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
set def_file $::env(NETLIST_DEF)
set extra_lefs $::env(NETLIST_LEFS)
set netlist_file $::env(NETLIST_OUT)
set chains_file $::env(NETLIST_CHAINS)
foreach file [concat [list $def_file] $extra_lefs] {
    if {![file exists $file]} { error "no file at $file" }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $extra_lefs { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
puts "netlist: [$block getName] from $def_file"

# Write the netlist without the cells that have no signal pins (taps, fill, decaps)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] { if {[$mterm getSigType] ni {POWER GROUND}} { incr signals } }
        if {!$signals} { lappend physical_only [$master getName] }
    }
}
file mkdir [file dirname $netlist_file]
write_verilog -remove_cells $physical_only $netlist_file
puts "netlist: $netlist_file"

# Follow the scan path from a net to the next scan input, lane pin or scan output
# Returns a list of {load inversions}: a flop's name, "lane/pin" or a scan_out port, with the
# count of inverters passed on the way.
proc is_scan_flop {inst} { expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} }
proc repeater_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $name]} { return 1 }
    if {[regexp {^(BUF|HB)} $name]} { return 0 }
    return ""
}
proc scan_loads {net inversions} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list "[$inst getName]/$pin" $inversions]
        } elseif {[is_scan_flop $inst] && $pin eq "SI"} {
            lappend found [list [$inst getName] $inversions]
        } elseif {[set kind [repeater_kind $inst]] ne ""} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend found {*}[scan_loads [$output getNet] [expr {$inversions + $kind}]] }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list [$bterm getName] $inversions] }
    }
    return $found
}

# Trace every chain from its scan input
# Each flop inverts once, because the chain runs from QN to SI.
set rows {}
set on_chain {}
set chain_spares {}
set broken 0
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]] {
    if {![regexp {^scan_in\[(\d+)\]$} $bterm -> chain]} continue
    set net [[$block findBTerm $bterm] getNet]
    set length 0
    set inversions 0
    set spares {}
    set end ""
    while 1 {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} { set end "split or stop: {$loads}"; break }
        lassign [lindex $loads 0] load passed
        incr inversions $passed
        if {[string match scan_out* $load] || [string match */scan_in* $load]} { set end $load; break }
        if {[dict exists $on_chain $load]} { set end "loop at $load"; break }
        dict set on_chain $load $chain
        if {[string match spare_* $load]} { lappend spares $load }
        incr length
        incr inversions
        set net [[[$block findInst $load] findITerm QN] getNet]
    }

    # Continue a lane chain from the lane's scan output to the top's
    set lane_chain -1
    if {[regexp {^u_lane(\d+)/scan_in\[(\d+)\]$} $end -> lane index]} {
        set lane_chain $index
        set lane_out [[$block findInst u_lane$lane] findITerm "scan_out\[$index\]"]
        set loads [expr {$lane_out eq "NULL" ? {} : [scan_loads [$lane_out getNet] 0]}]
        if {[llength $loads] == 1} {
            lassign [lindex $loads 0] end passed
            incr inversions $passed
        } else {
            set end "u_lane$lane/scan_out\[$index\] reaches {$loads}"
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        puts "WARNING: chain $chain ends at $end after $length flops"
        set length -1
        incr broken
    }
    lappend rows [list $chain $length $inversions $lane_chain]
    dict set chain_spares $chain $spares
    puts "netlist: chain $chain, [expr {$lane_chain < 0 ? "$length flops" : "through lane chain $lane_chain"}], $inversions inversions, [llength $spares] spare flops"
}

# Count the scan flops that no chain reaches
set scan_flops 0
foreach inst [$block getInsts] { if {[is_scan_flop $inst]} { incr scan_flops } }
set missing [expr {$scan_flops - [dict size $on_chain]}]
if {$missing} { puts "WARNING: $missing of $scan_flops scan flops are on no chain" }
if {![llength $rows]} { error "no scan_in port" }

# Write the table
# A chain row gives its flops (-1 when broken), inversions and lane chain (-1 for the level's own).
set out [open $chains_file w]
puts $out "// Generated by checks/scan_netlist.tcl from $def_file"
foreach row $rows { puts $out "chain [join $row " "]" }
dict for {chain spares} $chain_spares {
    if {[llength $spares]} { puts $out "// spare flops on chain $chain: [join [lsort $spares] {, }]" }
}
puts $out "unchained $missing $scan_flops"
close $out
puts "netlist: [llength $rows] chains, $scan_flops scan flops, $broken broken, $missing on no chain, in $chains_file"
