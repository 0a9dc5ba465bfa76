# ---------------------------------------------------------------
# pdn.tcl : supply connections and power grid
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------

add_global_connection -net $::POWER_NET  -inst_pattern .* -pin_pattern {^VPWR$}   -power
add_global_connection -net $::POWER_NET  -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net $::POWER_NET  -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net $::GROUND_NET -inst_pattern .* -pin_pattern {^VGND$}   -ground
add_global_connection -net $::GROUND_NET -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net $::GROUND_NET -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $::POWER_NET -ground $::GROUND_NET

# ---------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------

# Only met5 straps reach the die edge, and they run east-west, so the
# supply pins stand on the west and east edges.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $::RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $::STRAP_WIDTH -pitch $::MET4_PITCH -offset $::MET4_OFFSET
add_pdn_stripe -grid core_grid -layer met5 -width $::STRAP_WIDTH -pitch $::MET5_PITCH -offset $::MET5_OFFSET \
    -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ---------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------

# The macros' vccd1 and vssd1 rings have met4 sides; the core's met5 straps
# cross each macro and drop vias onto them.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $::SRAM_CELL \
    -halo [list $::MACRO_HALO $::MACRO_HALO $::MACRO_HALO $::MACRO_HALO] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# ---------------------------------------------------------------
# Supply pins at the strap ends
# ---------------------------------------------------------------

# The grid makes each met5 strap a pin along its whole length, which would
# feed the grid everywhere. The chip grid joins the tile at the west and east
# edges only, so just the short end pieces of each strap stay pins.
set block [ord::get_db_block]
set longest [expr {round($::SUPPLY_PIN_LENGTH * [$block getDbUnitsPerMicron])}]
foreach net_name [list $::POWER_NET $::GROUND_NET] {
    set bterm [$block findBTerm $net_name]
    set ends {}
    set dropped 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set width [expr {[$box xMax] - [$box xMin]}]
            if {$width <= $longest} {
                lappend ends [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                incr dropped
            }
        }
        odb::dbBPin_destroy $bpin
    }
    foreach end $ends {
        lassign $end layer x0 y0 x1 y1
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
    }
    puts "pdn: $net_name keeps [llength $ends] pin shapes at the strap ends, $dropped strap-long shapes dropped"
}
