# Hand-off read-back

# Run the read-back below, and fail when it cannot run
if {![info exists readback_script]} {
    set readback_script [info script]
    if {[catch {source $readback_script} message]} {
        puts "ERROR: read-back: $message"
        exit 1
    }
    exit 0
}

set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(HANDOFF_DIR)
set part $::env(HANDOFF_READ)
set corners {SS TT FF}

proc handoff_file {name} {
    set file $::handoff/$name
    if {![file exists $file]} { error "$file is missing" }
    if {[file size $file] == 0} { error "$file is empty" }
    return $file
}

# Liberty files of the cells and memories at a corner
# The memories have a typical view only, which serves every corner.
proc kit_libraries {corner} {
    set libraries {}
    foreach vt {LVT SLVT} {
        foreach pattern [list SEQ_${vt}_${corner}_nldm_*.lib INVBUF_${vt}_${corner}_nldm_*.lib.gz SIMPLE_${vt}_${corner}_nldm_*.lib.gz \
            AO_${vt}_${corner}_nldm_*.lib.gz OA_${vt}_${corner}_nldm_*.lib.gz] {
            set found [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_$pattern]
            if {[llength $found] != 1} { error "[llength $found] kit files match $pattern" }
            lappend libraries {*}$found
        }
    }
    return [concat $libraries [list $::platform/lib/NLDM/fakeram_256x64.lib $::platform/lib/NLDM/fakeregfile_128x64.lib]]
}

# Pin names of a Liberty cell, one a bit
proc liberty_pins {cell} {
    set names {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set bits [$port member_iterator]
            while {[$bits has_next]} { lappend names [[$bits next] bus_name] }
            $bits finish
        } else {
            lappend names [$port bus_name]
        }
    }
    $ports finish
    return [lsort $names]
}

# Pin names of a LEF macro, with or without its supply pins
proc abstract_pins {master_name {supplies 1}} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no LEF macro $master_name" }
    set names {}
    foreach mterm [$master getMTerms] {
        if {$supplies || [$mterm getSigType] ni {POWER GROUND}} { lappend names [$mterm getName] }
    }
    return [lsort $names]
}

proc same_pins {what first first_name second second_name} {
    if {$first eq $second} { return }
    set only_first {}
    set only_second {}
    foreach pin $first { if {$pin ni $second} { lappend only_first $pin } }
    foreach pin $second { if {$pin ni $first} { lappend only_second $pin } }
    error "$what: [llength $only_first] pins only in $first_name (such as [lrange $only_first 0 2]), [llength $only_second] only in $second_name (such as [lrange $only_second 0 2])"
}

# Abstracts and timing views, with the top's netlist linked to the lane's views
if {$part eq "views"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef [handoff_file chk_lane.lef]
    read_lef [handoff_file chk_top.lef]
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [kit_libraries $corner] { read_liberty -corner $corner $library }
        read_liberty -corner $corner [handoff_file chk_lane_$corner.lib]
        read_liberty -corner $corner [handoff_file chk_top_$corner.lib]
    }

    # Compare each level's pins, supplies included, between its abstract and its timing views
    foreach level {chk_lane chk_top} {
        set lef_pins [abstract_pins $level]
        foreach corner $corners {
            set cells [get_lib_cells -quiet ${level}_$corner/$level]
            if {[llength $cells] != 1} { error "${level}_$corner.lib holds no cell $level" }
            same_pins "$level at $corner" $lef_pins $level.lef [liberty_pins [lindex $cells 0]] ${level}_$corner.lib
        }
        puts "read-back: $level, [llength $lef_pins] pins alike in its abstract and its views at [join $corners {, }]"
    }

    # Link the top's netlist with the lanes as their abstract and views
    read_verilog [handoff_file chk_top.v]
    link_design chk_top
    set block [ord::get_db_block]
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "chk_lane"} { lappend lanes [$inst getName] }
    }
    if {![llength $lanes]} { error "chk_top.v places no chk_lane" }
    foreach lane $lanes {
        if {[get_property [get_cells $lane] ref_name] ne "chk_lane" || ![get_property [get_cells $lane] is_macro]} {
            error "$lane is not linked to the lane's views"
        }
    }
    set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
    same_pins "chk_top's ports" $ports chk_top.v [abstract_pins chk_top 0] chk_top.lef
    puts "read-back: chk_top.v linked, [llength $lanes] lanes ([join $lanes {, }]) on chk_lane.lef and its views, [llength $ports] ports as in chk_top.lef"
    exit 0
}

# A level's netlist with its parasitics and every mode's constraints
# The strip's netlist holds the lane's module, so the lanes link as netlists here.
if {$part in {lane strip}} {
    set level [dict get {lane chk_lane strip chk_top} $part]
    set netlist [dict get {lane chk_lane.v strip chk_strip.v} $part]
    set parasitics [dict get {lane chk_lane strip chk_top} $part]
    foreach library [kit_libraries SS] { read_liberty $library }
    read_verilog [handoff_file $netlist]
    link_design $level
    set cells [llength [get_cells -hierarchical *]]
    set blocks [llength [get_cells -quiet -hierarchical -filter "ref_name == chk_lane && is_hierarchical == 1" *]]
    if {$part eq "strip" && !$blocks} { error "$netlist does not hold the lane's module under chk_top" }
    puts "read-back: $netlist linked as $level, $cells instances, $blocks lanes as netlists"
    foreach corner $corners {
        read_spef [handoff_file ${parasitics}_$corner.spef]
    }
    puts "read-back: ${parasitics}_{[join $corners ,]}.spef read"
    set ::clock_tree_built 1
    foreach mode {func bist shift} {
        read_sdc [handoff_file ${level}_$mode.sdc]
        set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
        if {![llength $clocks]} { error "${level}_$mode.sdc makes no clock" }
        puts "read-back: ${level}_$mode.sdc read, clocks [join $clocks {, }]"
    }
    exit 0
}

error "HANDOFF_READ must be views, lane or strip, not $part"
