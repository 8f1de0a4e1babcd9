# Top buffer classes

# Run the count below, and fail when it cannot run
if {![info exists count_script]} {
    set count_script [info script]
    if {[catch {source $count_script} message]} {
        puts "ERROR: the count could not run: $message"
        exit 2
    }
    exit 0
}

# Read the inputs: the top's DEF before and after a stage, and the lane abstract
set platform $::env(FLOW_HOME)/platforms/asap7
set base_def $::env(BUFFER_BASE_DEF)
set stage_def $::env(BUFFER_DEF)
set lane_lef $::env(BUFFER_LANE_LEF)
set list_file [expr {[info exists ::env(BUFFER_LIST)] ? $::env(BUFFER_LIST) : ""}]
foreach file [list $base_def $stage_def $lane_lef] {
    if {![file exists $file]} { error "no file at $file" }
}

# Cells that repair may add, and how deep the count looks through logic
set buffer_pattern {^(BUF|INV|CKINV|HB)}
set logic_depth 8
set classes {clock test reset scan bist ring descriptor ingress other}
set kinds {load_slew max_length wire split rebuffer hold clkbuf}

# Read the instance names of the earlier stage
proc def_instances {file} {
    set names {}
    set channel [open $file]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
        if {[string match "END COMPONENTS*" $line]} { set inside 0; break }
        if {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} { dict set names $name $master }
    }
    close $channel
    if {![dict size $names]} { error "no components in $file" }
    return $names
}
set base [def_instances $base_def]
puts "buffers: [dict size $base] instances before, in $base_def"

# Read the later stage
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lane_lef
read_def $stage_def
set block [ord::get_db_block]
puts "buffers: [llength [$block getInsts]] instances after, in $stage_def"

proc is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [regexp $::buffer_pattern [$master getName]]}]
}

# Give one endpoint its class, or nothing where the name says nothing
proc port_class {name} {
    switch -glob -- $name {
        clk - ring_clk { return clock }
        test_mode - mbist_mode - scan_en { return test }
        rst_n - ring_rst_n { return reset }
        scan_in* - scan_out* { return scan }
        s*_axis_* { return ingress }
        m_axis_* { return descriptor }
        ring_* { return ring }
    }
    return other
}

proc lane_pin_class {pin} {
    switch -glob -- $pin {
        clk - ring_clk { return clock }
        test_mode - mbist_mode - scan_en { return test }
        rst_n - ring_rst_n { return reset }
        scan_in* - scan_out* { return scan }
        in_* { return ingress }
        desc_* { return descriptor }
        ring_* { return ring }
        bist_* { return bist }
    }
    return other
}

proc cell_class {name pin} {
    if {$pin in {CLK clk}} { return clock }
    if {$pin eq "SI"} { return scan }
    if {$pin eq "SE"} { return test }
    switch -glob -- $name {
        u_core_reset.* - u_ring_reset.* - u_station.u_core_reset_sync.* { return reset }
        u_bist_seq.* { return bist }
        u_ring_root.* - u_station.* - u_regs.* { return ring }
        u_arbiter.* { return descriptor }
        u_ingress* { return ingress }
    }
    if {[string first . $name] < 0 && [string first \$ $name] < 0} { return "" }
    return other
}

proc iterm_class {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} { return [lane_pin_class $pin] }
    return [cell_class [$inst getName] $pin]
}

# Follow a net through buffers to its nearest named ends, one level of unnamed logic at a time
# Forward finds the loads (input pins and output ports), back finds the drivers.
proc nearest_ends {net direction} {
    set seen {}
    set frontier [list $net]
    for {set level 0} {$level <= $::logic_depth && [llength $frontier]} {incr level} {
        set found {}
        set next {}
        while {[llength $frontier]} {
            set frontier [lassign $frontier net]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                set io [$bterm getIoType]
                if {($direction eq "forward" && $io eq "OUTPUT") || ($direction eq "back" && $io eq "INPUT")} {
                    lappend found [list port [$bterm getName] [port_class [$bterm getName]]]
                }
            }
            foreach iterm [$net getITerms] {
                if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set class [iterm_class $iterm]
                if {$class ne "" && ![is_buffer $inst]} {
                    set kind [expr {[[$inst getMaster] isBlock] ? "lane" : "cell"}]
                    lappend found [list $kind "[$inst getName]/[[$iterm getMTerm] getName]" $class]
                    continue
                }
                foreach pin [$inst getITerms] {
                    set far [expr {$direction eq "forward" ? [$pin isOutputSignal] : [$pin isInputSignal]}]
                    if {!$far || [$pin getNet] eq "NULL"} continue
                    if {[is_buffer $inst]} { lappend frontier [$pin getNet] } else { lappend next [$pin getNet] }
                }
            }
        }
        if {[llength $found]} { return $found }
        set frontier $next
    }
    return {}
}

