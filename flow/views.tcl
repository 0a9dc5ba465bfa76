# ---------------------------------------------------------------
# views.tcl : routed timing and Liberty view, one corner
# ---------------------------------------------------------------

# One corner a session: with several loaded, a written view mixes their
# clock-to-output delays.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_late.tcl]
source [file join [file dirname [info script]] reports.tcl]

set corner $::VIEW_CORNER
set output $::FINISH_OUTPUT
set cell_library [dict get [list slow $::SLOW_LIB fast $::FAST_LIB typ $::TYP_LIB] $corner]

set_thread_count $::THREADS
define_corners $corner
read_liberty $cell_library
read_liberty $::SRAM_LIB
read_db $output.odb

# The written SDC without its driving cells, which the model would
# otherwise count into every arc from an input.
set channel [open $output.sdc]
set lines [split [read $channel] \n]
close $channel
set view_sdc $output.$corner.view.sdc
set channel [open $view_sdc w]
puts $channel [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] \n]
close $channel

read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $output.$corner.spef

# ---------------------------------------------------------------
# Timing at this corner
# ---------------------------------------------------------------

report_corner_slack routed $corner
check_port_arrivals $::PORT_SKEW_SHARE $corner
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Slew at every register clock pin, limited at the typical corner
set worst_slew 0.0
set worst_pin  ""
foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin  [get_full_name $pin]
    }
}
set line [format "clock pin slew %s worst %.3f ns at %s" $corner $worst_slew $worst_pin]
if {$corner eq "typ"} {
    set verdict [expr {$worst_slew <= $::CLOCK_PIN_SLEW ? "within" : "OVER"}]
    append line [format ", %s the limit of %.3f ns" $verdict $::CLOCK_PIN_SLEW]
}
puts $line

# ---------------------------------------------------------------
# Liberty view
# ---------------------------------------------------------------

write_timing_model -library_name ${::DESIGN}_$corner $output.$corner.lib
