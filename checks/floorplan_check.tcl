# Lane floorplan and scan check

# Run the check below, and fail when it cannot run
if {![info exists check_script]} {
    set check_script [info script]
    if {[catch {source $check_script} message]} {
        puts "ERROR: the check could not run: $message"
        exit 2
    }
    exit 0
}

# Read the inputs: a lane DEF and its stage (floorplan, global or detailed)
source flow/lane_settings.tcl
set_thread_count 4
set def_file $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan global detailed}} { error "CHECK_STAGE must be floorplan, global or detailed, not $stage" }
if {![file exists $def_file]} { error "no DEF at $def_file" }

# Targets of the specification
set target_utilization 53.0
set utilization_tolerance 1.5
set target_port_window 60.0
set target_top_layer M6
set target_chains {clk 9 ring_clk 1}
set target_chain_length 400

set passed 0
set failed 0
proc judge {name ok detail} {
    global passed failed
    if {$ok} { incr passed; puts "PASS $name: $detail" } else { incr failed; puts "FAIL $name: $detail" }
}
proc finish {} {
    global passed failed
    puts "floorplan: $passed passed, $failed failed"
    if {$failed} { exit 1 }
}

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $def_file ($stage)"

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst } elseif {[$master getType] ne "CORE_WELLTAP"} { lappend cells $inst }
}
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Utilization: standard cells over the core outside the macros and their keep-outs
set cell_area 0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
set detail [format "%.1f%% (%.0f um2 of cells in %.0f um2 of rows)" $utilization $cell_area $row_area]
if {$stage eq "floorplan"} {
    # The inner end holds full-height rows, so the width moves the row area by the core height per um.
    set width_change [expr {($cell_area / ($target_utilization / 100.0) - $row_area) / [um [$core dy]]}]
    puts [format "INFO utilization: %.1f um of width would give %.0f%%" [expr {[um [$die dx]] + $width_change}] $target_utilization]
    judge utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] "$detail, target $target_utilization% at the start"
} else {
    puts "INFO utilization after placement: $detail"
}

# Macro keep-outs: no row, and once legalized no cell, within the keep-out of a macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    set x0 [expr {$x0 - $halo}]; set y0 [expr {$y0 - $halo}]; set x1 [expr {$x1 + $halo}]; set y1 [expr {$y1 + $halo}]
    foreach inst [expr {$stage eq "global" ? {} : $cells}] {
        if {![$inst isPlaced]} continue
        lassign [box_of $inst] a0 b0 a1 b1
        if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} { lappend intruders [$inst getName] }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { lappend intruders [$row getName] }
    }
}
judge keep_outs [expr {$macro_halo > 0 && ![llength $intruders]}] \
    "[llength $intruders] cells or rows within $macro_halo um of a macro[expr {[llength $intruders] ? ", such as [lrange $intruders 0 2]" : ""}]"

# Macro row: eight gear macros in back-to-back pairs around their pin channels
set gears {}
set fifos {}
foreach macro $macros {
    switch -- [[$macro getMaster] getName] $gear_master { lappend gears [$macro getName] } $fifo_master { lappend fifos $macro }
}
set gears [lmap name [lsort -dictionary $gears] { $block findInst $name }]
set faults {}
if {[llength $gears] != 8 || [llength $fifos] != 1} {
    lappend faults "[llength $gears] gear macros and [llength $fifos] FIFO macros"
} else {
    set previous_x1 [$die xMin]
    foreach {west east} $gears {
        lassign [box_of $west] w0 wy0 w1 wy1
        lassign [box_of $east] e0 ey0 e1 ey1
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            lappend faults "[$west getName] [$west getOrient] and [$east getName] [$east getOrient], not MY and R0"
        }
        if {$w0 != $previous_x1} { lappend faults "[$west getName] does not abut its western neighbour" }
        set channel [um [expr {$e0 - $w1}]]
        if {$channel < 6.0 || $channel > 10.0} { lappend faults [format "channel of %.2f um beside %s" $channel [$west getName]] }
        foreach y1 [list $wy1 $ey1] {
            if {$y1 != [$core yMax]} { lappend faults "a gear macro of [$west getName]'s pair is off the north edge of the core" }
        }
        set previous_x1 $e1
    }
    set fifo [lindex $fifos 0]
    lassign [box_of $fifo] f0 fy0 f1 fy1
    if {[$fifo getOrient] ne "R0" || $f0 < $previous_x1} { lappend faults "FIFO macro not at the inner end with its pins to the west" }
}
judge macro_row [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "four MY-R0 pairs, macro 1 at the west end, FIFO at the inner end"}]

