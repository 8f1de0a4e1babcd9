# Spare cells

# Groups of each level: module, number of groups and the clock of their flops
set spare_groups {
    chk_lane {u_resolve 4 clk u_queue 4 clk u_station 2 ring_clk u_regs 2 clk u_bist 4 clk}
    chk_top {u_arbiter 4 clk u_counters 3 clk u_ring_root 3 ring_clk}
}

# Cells of one group: kind, count and master
set spare_kinds {
    inv 5 INVx2_ASAP7_75t_L
    nand2 3 NAND2x1_ASAP7_75t_L
    nor2 2 NOR2x1_ASAP7_75t_L
    ao21 1 AO21x1_ASAP7_75t_L
    ao22 1 AO22x1_ASAP7_75t_L
    buf 1 BUFx2_ASAP7_75t_L
    sdfh 1 SDFHx1_ASAP7_75t_L
    tielo 1 TIELOx1_ASAP7_75t_L
}
set spare_pattern spare_*

# Margins of the groups' places
# The lane's groups keep clear of the FIFO's pin edge, where its read and write wires land.
set spare_edge_margin 2.0
set spare_pin_clearance 3.0

# Revision register: eight bits at the ring root, each a pair of tie cells
set revision_pattern *g_revision*u_tie_*
set revision_bits {chk_lane 0 chk_top 8}
set revision_anchor u_ring_root.rsp_rdata*

# Logic area of the level in database units, {x0 y0 x1 y1}, shrunk by the margin in um
# The lane's logic lies east of the gear row and west of the FIFO, over the core's height, so
# the pin channels and the band under the macro row are outside it. The top's lies in the
# spine between the lanes' keep-outs.
proc spare_logic_area {margin} {
    global macro_halo lane_halo fifo_master spare_pin_clearance
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x0 y0 x1 y1
    switch -- [$block getName] {
        chk_lane {
            set halo [expr {round($macro_halo * $dbu)}]
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock]} continue
                set box [$inst getBBox]
                if {[[$inst getMaster] getName] eq $fifo_master} {
                    set x1 [expr {min($x1, [$box xMin] - $halo - round($spare_pin_clearance * $dbu))}]
                } else {
                    set x0 [expr {max($x0, [$box xMax] + $halo)}]
                }
            }
        }
        chk_top {
            set halo [expr {round($lane_halo * $dbu)}]
            set middle [expr {([$core yMin] + [$core yMax]) / 2}]
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock]} continue
                set box [$inst getBBox]
                if {[$box yMax] <= $middle} { set y0 [expr {max($y0, [$box yMax] + $halo)}] }
                if {[$box yMin] >= $middle} { set y1 [expr {min($y1, [$box yMin] - $halo)}] }
            }
        }
        default { stage_fail "no logic area known for [$block getName]" }
    }
    set inset [expr {round($margin * $dbu)}]
    if {$x1 - $x0 <= 2 * $inset || $y1 - $y0 <= 2 * $inset} { stage_fail "the logic area of [$block getName] is empty" }
    return [list [expr {$x0 + $inset}] [expr {$y0 + $inset}] [expr {$x1 - $inset}] [expr {$y1 - $inset}]]
}

# Centres of equal slices of a module's placed cells, cut along its longer spread
proc spare_slice_centres {module count} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $module.* [$inst getName]] || ![$inst isPlaced]} continue
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] < $count} { stage_fail "$module has [llength $points] placed cells, too few for $count spare groups" }
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set total [llength $points]
    set centres {}
    for {set slice 0} {$slice < $count} {incr slice} {
        set part [lrange $points [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 0 }]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / [llength $part]}]
        lappend centres $x $y
    }
    return $centres
}

# Row of the core whose bottom edge is nearest to y and which spans x0 to x1
proc spare_row_near {x0 x1 y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x0 || [$box xMax] < $x1} continue
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $row; set best_distance $distance }
    }
    if {$best eq ""} { stage_fail "no row spans [expr {$x0 / 1000.0}] to [expr {$x1 / 1000.0}] um near y [expr {$y / 1000.0}] um" }
    return $best
}

