# Top strip check

# Run the check below, and fail when it cannot run
if {![info exists check_script]} {
    set check_script [info script]
    if {[catch {source $check_script} message]} {
        puts "ERROR: the check could not run: $message"
        exit 2
    }
    exit 0
}

# Read the inputs: a placed top DEF and the lane abstract
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
set def_file $::env(CHECK_DEF)
set lane_lef $::env(CHECK_LANE_LEF)
foreach file [list $def_file $lane_lef] {
    if {![file exists $file]} { error "no file at $file" }
}

# Targets of the specification
set target_lanes {u_lane0 {R0 west north} u_lane1 {MY east north} u_lane2 {MX west south} u_lane3 {R180 east south}}
set target_channel 12.0
set target_ratio {3.92 4.08}
set target_middle_share 0.34
set target_edges {
    north {s*_axis_* clk rst_n}
    south {m_axis_*}
    west {ring_* test_mode mbist_mode scan_en scan_in* scan_out*}
}
set target_edge_layers {north {M5 M7} south {M5 M7} west {M4 M6}}
set target_signal_layer M7
set target_supply_layer M9
set target_lane_layer M6
set target_chains {40 clk 41 clk 42 clk 43 clk 44 clk 45 clk 46 clk 47 ring_clk}
set target_chain_length 400
set lane_chains 10

set passed 0
set failed 0
proc judge {name ok detail} {
    global passed failed
    if {$ok} { incr passed; puts "PASS $name: $detail" } else { incr failed; puts "FAIL $name: $detail" }
}
proc finish {} {
    global passed failed
    puts "strip: $passed passed, $failed failed"
    if {$failed} { exit 1 }
}
proc some {faults} { return "[llength $faults] faults, such as [join [lrange $faults 0 2] {; }]" }

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lane_lef
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
set die [$block getDieArea]
puts "check: $def_file"
puts [format "INFO strip: %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

# Outline: width over height within the slot's range
set ratio [expr {double([$die dx]) / [$die dy]}]
lassign $target_ratio ratio_min ratio_max
judge aspect [expr {$ratio >= $ratio_min && $ratio <= $ratio_max}] [format "width over height %.3f, target %.2f to %.2f" $ratio $ratio_min $ratio_max]

# Lanes: one in each corner, turned so that its port corner faces the middle
set faults {}
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "chk_lane"} { dict set lanes [$inst getName] $inst }
}
if {[lsort [dict keys $lanes]] ne [lsort [dict keys $target_lanes]]} { lappend faults "lanes are {[lsort [dict keys $lanes]]}" }
dict for {name place} $target_lanes {
    if {![dict exists $lanes $name]} continue
    lassign $place orientation side level
    set inst [dict get $lanes $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} { lappend faults "$name is [$inst getOrient], not $orientation" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    set x_edge [expr {$side eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    set y_edge [expr {$level eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
    if {!$x_edge || !$y_edge} { lappend faults "$name is not in the $level-$side corner" }
}
judge lanes [expr {![llength $faults]}] [expr {[llength $faults] ? [some $faults] : "u_lane0 R0, u_lane1 MY, u_lane2 MX, u_lane3 R180 in their corners"}]

# Channels between the lanes of each pair
set faults {}
set widths {}
foreach {west east} {u_lane0 u_lane1 u_lane2 u_lane3} {
    if {![dict exists $lanes $west] || ![dict exists $lanes $east]} { lappend faults "no pair $west and $east"; continue }
    set width [um [expr {[[[dict get $lanes $east] getBBox] xMin] - [[[dict get $lanes $west] getBBox] xMax]}]]
    lappend widths [format %.3f $width]
    if {$width <= 0 || $width > $target_channel} { lappend faults [format "%s to %s %.3f um" $west $east $width] }
}
judge channels [expr {![llength $faults]}] [expr {[llength $faults] ? [some $faults] : "{$widths} um, at most $target_channel"}]

# Pins: every port on its edge, the north and south ones within the middle third of the edge
set faults {}
set counts {}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set reach [expr {$target_middle_share / 2 * [$die dx]}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edges {}
    dict for {edge patterns} $target_edges {
        foreach pattern $patterns { if {[string match $pattern $name]} { lappend edges $edge; break } }
    }
    if {[llength $edges] != 1} { lappend faults "$name belongs to edges {$edges}"; continue }
    set edge [lindex $edges 0]
    dict incr counts $edge
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { lappend faults "$name has [llength $pins] pins"; continue }
    set pin [lindex $pins 0]
    if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend faults "$name is not placed" }
    foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni [dict get $target_edge_layers $edge]} { lappend faults "$name on $layer" }
        switch $edge {
            north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
            south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
            west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        }
        if {!$on_edge} { lappend faults "$name is off the $edge edge" }
        if {$edge in {north south} && abs(([$box xMin] + [$box xMax]) / 2.0 - $middle_x) > $reach} {
            lappend faults [format "%s lies %.1f um from the middle" $name [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle_x)}]]]
        }
    }
}
judge pins [expr {![llength $faults] && [dict size $counts] == 3}] [expr {[llength $faults] ? [some $faults] : \
    "north [dict get $counts north], south [dict get $counts south] within the middle [expr {round(100 * $target_middle_share)}]%, west [dict get $counts west]"}]

