# ---------------------------------------------------------------
# place.tcl : global placement, scan stitch, repair, legalization
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $::LAYOUT_DIR/1_floorplan.odb
# Clocks stay ideal until the tree is built
set ::clock_tree_built 0
read_constraints $::FLOW_SDC
set_routing_layers -signal $::SIGNAL_LAYERS -clock $::CLOCK_LAYERS

set block [ord::get_db_block]

# Every endpoint timed, else the run stops. Until the chains are stitched
# the scan data pins are open, and only they may be untimed.
proc require_constrained {report allowed} {
    check_setup -unconstrained_endpoints -verbose > $report
    set channel [open $report]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set untimed {}
    foreach line [lrange $lines 1 end] {
        set pin [string trim $line]
        if {$pin ne "" && ($allowed eq "" || ![string match $allowed $pin])} {
            lappend untimed $pin
        }
    }
    if {[llength $untimed] > 0} {
        puts [join [lrange $untimed 0 20] \n]
        error "place: [llength $untimed] unconstrained endpoints, see $report"
    }
}
require_constrained $::LAYOUT_DIR/check_setup_floorplan.rpt */SCD

# ---------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------

# Where power counts, placement and the repairs give the slack beyond
# their target to power. The placer's own buffering stays: placed without
# it, the flops spread so far that the leaf trees grew three levels deeper.
if {$::POWER_RECOVERY} {
    source $::env(PNR_POWER_HOOKS)
    {*}$::POWER_PREPARE
}
global_placement -timing_driven -density $::PLACE_DENSITY

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------

stitch_scan_chains $::LAYOUT_DIR/synchronizers.txt $::LAYOUT_DIR/scan_chains.txt
global_connect

# ---------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------

estimate_parasitics -placement

# The flow constraints hold test_mode constant, which keeps its net, and the
# scan outputs that it gates, out of the port buffering and the electrical
# repair, so the case analysis is lifted while they are buffered.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
repair_design -slew_margin $::SLEW_MARGIN
set_case_analysis 0 [get_ports test_mode]

# conb_1 abutting some cells breaks npc.2 on this kit
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
        error "place: macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "place: macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# ---------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? $::POWER_NET : $::GROUND_NET}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            puts "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "place: $unconnected supply pins unconnected"
}
check_power_grid -net $::POWER_NET
check_power_grid -net $::GROUND_NET

# ---------------------------------------------------------------
# Results
# ---------------------------------------------------------------

require_constrained $::LAYOUT_DIR/check_setup_place.rpt ""

write_db  $::LAYOUT_DIR/2_place.odb
write_def $::LAYOUT_DIR/2_place.def

# Logic netlist with the chains stitched, for the equivalence proof
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        foreach pattern $::PHYSICAL_CELLS {
            if {[string match $pattern [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $::LAYOUT_DIR/2_place.v
