# ---------------------------------------------------------------
# eco_moved_macro.tcl : ECO database with one macro moved
# ---------------------------------------------------------------

# Moves the first macro of the ECO's database 10 um east and compares the
# result with the base's record, as the ECO script does after each round.
# The comparison must stop on it.
source [file join flow frozen_base.tcl]

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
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
compare_frozen $::env(ECO_BASE_RECORD) $block "moved macro"
