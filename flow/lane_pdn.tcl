# Lane power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The cells' M1 rails are 18 nm wide, so M2 rails run on top of them and carry the vias up
# to the M5 straps. The M6 straps become the lane's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $die_height -offset $m6_band_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grids: the M5 straps cross the macros' M4 supply stripes
define_pdn_grid -name gear -macro -cells $gear_master -halo $macro_halo
add_pdn_connect -grid gear -layers {M4 M5}
define_pdn_grid -name fifo -macro -cells $fifo_master -halo $macro_halo
add_pdn_connect -grid fifo -layers {M4 M5}

pdngen

# Take out the M4-M5 vias at the FIFO's pin edge
# An M5 strap crosses the FIFO just inside its west edge, and its vias onto the FIFO's M4 supply
# stripes there would stand 34 nm from the FIFO's M4 pins, where the deck wants 40 nm (M4.S.2).
# They come out here rather than after routing, so that placement and routing see the final
# grid. The FIFO keeps its other crossings with the grid.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $fifo_master} { set fifo_box [$inst getBBox] }
}
set strip_edge [expr {[$fifo_box xMin] + round($fifo_pin_clearance * $dbu)}]
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box xMin] >= $strip_edge || [$box xMax] <= [$fifo_box xMin]} continue
            if {[$box yMax] <= [$fifo_box yMin] || [$box yMin] >= [$fifo_box yMax]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "M4"} continue
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
if {!$removed} { stage_fail "no grid vias found at the FIFO's pin edge" }
puts "grid: $removed M4-M5 vias taken out at the FIFO's pin edge"

# Keep only the M6 straps as supply pins
# The rails end on the east and west edges and would otherwise become pins too.
foreach net_name {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
        set straps {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M6"} {
                    lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        foreach strap $straps {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin {*}$strap
            $bpin setPlacementStatus FIRM
        }
    }
}
