# Power split of one level

# Run the split below, and fail when it cannot run
if {![info exists split_script]} {
    set split_script [info script]
    if {[catch {source $split_script} message]} {
        puts "power_split: ERROR, the split could not run: $message"
        exit 2
    }
    exit 0
}

# Inputs: one sign-off run folder, the kit's typical views and the memory cells' names
set run $::env(SPLIT_RUN)
set out $::env(SPLIT_OUT)
set nldm $::env(SPLIT_NLDM)
set corner $::env(SPLIT_CORNER)
set memory_kinds $::env(SPLIT_MEMORIES)
set partition_cell $::env(SPLIT_PARTITION)
proc need {file} {
    if {![file isfile $file]} { error "no file at $file" }
    return $file
}
puts "power_split: run $run, corner $corner"

# Read the kit's cells at the corner, then the memories' views as the run used them
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz \
        SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty [need $nldm/asap7sc7p5t_[format $group $vt $corner]]
    }
}
set macro_views [lsort [glob -nocomplain -directory $run/power macro*.lib]]
if {![llength $macro_views]} { error "no memory views in $run/power" }
foreach view $macro_views { read_liberty $view }
puts "power_split: read [llength $macro_views] views from $run/power"

# Read the layout and its extraction at the corner
read_db [need $run/layout/final.odb]
set spef [need $run/parasitics/$corner.spef]
set divider /
set channel [open $spef]
while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $channel
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Apply the run's port loads and drives, then its activity
source [need $run/power/ports.sdc]
# The activity file keeps its figures in the namespace so, which must exist before it is read.
namespace eval ::so {}
source [need $run/activity/activity.tcl]
puts "power_split: activity from $run/activity/activity.tcl"

# Count the pins that carry activity of their own
set pins 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} { incr unannotated }
    }
}
puts "power_split: $pins pins, $unannotated without activity of their own"

# Name each instance's class
set memory_kind [dict create]
foreach {kind cell} $memory_kinds { dict set memory_kind $cell $kind }
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }

# Find the clock tree from every clock pin back to the ports
# A buffer or an inverter that drives a clock pin is a tree cell, and so is each one that feeds it.
proc clock_pin {pin} {
    set port [$pin liberty_port]
    expr {$port ne "NULL" && [get_property $pin direction] eq "input" && [get_property $port is_clock]}
}
set tree [dict create]
set front {}
foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[clock_pin $pin] && [$pin net] ne "NULL"} { lappend front [$pin net] }
    }
}
set seen [dict create]
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [$driver instance]
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} continue
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
        dict set tree [get_full_name $inst] 1
        foreach input [get_pins -quiet -of_objects $inst -filter "direction==input"] {
            if {[$input net] ne "NULL"} { lappend front [$input net] }
        }
    }
}
puts "power_split: [dict size $tree] clock tree cells"

# Measure every leaf instance
set table [open $out.new w]
puts $table "# Written by checks/power_split.tcl from $run"
puts $table "pins\t$pins\t$unannotated"
set clocked {}
set physical 0
set full [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} { error "no Liberty view for $name ($cell)" }
        }
        incr physical
        continue
    }
    if {[dict exists $memory_kind $cell]} {
        set class [dict get $memory_kind $cell]
    } elseif {$cell eq $partition_cell} {
        set class partition
    } elseif {[string match ICG* $cell]} {
        set class clock_gate
    } elseif {[dict exists $tree [get_full_name $inst]]} {
        set class clock_tree
    } elseif {[dict exists $registers [get_full_name $inst]]} {
        set class sequential
    } else {
        set class combinational
    }
    set power [sta::instance_power $inst [sta::cmd_scene]]
    dict set full $name [list $inst $cell $class $power]
    if {$class in {sequential gear fifo}} { lappend clocked $name }
}
puts "power_split: [dict size $full] instances measured, $physical fill and tap cells without a view"
puts $table "physical\t$physical"

# Write each memory pin with its activity and the cell that drives it
dict for {name entry} $full {
    lassign $entry inst cell class power
    if {$class ni {gear fifo}} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        lassign [get_property $pin activity] density duty
        set port [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        set drivers [get_pins -quiet -of_objects [$pin net] -filter "direction==output"]
        set driver [expr {[llength $drivers] ? [string map {\\ {}} [get_full_name [[lindex $drivers 0] instance]]] : "-"}]
        set loads [llength [get_pins -quiet -of_objects [$pin net] -filter "direction==input"]]
        puts $table [join [list pin $name $port $direction $density $duty $driver $loads] \t]
    }
}

# Halve the activity of each register and memory clock pin and measure those again
# The internal power of an input pin is linear in its own transition density. An output's
# internal power only weighs its related pins against each other, so it stays as it was.
foreach name $clocked {
    set inst [lindex [dict get $full $name] 0]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {![clock_pin $pin] || [$pin net] eq "NULL"} continue
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($key)]} { error "no activity for the clock pin $key" }
        lassign $::so::activity($key) density duty
        sta::set_power_pin_activity $pin [expr {$density / 2.0}] $duty
    }
}
set clock_pin [dict create]
foreach name $clocked {
    lassign [dict get $full $name] inst cell class power
    set half [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
    dict set clock_pin $name [expr {2.0 * ([lindex $power 0] - $half)}]
}

# Write one line an instance
dict for {name entry} $full {
    lassign $entry inst cell class power
    lassign $power internal switching leakage total
    set pin_internal [expr {[dict exists $clock_pin $name] ? [dict get $clock_pin $name] : 0.0}]
    puts $table [join [list instance $name $cell $class $internal $switching $leakage $pin_internal] \t]
}
puts $table "end"
close $table
file rename -force $out.new $out
puts "power_split: wrote $out"
