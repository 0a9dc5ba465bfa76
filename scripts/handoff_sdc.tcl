# ---------------------------------------------------------------
# handoff_sdc.tcl : one mode's constraints written out flat
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow settings_late.tcl]

set layout $::env(HANDOFF_LAYOUT)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set output $::env(HANDOFF_SDC)

set_thread_count $::THREADS

# ---------------------------------------------------------------
# Corners and routed design
# ---------------------------------------------------------------

define_corners slow fast typ
foreach {corner library} [list slow $::SLOW_LIB fast $::FAST_LIB typ $::TYP_LIB] {
    read_liberty -corner $corner $library
    read_liberty -corner $corner $::SRAM_LIB
}
read_db $layout.odb
foreach corner {slow fast typ} {
    read_spef -corner $corner $layout.$corner.spef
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