# Pins: every signal port on the spine (south) edge within the inner window, on vertical layers;
# the supply pins on the top layer
set faults {}
set window_start [expr {[$die xMax] - round($target_port_window * $dbu)}]
set signal_ports 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {!$supply} { incr signal_ports }
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend faults "[$bterm getName] has no pin"; continue }
    foreach bpin $pins {
        if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend faults "[$bterm getName] is not placed" }
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$supply} {
                if {[$layer getName] ne $target_top_layer} { lappend faults "[$bterm getName] has a pin on [$layer getName]" }
                continue
            }
            if {[$box yMin] != [$die yMin]} { lappend faults "[$bterm getName] is off the spine edge" }
            if {[$box xMin] < $window_start} { lappend faults [format "%s lies %.1f um from the inner end" [$bterm getName] [um [expr {[$die xMax] - [$box xMin]}]]] }
            if {[$layer getDirection] ne "VERTICAL"} { lappend faults "[$bterm getName] is on [$layer getName]" }
        }
    }
}
judge pins [expr {$signal_ports > 0 && ![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] faults, such as [lrange $faults 0 2]" : "$signal_ports signal ports on the spine edge within $target_port_window um of the inner end"}]

# Routing layers: nothing above the top layer, in the layout and in the flow's settings
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set faults {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} { set via [$wire getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend faults "[$net getName] on [$layer getName]" }
        }
    }
    if {[$net getWire] ne "NULL"} { lappend faults "[$net getName] has signal wiring, which this check does not read" }
}
foreach setting [list $signal_layers $clock_layers] {
    set highest [lindex [split $setting -] end]
    if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} { lappend faults "the flow routes up to $highest" }
}
judge layers [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange [lsort -unique $faults] 0 4] "; "] : "supply wiring and routing settings within M1 to $target_top_layer"}]

# Scan chains, which are stitched after global placement
if {$stage eq "floorplan"} {
    puts "INFO scan chains: judged after global placement"
    finish
    return
}
# Follow each chain from scan_in[i] through SI and QN, past buffers and inverters, to scan_out[i].
proc is_scan_flop {inst} { expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} }
proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { incr inputs } elseif {[$iterm isOutputSignal]} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && [regexp {INV|BUF|^HB} [[$inst getMaster] getName]]}
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
    return NULL
}
# Scan inputs and the scan output reached from a net through repeaters
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current eq "NULL"} continue
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { lappend found [$inst getName] }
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
        foreach pin [$inst getITerms] { if {[$pin isInputSignal]} { set net [$pin getNet] } }
    }
    return ""
}

set faults {}
set lengths {}
set on_chains {}
set chain 0
dict for {clock count} $target_chains {
    for {set i 0} {$i < $count} {incr i} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set length 0
        set domains {}
        set last ""
        set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
        while 1 {
            set next [scan_loads $net]
            if {[llength $next] != 1} { lappend faults "chain $chain splits or stops after [expr {$last eq "" ? "its input" : $last}]: {$next}"; break }
            set next [lindex $next 0]
            if {[string match scan_out* $next]} {
                if {$next ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $next" }
                break
            }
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
        # The last flop must not take its D input from a flop of the other clock
        if {$last ne ""} {
            set source [[[$block findInst $last] findITerm D] getNet]
            while {$source ne "NULL" && [$source getFirstOutput] ne "NULL" && [is_repeater [[$source getFirstOutput] getInst]]} {
                set repeater [[$source getFirstOutput] getInst]
                foreach pin [$repeater getITerms] { if {[$pin isInputSignal]} { set source [$pin getNet] } }
            }
            if {$source ne "NULL" && [$source getFirstOutput] ne "NULL"} {
                set driver [[$source getFirstOutput] getInst]
                if {[$driver findITerm CLK] ne "NULL" && [$driver findITerm GCLK] eq "NULL" && [clock_source [$driver findITerm CLK]] ne $clock} {
                    lappend faults "chain $chain ends on $last, which samples the other clock"
                }
            }
        }
        lappend lengths $length
        incr chain
    }
}
set scan_flops 0
foreach inst $cells { if {[is_scan_flop $inst]} { incr scan_flops } }
if {[dict size $on_chains] != $scan_flops} { lappend faults "[expr {$scan_flops - [dict size $on_chains]}] scan flops on no chain" }
set expected [tcl::mathop::+ {*}[dict values $target_chains]]
if {[dict get $scan_chains clk] + [dict get $scan_chains ring_clk] != $expected || $scan_max_length > $target_chain_length} {
    lappend faults "the flow's scan settings ask for other chains"
}
judge scan_chains [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "$chain chains of {$lengths} flops, $scan_flops scan flops"}]

finish