# Settle the class of one buffer from its nearest drivers and loads
# Clocks decide first, then loads or drivers that are all of one control class (test control,
# reset or scan), then a reset driver, as behind the reset bypass, then the unit at either end.
proc buffer_class {sources sinks} {
    set source_classes [lsort -unique [lmap end $sources { lindex $end 2 }]]
    set sink_classes [lsort -unique [lmap end $sinks { lindex $end 2 }]]
    if {"clock" in $sink_classes || "clock" in $source_classes} { return clock }
    foreach classes [list $sink_classes $source_classes] {
        if {[llength $classes] == 1 && [lindex $classes 0] in {test reset scan}} { return [lindex $classes 0] }
    }
    if {"reset" in $source_classes} { return reset }
    foreach class {bist ring descriptor ingress} {
        if {$class in $source_classes || $class in $sink_classes} { return $class }
    }
    foreach class {test scan} {
        if {$class in $source_classes || $class in $sink_classes} { return $class }
    }
    return other
}

proc buffer_kind {name} {
    foreach kind $::kinds {
        if {[string match ${kind}* $name]} { return $kind }
    }
    return other
}

# Count the buffers that the stage added
set counts {}
set ends {}
set added 0
set logic 0
set listing {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base $name]} continue
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![is_buffer $inst]} { incr logic; continue }
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$input in {"" NULL} || $output in {"" NULL}} { error "buffer $name is not connected on both sides" }
    set sources [nearest_ends $input back]
    set sinks [nearest_ends $output forward]
    if {![llength $sinks]} { error "buffer $name reaches no named endpoint" }
    set class [buffer_class $sources $sinks]
    set kind [buffer_kind $name]
    dict incr counts "$class $kind"
    set end_kinds [lsort -unique [lmap end [concat $sources $sinks] { lindex $end 0 }]]
    dict incr ends "$class [expr {"port" in $end_kinds ? "port" : ("lane" in $end_kinds ? "lane" : "cell")}]"
    incr added
    lassign [$inst getLocation] x y
    lappend listing [format "%-24s %-22s %-10s %-11s x %7.2f y %6.2f  %s -> %s%s" $name [[$inst getMaster] getName] \
        $kind $class [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [lindex $sources 0 1] [lindex $sinks 0 1] \
        [expr {[llength $sinks] > 1 ? " (+[expr {[llength $sinks] - 1}])" : ""}]]
}

# Count the buffers that the stage removed
set removed 0
dict for {name master} $base {
    if {[$block findInst $name] eq "NULL" && [regexp $buffer_pattern $master]} { incr removed }
}

# Report the table by class and kind
set columns [concat $kinds other]
puts [format "%-11s %s %6s" class [join [lmap kind $columns { format %10s $kind }] " "] total]
set sum 0
foreach class $classes {
    set row {}
    set total 0
    foreach kind $columns {
        set count [expr {[dict exists $counts "$class $kind"] ? [dict get $counts "$class $kind"] : 0}]
        lappend row [format %10d $count]
        incr total $count
    }
    incr sum $total
    puts [format "%-11s %s %6d" $class [join $row " "] $total]
}
set row {}
foreach kind $columns {
    set count 0
    foreach class $classes {
        if {[dict exists $counts "$class $kind"]} { incr count [dict get $counts "$class $kind"] }
    }
    lappend row [format %10d $count]
}
puts [format "%-11s %s %6d" all [join $row " "] $sum]
if {$sum != $added} { error "the classes hold $sum buffers of $added" }

# Report where the buffered nets end: at a port, else at a lane pin, else at top cells alone
puts [format "\n%-11s %10s %10s %10s" class port lane cells]
foreach class $classes {
    puts [format "%-11s %s" $class [join [lmap place {port lane cell} {
        format %10d [expr {[dict exists $ends "$class $place"] ? [dict get $ends "$class $place"] : 0}]
    }] " "]]
}

puts "buffers: $added added, $removed removed, $logic other cells added"

if {$list_file ne ""} {
    set channel [open $list_file w]
    puts $channel [join $listing \n]
    close $channel
    puts "buffers: list in $list_file"
}
