# ---------------------------------------------------------------
# liberty_check.tcl : port arcs timed flat or through the view
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow settings_late.tcl]

set folder   $::env(HANDOFF_FOLDER)
set revision $::env(HANDOFF_REVISION)
set top      $::env(HANDOFF_MODULE)
set corner   $::env(HANDOFF_CORNER)
set design   $::env(LIBERTY_DESIGN)
set result   $::env(LIBERTY_RESULT)

# Probed ports: name, direction, clock
set probes {
    {load_data[0]}     input  core_clk
    {store_data[0]}    output core_clk
    {rand_data[0]}     input  core_clk
    {ring_in_data[0]}  input  ring_clk
    {ring_out_data[0]} output ring_clk
}

# ---------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------

set library [dict get [list ss_100C_1v60 $::SLOW_LIB ff_n40C_1v95 $::FAST_LIB tt_025C_1v80 $::TYP_LIB] $corner]

define_corners $corner
read_liberty $library
read_liberty $::SRAM_LIB

# ---------------------------------------------------------------
# Design: routed netlist, or one instance of the view
# ---------------------------------------------------------------

if {$design eq "flat"} {
    read_verilog $folder/$revision.v
    link_design $top
    read_spef $folder/$revision.$corner.spef
} elseif {$design eq "view"} {
    if {[info exists ::env(LIBERTY_VIEW)]} {
        set view $::env(LIBERTY_VIEW)
    } else {
        set view $folder/$revision.$corner.lib
    }
    read_liberty $view

    # The wrapper takes the tile's port declarations from its netlist.
    set declarations {}
    set names {}
    set channel [open $folder/$revision.v]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        } elseif {[regexp {^\s*(wire|sky130_)} $line]} {
            break
        }
    }
    close $channel
    if {![llength $names]} {
        error "no port declarations in $folder/$revision.v"
    }
    set wrapper [file rootname $result].wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${top}_view ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $top u_view ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $channel "endmodule"
    close $channel

    read_verilog $wrapper
    link_design ${top}_view
} else {
    error "LIBERTY_DESIGN must be flat or view, not $design"
}

# ---------------------------------------------------------------
# Functional constraints, probed ports against the clock edge
# ---------------------------------------------------------------

# The port budgets count from a register inside the tile, which the view
# does not have, so every budget is left out. The probed ports get zero
# delays against their clock and no uncertainty. Driving cells, loads,
# case analysis and derates stay as written.
set channel [open $folder/$revision.func.sdc]
set lines [lsearch -all -inline -not -glob [split [read $channel] \n] "set_*put_delay *"]
close $channel
set probe_sdc [file rootname $result].sdc
set channel [open $probe_sdc w]
puts $channel [join $lines \n]
close $channel

read_sdc $probe_sdc
set_clock_uncertainty 0 [all_clocks]
foreach {port direction clock} $probes {
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

# ---------------------------------------------------------------
# Port figures
# ---------------------------------------------------------------

proc worst_slack {args} {
    set slack ""
    foreach path [find_timing_paths {*}$args] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack eq ""} {
        error "no path for find_timing_paths $args"
    }
    return $slack
}

# One line a figure: revision corner port arc edge time, in ns. With zero
# port delays the setup time is the period less the setup slack, the hold
# time the negative hold slack, and the clock-to-output times are the
# arrivals at the port.
set channel [open $result w]
foreach {port direction clock} $probes {
    set period [get_property [get_clocks $clock] period]
    set object [get_ports $port]
    foreach edge {rise fall} {
        if {$direction eq "input"} {
            set figures [list \
                setup [expr {$period - [worst_slack -${edge}_from $object -path_delay max]}] \
                hold  [expr {-[worst_slack -${edge}_from $object -path_delay min]}]]
        } else {
            set figures [list \
                clock_to_output_max [expr {$period - [worst_slack -${edge}_to $object -path_delay max]}] \
                clock_to_output_min [worst_slack -${edge}_to $object -path_delay min]]
        }
        foreach {arc figure} $figures {
            puts $channel [format "%s %s %s %s %s %.6f" $revision $corner $port $arc $edge $figure]
        }
    }
}
close $channel