# Routing layers: signals up to M7, supplies up to M9, and the lanes up to M6
proc level_of {name} { return [[$::tech findLayer $name] getRoutingLevel] }
proc wire_levels {wire} {
    if {![$wire isVia]} { return [list [[$wire getTechLayer] getRoutingLevel]] }
    set via [$wire getTechVia]
    if {$via eq "NULL"} { set via [$wire getBlockVia] }
    return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}
set faults {}
set signal_top [level_of $target_signal_layer]
set supply_top [level_of $target_supply_layer]
set lane_top [level_of $target_lane_layer]
foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend faults "port [$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
foreach net [$block getNets] {
    set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[tcl::mathfunc::max {*}[wire_levels $wire]] > $limit} { lappend faults "[$net getName] wired above its top layer" }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { lappend faults "[$net getName] routed on [$layer getName]" }
        }
    }
}
set lane_master [[ord::get_db] findMaster chk_lane]
foreach mterm [$lane_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $lane_top} { lappend faults "lane pin [$mterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
foreach box [$lane_master getObstructions] {
    if {[[$box getTechLayer] getRoutingLevel] > $lane_top} { lappend faults "lane obstruction on [[$box getTechLayer] getName]" }
}
judge layers [expr {![llength $faults]}] [expr {[llength $faults] ? [some [lsort -unique $faults]] : \
    "signals within $target_signal_layer, supplies within $target_supply_layer, lanes within $target_lane_layer"}]

# Scan chains
# Follow each top chain from scan_in[i] through SI and QN, past buffers and inverters, to
# scan_out[i], and each lane chain from its ports to the lane's own pins.
proc is_scan_flop {inst} { expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} }
proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { incr inputs } elseif {[$iterm isOutputSignal]} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && [regexp {^(INV|CKINV|BUF|HB)} [[$inst getMaster] getName]]}
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
    return NULL
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} { return [$iterm getNet] } }
    return NULL
}
# Scan inputs, lane pins and scan outputs reached from a net through repeaters
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current eq "NULL"} continue
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} { lappend found "[$inst getName]/$pin" }
            if {[is_scan_flop $inst] && $pin eq "SI"} { lappend found [$inst getName] }
            if {[is_repeater $inst]} { lappend queue [output_net $inst] }
        }
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
    }
    return $found
}
# The clock port that reaches a pin, through repeaters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} { set net [[$inst findITerm CLK] getNet]; continue }
        if {![is_repeater $inst]} { return "" }
        set net [input_net $inst]
    }
    return ""
}

set faults {}
set lengths {}
set on_chains {}
dict for {chain clock} $target_chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} { lappend faults "no port scan_in\[$chain\]"; continue }
    set net [$scan_in getNet]
    set length 0
    set domains {}
    set last ""
    while 1 {
        set next [scan_loads $net]
        if {[llength $next] != 1} { lappend faults "chain $chain splits or stops after [expr {$last eq "" ? "its input" : $last}]: {$next}"; break }
        set next [lindex $next 0]
        if {[string match scan_out* $next]} {
            if {$next ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $next" }
            break
        }
        if {[string match */scan_in* $next]} { lappend faults "chain $chain runs into $next"; break }
        if {[dict exists $on_chains $next]} { lappend faults "chain $chain meets $next twice"; break }
        dict set on_chains $next $chain
        set inst [$block findInst $next]
        dict set domains [clock_source [$inst findITerm CLK]] 1
        set last $next
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {[dict keys $domains] ne [list $clock]} { lappend faults "chain $chain runs on {[dict keys $domains]}, not $clock" }
    if {$length > $target_chain_length} { lappend faults "chain $chain holds $length flops" }
    lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] { if {[is_scan_flop $inst]} { incr scan_flops } }
if {!$scan_flops || [dict size $on_chains] != $scan_flops} { lappend faults "[expr {$scan_flops - [dict size $on_chains]}] of $scan_flops scan flops on no chain" }
foreach lane {0 1 2 3} {
    for {set index 0} {$index < $lane_chains} {incr index} {
        set chain [expr {$lane * $lane_chains + $index}]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set reached [expr {$scan_in eq "NULL" ? {} : [scan_loads [$scan_in getNet]]}]
        if {$reached ne [list "u_lane$lane/scan_in\[$index\]"]} { lappend faults "scan_in\[$chain\] reaches {$reached}" }
        set lane_pin [[dict get $lanes u_lane$lane] findITerm "scan_out\[$index\]"]
        set reached [expr {$lane_pin eq "NULL" ? {} : [scan_loads [$lane_pin getNet]]}]
        if {$reached ne [list "scan_out\[$chain\]"]} { lappend faults "u_lane$lane/scan_out\[$index\] reaches {$reached}" }
    }
}
judge scan_chains [expr {![llength $faults]}] [expr {[llength $faults] ? [some $faults] : \
    "[dict size $target_chains] top chains of {$lengths} flops, at most $target_chain_length, and 40 lane chains to their lanes"}]

finish