# Make every spare group of the level, tie its inputs low and place it beside its module's slice
proc insert_spare_cells {} {
    global spare_groups spare_kinds spare_edge_margin
    set block [ord::get_db_block]
    set db [ord::get_db]
    set design [$block getName]
    if {![dict exists $spare_groups $design]} { stage_fail "no spare groups listed for $design" }
    set scan_enable [[$block findBTerm scan_en] getNet]
    if {$scan_enable eq "NULL"} { stage_fail "scan_en has no net" }
    lassign [spare_logic_area $spare_edge_margin] area_x0 area_y0 area_x1 area_y1
    set group 0
    foreach {module count clock} [dict get $spare_groups $design] {
        set clock_net [[$block findBTerm $clock] getNet]
        if {$clock_net eq "NULL"} { stage_fail "clock port $clock has no net" }
        foreach {x y} [spare_slice_centres $module $count] {
            incr group
            set prefix [format spare_g%02d $group]

            # Make the cells and the tie net
            set cells {}
            foreach {kind number master_name} $spare_kinds {
                set master [$db findMaster $master_name]
                if {$master eq "NULL"} { stage_fail "no master $master_name" }
                for {set n 1} {$n <= $number} {incr n} {
                    lappend cells [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
                }
            }
            set tie_net [odb::dbNet_create $block ${prefix}_tie]

            # Tie every data input low, clock the flop and join it to scan_en
            # SI stays open for the stitching, which could not take it off the dont_touch tie net.
            foreach inst $cells {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND}} continue
                    set pin [[$iterm getMTerm] getName]
                    if {[$iterm isOutputSignal]} {
                        if {[string match TIELO* [[$inst getMaster] getName]]} { $iterm connect $tie_net }
                    } elseif {$pin eq "CLK"} {
                        $iterm connect $clock_net
                    } elseif {$pin eq "SE"} {
                        $iterm connect $scan_enable
                    } elseif {$pin ne "SI"} {
                        $iterm connect $tie_net
                    }
                }
            }

            # Pack the group in two rows, clamped into the logic area
            set widths [lmap inst $cells { [$inst getMaster] getWidth }]
            set row_height [[[lindex $cells 0] getMaster] getHeight]
            set width [expr {([tcl::mathop::+ {*}$widths] + 1) / 2 + [tcl::mathfunc::max {*}$widths]}]
            set x0 [expr {min(max($x - $width / 2, $area_x0), $area_x1 - $width)}]
            set y0 [expr {min(max($y - $row_height, $area_y0), $area_y1 - 2 * $row_height)}]
            set row [spare_row_near $x0 [expr {$x0 + $width}] $y0]
            set site_width [[$row getSite] getWidth]
            set row_x [lindex [$row getOrigin] 0]
            set row_y [lindex [$row getOrigin] 1]
            set x0 [expr {$row_x + (($x0 - $row_x) / $site_width) * $site_width}]
            set cursor $x0
            set level 0
            foreach inst $cells cell_width $widths {
                if {!$level && $cursor - $x0 + $cell_width > $width} {
                    set level 1
                    set cursor $x0
                }
                set next_row [expr {$level ? [spare_row_near $x0 [expr {$x0 + $width}] [expr {$row_y + $row_height}]] : $row}]
                $inst setOrient [$next_row getOrient]
                $inst setLocation $cursor [lindex [$next_row getOrigin] 1]
                $inst setPlacementStatus PLACED
                set cursor [expr {$cursor + $cell_width}]
            }

            # Keep the gates, the tie cell and its net through every repair
            # The flop is kept once the chains are stitched (keep_spare_flops).
            foreach inst $cells {
                if {[$inst findITerm CLK] ne "NULL"} continue
                set_dont_touch [get_cells [$inst getName]]
            }
            set_dont_touch [get_nets [$tie_net getName]]
            puts [format "spares: %s at %s, %.2f %.2f um" $prefix $module [expr {$x0 / 1000.0}] [expr {$row_y / 1000.0}]]
        }
    }

    # Keep the revision register's tie cells, whose unread halves no repair may take away
    # Their names hold brackets, which a timer query reads as a pattern, so the flag is set on
    # the database itself.
    set revision 0
    foreach inst [$block getInsts] {
        if {![string match $::revision_pattern [$inst getName]]} continue
        $inst setDoNotTouch 1
        incr revision
    }
    place_revision_cells
    puts "spares: $group groups of [expr {[llength $spare_kinds] / 3}] kinds in $design, $revision revision tie cells kept"
}

