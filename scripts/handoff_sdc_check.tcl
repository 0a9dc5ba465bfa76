# ---------------------------------------------------------------
# handoff_sdc_check.tcl : slack of one mode from hand-off views
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow settings_late.tcl]

set folder $::env(HANDOFF_FOLDER)
set revision $::env(HANDOFF_REVISION)
set module $::env(HANDOFF_MODULE)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_CHECK_SDC)
set result $::env(HANDOFF_CHECK_RESULT)
set core_period $::env(HANDOFF_CORE_PERIOD)

# ---------------------------------------------------------------
# Netlist, kit Liberty and parasitics
# ---------------------------------------------------------------

# Corner names as the kit and the hand-off files give them
set corners [list ss_100C_1v60 $::SLOW_LIB ff_n40C_1v95 $::FAST_LIB tt_025C_1v80 $::TYP_LIB]

define_corners {*}[dict keys $corners]
dict for {corner library} $corners {
    read_liberty -corner $corner $library
    read_liberty -corner $corner $::SRAM_LIB
}
read_verilog $folder/$revision.v
link_design $module
dict for {corner library} $corners {
    read_spef -corner $corner $folder/$revision.$corner.spef
}

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------

# The project's files pick their reference registers only once the tree
# is marked as built and need propagated clocks. A written file must
# carry both on its own, so it gets neither here.
if {[info exists ::env(HANDOFF_CHECK_PROJECT)]} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc $sdc
}

# The revision's core_clk period, as the level's settings give it for this
# mode: a view written at another period is no view of this revision.
set found [get_property [get_clocks core_clk] period]
if {abs($found - $core_period) > 1e-4} {
    puts [format "FAIL %s %s: core_clk period %.4f ns, the revision's is %.4f ns" $revision $mode $found $core_period]
    exit 1
}

# ---------------------------------------------------------------
# Worst slack a corner, and the constraints as read
# ---------------------------------------------------------------

set channel [open $result w]
dict for {corner library} $corners {
    set scene [sta::find_scene $corner]
    puts $channel [format "%s %s %s setup %.6f hold %.6f" $revision $mode $corner \
                       [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
                       [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
close $channel

write_sdc -no_timestamp -digits 6 [file rootname $result].read.sdc
