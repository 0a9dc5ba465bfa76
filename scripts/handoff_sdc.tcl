# ---------------------------------------------------------------
# handoff_sdc.tcl : one mode's constraints written out flat
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow settings_late.tcl]

set layout $::env(HANDOFF_LAYOUT)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set output $::env(HANDOFF_SDC)

set module $::env(HANDOFF_MODULE)

# ---------------------------------------------------------------
# Corners and routed netlist
# ---------------------------------------------------------------

# The constraints are read in the timer that an integrator uses, on the
# netlist and parasitics of the hand-off, with the corners in the order of
# the written-constraints check: the port budgets' reference register is
# the one nearest the mean clock arrival over these corners, and a session
# on the routed database had picked another, about 1 ps away.
set corners [list ss_100C_1v60 $::SLOW_LIB ff_n40C_1v95 $::FAST_LIB tt_025C_1v80 $::TYP_LIB]
define_corners {*}[dict keys $corners]
dict for {corner library} $corners {
    read_liberty -corner $corner $library
    read_liberty -corner $corner $::SRAM_LIB
}
read_verilog $layout.v
link_design $module
foreach {corner view} {ss_100C_1v60 slow ff_n40C_1v95 fast tt_025C_1v80 typ} {
    read_spef -corner $corner $layout.$view.spef
}

# ---------------------------------------------------------------
# Mode constraints
# ---------------------------------------------------------------

# The port budgets take a reference register near the mean clock arrival
# once the tree is marked as built, as in sign-off.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -format end
report_checks -path_delay min -format end

# The driving cells lose the library that the slow corner lent them, so
# that a session with any one corner's Liberty reads the file.
set written $output.written
write_sdc -no_timestamp -digits 6 $written
set channel [open $written]
set lines [split [read -nonewline $channel] \n]
close $channel
set channel [open $output w]
foreach line $lines {
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    }
    puts $channel $line
}
close $channel
file delete $written