# Place each revision bit's two tie cells abutted beside the ID response registers, and fix them
# The unread cell has no net that would pull it there, and a flip must stay a short wire.
proc place_revision_cells {} {
    global revision_pattern revision_anchor spare_edge_margin
    set block [ord::get_db_block]
    set pairs {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $revision_pattern $name] || ![regexp {^(.*)u_tie_(high|low)$} $name -> bit side]} continue
        dict set pairs $bit $side $inst
    }
    if {![dict size $pairs]} return

    # Find the centre of the response registers
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $revision_anchor [$inst getName]] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} { stage_fail "no placed register matches $revision_anchor" }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # Stack the pairs one a row, clamped into the logic area and snapped to the sites
    set bits [lsort -dictionary [dict keys $pairs]]
    set first [dict get $pairs [lindex $bits 0]]
    set pair_width [expr {[[[dict get $first high] getMaster] getWidth] + [[[dict get $first low] getMaster] getWidth]}]
    set row_height [[[dict get $first high] getMaster] getHeight]
    set stack_height [expr {[llength $bits] * $row_height}]
    lassign [spare_logic_area $spare_edge_margin] area_x0 area_y0 area_x1 area_y1
    set x0 [expr {min(max($centre_x - $pair_width / 2, $area_x0), $area_x1 - $pair_width)}]
    set y0 [expr {min(max($centre_y - $stack_height / 2, $area_y0), $area_y1 - $stack_height)}]
    set rows {}
    foreach bit $bits {
        set row [spare_row_near $x0 [expr {$x0 + $pair_width}] $y0]
        lappend rows $row
        set y0 [expr {[lindex [$row getOrigin] 1] + $row_height}]
    }
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_x [lindex [[lindex $rows 0] getOrigin] 0]
    set x0 [expr {$row_x + (($x0 - $row_x) / $site_width) * $site_width}]

    # Step away from fixed cells such as the taps
    set low_y [lindex [[lindex $rows 0] getOrigin] 1]
    set high_y [expr {[lindex [[lindex $rows end] getOrigin] 1] + $row_height}]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED} || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMax] <= $low_y || [$box yMin] >= $high_y} continue
        lappend fixed [list [$box xMin] [$box xMax]]
    }
    set placed 0
    for {set step 0} {$step < 400 && !$placed} {incr step} {
        set x [expr {$x0 + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site_width}]
        if {$x < $area_x0 || $x + $pair_width > $area_x1} continue
        set clear 1
        foreach span $fixed {
            if {[lindex $span 0] < $x + $pair_width && [lindex $span 1] > $x} { set clear 0; break }
        }
        if {$clear} { set placed 1 }
    }
    if {!$placed} { stage_fail "no room for the revision tie cells near the ID response registers" }

    # Place high then low in each row and fix them
    foreach bit $bits row $rows {
        set cursor $x
        foreach side {high low} {
            set inst [dict get $pairs $bit $side]
            $inst setOrient [$row getOrient]
            $inst setLocation $cursor [lindex [$row getOrigin] 1]
            $inst setPlacementStatus FIRM
            set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
        }
    }
    puts [format "spares: %d revision bits stacked at %.3f %.3f um, beside %d response registers" \
        [llength $bits] [expr {$x / 1000.0}] [expr {$low_y / 1000.0}] [llength $xs]]
}

# Hold the spare cells in place, or free them for legalization
proc hold_spare_cells {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::spare_pattern [$inst getName]]} { $inst setPlacementStatus $status }
    }
}

# Keep the spare flops out of every repair, or free them for the clock tree builder
# Timing repair resized a spare flop when it was free, and the clock tree builder stops on a
# dont_touch flop, so the flag is lifted for the tree alone.
proc keep_spare_flops {keep} {
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::spare_pattern [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
        $inst setDoNotTouch $keep
        incr flops
    }
    if {!$flops} { stage_fail "no spare flop found" }
    puts "spares: $flops spare flops [expr {$keep ? {kept} : {freed}}]"
}

# Revision tie cells that the level must hold, two a bit
proc expected_revision_cells {design} {
    return [expr {2 * [dict get $::revision_bits $design]}]
}

