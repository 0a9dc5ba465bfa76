# ---------------------------------------------------------------
# eco_frozen_spoiled.tcl : ECO database with a frozen object changed
# ---------------------------------------------------------------

# Changes one frozen object of the ECO's database and compares the result
# with the base's record, as the ECO script does after each round. The
# comparison must stop on each of: a macro moved 10 um east (macro), a
# met4 strap shortened by 10 um (strap), the clock root buffer resized
# (root).
source [file join flow frozen_base.tcl]

read_db $::env(ECO_DB)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set spoil  $::env(ECO_SPOIL)

switch $spoil {
    macro {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set status [$inst getPlacementStatus]
                $inst setPlacementStatus PLACED
                lassign [$inst getOrigin] x y
                $inst setOrigin [expr {$x + 10 * $micron}] $y
                $inst setPlacementStatus $status
                puts "moved [$inst getName] by 10 um"
                break
            }
        }
    }
    strap {
        set done 0
        foreach swire [[$block findNet VPWR] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"} {
                    set shape [$box getWireShapeType]
                    set layer [$box getTechLayer]
                    set shortened [odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] \
                                       [expr {[$box yMax] - 10 * $micron}] $shape]
                    odb::dbSBox_destroy $box
                    puts "shortened a met4 strap of VPWR by 10 um"
                    set done 1
                    break
                }
            }
            if {$done} break
        }
    }
    root {
        set iterm [lindex [[[$block findBTerm core_clk] getNet] getITerms] 0]
        set inst [$iterm getInst]
        # Another drive strength of the same function: the root's cells are
        # inverters or buffers, dont_touch like the whole clock network.
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*_)(\d+)$} $name -> family size]} {
            error "clock root cell $name has no drive strength in its name"
        }
        set other [expr {$size == 16 ? 8 : 16}]
        set master [[ord::get_db] findMaster $family$other]
        if {$master eq "NULL"} {
            error "no cell $family$other to resize the clock root [$inst getName] to"
        }
        $inst setDoNotTouch 0
        $inst swapMaster $master
        puts "resized [$inst getName] to [$master getName]"
    }
    default {
        error "unknown spoil $spoil"
    }
}
compare_frozen $::env(ECO_BASE_RECORD) $block "spoiled $spoil"
