# Routing census procedures

# Class of a name by the first matching pattern of a list of {pattern class} pairs
proc census_match {name rules} {
    set name [string map {\\ {}} $name]
    foreach {pattern class} $rules {
        if {[string match $pattern $name]} { return $class }
    }
    return other
}

# Masters with a clock pin hold state, and their instances end a trace.
proc census_sequential {master} {
    global census_sequential_masters
    set name [$master getName]
    if {![dict exists $census_sequential_masters $name]} {
        set clocked 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} { set clocked 1 }
        }
        dict set census_sequential_masters $name $clocked
    }
    return [dict get $census_sequential_masters $name]
}
set census_sequential_masters {}

# Registers, ports and block pins behind a net, as a dict of source to class
# The trace runs back through every combinational cell and buffer. Combinational logic has no
# loops, so each net is traced once and kept; a net met again while it is traced is a loop.
proc census_sources {net} {
    global census_memo census_rules
    if {[dict exists $census_memo $net]} {
        set sources [dict get $census_memo $net]
        if {$sources eq "tracing"} { stage_fail "combinational loop through net [$net getName]" }
        return $sources
    }
    dict set census_memo $net tracing
    set sources {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            dict set sources "port [$bterm getName]" [census_match [$bterm getName] [dict get $census_rules ports]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set pin "[$master getName]/[[$iterm getMTerm] getName]"
            dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" [census_match $pin [dict get $census_rules blocks]]
            continue
        }
        set inputs [lmap input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            $input getNet
        }]
        # Registers, spare cells and tie cells are sources by their own names.
        if {[census_sequential $master] || [string match spare_* [$inst getName]] || ![llength $inputs]} {
            dict set sources [$inst getName] [census_match [$inst getName] [dict get $census_rules registers]]
            continue
        }
        foreach input $inputs {
            set sources [dict merge $sources [census_sources $input]]
        }
    }
    dict set census_memo $net $sources
    return $sources
}
set census_memo {}

# Class of a net by its loads, then by the majority of its sources
# Ties go to the class listed first. Returns {class mixed}, mixed being 1 where the sources
# fall into more than one class.
proc census_net_class {net} {
    global census_rules census_class_memo census_classes census_clock_pins
    if {[dict exists $census_class_memo $net]} { return [dict get $census_class_memo $net] }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set loads 0
    set scan_loads 0
    set block_load ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set mterm [$iterm getMTerm]
        set master [[$iterm getInst] getMaster]
        if {[$mterm getSigType] eq "CLOCK" || ([$master isBlock] && [$mterm getName] in $census_clock_pins)} { set clock 1 }
        if {[$mterm getName] in {SI SE} && [census_sequential $master]} { incr scan_loads }
        if {[$master isBlock] && $block_load eq ""} {
            set block_load [census_match "[$master getName]/[$mterm getName]" [dict get $census_rules block_loads]]
            if {$block_load eq "other"} { set block_load "" }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        incr loads
        if {[census_match [$bterm getName] [dict get $census_rules ports]] eq "scan"} { incr scan_loads }
    }
    if {$clock} {
        set result {clock 0}
    } elseif {$loads && $scan_loads == $loads} {
        set result {scan 0}
    } elseif {$block_load ne ""} {
        set result [list $block_load 0]
    } else {
        set tally {}
        dict for {source class} [census_sources $net] { dict incr tally $class }
        set result {other 0}
        set best 0
        foreach class $census_classes {
            if {[dict exists $tally $class] && [dict get $tally $class] > $best} {
                set best [dict get $tally $class]
                set result [list $class [expr {[dict size $tally] > 1}]]
            }
        }
    }
    dict set census_class_memo $net $result
    return $result
}
set census_class_memo {}

# Centre points of a net's pins, each {x y kind}, kind being driver, scan or load
proc census_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set kind load
        if {[$iterm isOutputSignal]} {
            set kind driver
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            set kind scan
        }
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $kind]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set kind [expr {[$bterm getIoType] eq "OUTPUT" ? "load" : "driver"}]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $kind]
    }
    return $pins
}

# Centre lines of a net's routed wires, each {layer x0 y0 x1 y1}
# A wire shape reaches half its width past each end of its path segment.
proc census_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set segments {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getType] ne "ROUTING"} continue
        set layer [[$shape getTechLayer] getName]
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {$x1 - $x0 > $y1 - $y0} {
            set half [expr {($y1 - $y0) / 2}]
            lappend segments [list $layer [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x1 - $half}] [expr {$y0 + $half}]]
        } elseif {$y1 - $y0 > $x1 - $x0} {
            set half [expr {($x1 - $x0) / 2}]
            lappend segments [list $layer [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x0 + $half}] [expr {$y1 - $half}]]
        }
    }
    return $segments
}

# Whether a routed net crosses a cut {vertical at low high} or {horizontal at low high}
proc census_wire_crosses {segments cut {layers {}}} {
    lassign $cut axis at low high
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        if {[llength $layers] && $layer ni $layers} continue
        if {$axis eq "vertical"} {
            if {$y0 == $y1 && $x0 < $at && $at < $x1 && $y0 >= $low && $y0 <= $high} { return 1 }
        } else {
            if {$x0 == $x1 && $y0 < $at && $at < $y1 && $x0 >= $low && $x0 <= $high} { return 1 }
        }
    }
    return 0
}

# Side of a cut a point lies on: 0 before it (west or south), 1 past it
proc census_side {cut x y} {
    lassign $cut axis at
    return [expr {($axis eq "vertical" ? $x : $y) > $at}]
}

# Whether a crossing is owed to the scan path alone: the pins other than the scan inputs
# all lie on one side and a scan input on the other
proc census_scan_crossing {pins cut} {
    set sides {}
    set scan_sides {}
    foreach pin $pins {
        lassign $pin x y kind
        if {$kind eq "scan"} {
            dict set scan_sides [census_side $cut $x $y] 1
        } else {
            dict set sides [census_side $cut $x $y] 1
        }
    }
    if {[dict size $sides] != 1} { return 0 }
    return [expr {[dict size $scan_sides] && ![dict exists $scan_sides [lindex [dict keys $sides] 0]]}]
}

# Side of the cut the driver stands on, or - without one
proc census_driver_side {pins cut} {
    foreach pin $pins {
        lassign $pin x y kind
        if {$kind eq "driver"} { return [census_side $cut $x $y] }
    }
    return -
}

# Kind of a net's driver: register, memory, port or logic
proc census_driver_kind {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { return port }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} { return memory }
        if {[census_sequential $master]} { return register }
        return logic
    }
    return none
}

# Format a table: a header row and rows of cells, the first column left-aligned
proc census_table {rows} {
    set widths {}
    foreach row $rows {
        for {set i 0} {$i < [llength $row]} {incr i} {
            set length [string length [lindex $row $i]]
            if {$i >= [llength $widths]} { lappend widths $length } elseif {$length > [lindex $widths $i]} { lset widths $i $length }
        }
    }
    set lines {}
    foreach row $rows {
        set cells {}
        for {set i 0} {$i < [llength $row]} {incr i} {
            lappend cells [format [expr {$i ? "%[lindex $widths $i]s" : "%-[lindex $widths $i]s"}] [lindex $row $i]]
        }
        lappend lines [join $cells "  "]
    }
    return [join $lines \n]
}