# Count the spare cells by master and check that each is whole: master, place, tied inputs,
# dont_touch on every cell and tie net, a clock and a chain for the flop
proc check_spare_cells {stage} {
    global spare_groups spare_kinds spare_pattern revision_pattern build_dir
    set block [ord::get_db_block]
    set design [$block getName]
    set faults {}
    lassign [spare_logic_area 0] area_x0 area_y0 area_x1 area_y1

    # Check each expected cell by its name
    set expected 0
    set group 0
    foreach {module count clock} [dict get $spare_groups $design] {
        for {set index 0} {$index < $count} {incr index} {
            incr group
            set prefix [format spare_g%02d $group]
            set tie_net [$block findNet ${prefix}_tie]
            if {$tie_net eq "NULL"} { lappend faults "${prefix}_tie is missing" }
            set loads 0
            foreach {kind number master_name} $spare_kinds {
                for {set n 1} {$n <= $number} {incr n} {
                    incr expected
                    set name ${prefix}_${kind}_$n
                    set inst [$block findInst $name]
                    if {$inst eq "NULL"} { lappend faults "$name is missing"; continue }
                    set master [[$inst getMaster] getName]
                    if {$master ne $master_name} { lappend faults "$name is $master, not $master_name" }
                    set box [$inst getBBox]
                    if {![$inst isPlaced] || [$box xMin] < $area_x0 || [$box yMin] < $area_y0 || [$box xMax] > $area_x1 || [$box yMax] > $area_y1} {
                        lappend faults "$name is outside the logic area"
                    }
                    set flop [expr {[$inst findITerm CLK] ne "NULL"}]
                    if {![$inst isDoNotTouch]} { lappend faults "$name is not dont_touch" }
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
                        set pin [[$iterm getMTerm] getName]
                        set net [$iterm getNet]
                        if {$net eq "NULL"} { lappend faults "$name/$pin is open"; continue }
                        if {$pin in {CLK SE SI}} {
                            if {$pin eq "SI" && $tie_net ne "NULL" && [$net getName] eq [$tie_net getName]} { lappend faults "$name is on no chain" }
                            continue
                        }
                        if {$tie_net eq "NULL" || [$net getName] ne [$tie_net getName]} { lappend faults "$name/$pin is not on ${prefix}_tie" }
                        incr loads
                    }
                    if {$flop} {
                        set clocks [lmap item [get_property [sta::find_pin $name/CLK] clocks] { get_name $item }]
                        if {$clocks ne [list $clock]} { lappend faults "$name is clocked by {$clocks}, not $clock" }
                    }
                }
            }
            if {$tie_net ne "NULL"} {
                if {![$tie_net isDoNotTouch]} { lappend faults "${prefix}_tie is not dont_touch" }
                if {[llength [$tie_net getITerms]] != $loads + 1} { lappend faults "${prefix}_tie has [llength [$tie_net getITerms]] pins, not [expr {$loads + 1}]" }
            }
        }
    }

    # Count what the pattern finds, by master
    set counts {}
    set found 0
    set revision {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match $spare_pattern $name]} {
            dict incr counts [[$inst getMaster] getName]
            incr found
        } elseif {[string match $revision_pattern $name]} {
            dict set revision $name [[$inst getMaster] getName]
        }
    }
    if {$found != $expected} { lappend faults "$found cells match $spare_pattern, not $expected" }

    # Both tie cells of every revision bit
    set revision_expected [expected_revision_cells $design]
    if {[dict size $revision] != $revision_expected} { lappend faults "[dict size $revision] revision tie cells, not $revision_expected" }
    dict for {name master} $revision {
        regexp {^(.*)u_tie_(high|low)$} $name -> bit side
        set pair [expr {$side eq "high" ? "${bit}u_tie_low" : "${bit}u_tie_high"}]
        set want [expr {$side eq "high" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
        if {$master ne $want} { lappend faults "$name is $master, not $want" }
        if {![dict exists $revision $pair]} { lappend faults "$pair, the pair of $name, is missing"; continue }

        # Check that both cells are fixed and abut in one row
        set inst [$block findInst $name]
        set other [$block findInst $pair]
        if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name is not fixed" }
        set box [$inst getBBox]
        set other_box [$other getBBox]
        if {[$box yMin] != [$other_box yMin] || ([$box xMax] != [$other_box xMin] && [$other_box xMax] != [$box xMin])} {
            lappend faults "$name and $pair do not abut"
        }
    }

    # Write the count
    set file [open $build_dir/${stage}_spares.txt w]
    puts $file "spare cells of $design at $stage"
    foreach {kind number master_name} $spare_kinds {
        puts $file [format "%-24s %5d" $master_name [expr {[dict exists $counts $master_name] ? [dict get $counts $master_name] : 0}]]
    }
    dict for {master count} $counts {
        if {[lsearch -exact $spare_kinds $master] < 0} { puts $file [format "%-24s %5d" $master $count] }
    }
    puts $file [format "%-24s %5d of %d in %d groups" total $found $expected $group]
    puts $file [format "%-24s %5d of %d" "revision tie cells" [dict size $revision] $revision_expected]
    puts $file [expr {[llength $faults] ? "FAILED: [join $faults {; }]" : "PASSED"}]
    close $file
    if {[llength $faults]} { stage_fail "spares: [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]" }
    puts "spares: $stage $found of $expected spare cells in $group groups, [dict size $revision] revision tie cells, all whole"
}
