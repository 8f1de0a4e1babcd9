# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { stage_fail "no scan_en port" }
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $enable_port connect $scan_enable
}

# Replace each plain flop by its scan twin under the same name
# SI takes the flop's own D net until the chains are stitched after placement, so that no
# input floats and every path stays timed.
set flops {}
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_master_map $master]} {
        lappend flops $inst
    } elseif {[string match *DFF* $master] || [string match *DH* $master] || [string match *DL* $master]} {
        lappend others "[$inst getName] ($master)"
    }
}
if {[llength $others]} { stage_fail "[llength $others] registers have no scan twin, such as [lrange $others 0 4]" }

foreach inst $flops {
    set name [$inst getName]
    set scan_master [$db findMaster [dict get $scan_master_map [[$inst getMaster] getName]]]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SI] connect [dict get $nets D]
    [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan: [llength $flops] flops swapped to scan flops"
