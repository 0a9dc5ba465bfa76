# ---------------------------------------------------------------
# reports.tcl : clock arrivals and slack by corner
# ---------------------------------------------------------------

# Clock arrival at a pin, midway between early and late, in ns
proc clock_arrival {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    if {[regexp $pattern $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Register clock pins by kind: flops, SRAM clock pins, port registers
proc clock_sink_groups {} {
    set flops {}
    set macros {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[string match ${::SPARE_PREFIX}* [get_full_name $cell]]} {
            continue
        }
        if {[[sta::sta_to_db_inst $cell] isBlock]} {
            lappend macros $pin
        } elseif {![llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
            lappend flops $pin
        }
    }

    # Clocks, resets and the static test inputs start no port path
    set static_inputs {core_clk ring_clk core_rst_n ring_rst_n test_mode scan_en}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $static_inputs} {
            lappend inputs $port
        }
    }
    set ports {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        set cell [$pin instance]
        if {$cell eq "" || [[sta::sta_to_db_inst $cell] isBlock]} {
            continue
        }
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
            dict set ports [get_full_name $clock_pin] $clock_pin
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[$pin instance] ne ""} {
            dict set ports [get_full_name $pin] $pin
        }
    }
    set ports [dict values $ports]

    return [list flops $flops macros $macros ports $ports]
}

# Clock muxes in the clock network. Data arrivals through a mux's select
# pin would otherwise show as late clock arrivals at the registers behind it.
proc clock_mux_cells {} {
    set muxes {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ *__mux2*"] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                lappend muxes $cell
            }
        }
    }
    return $muxes
}

# Mean, spread and the worst distance from the flops' mean, per corner.
# Returns the largest distance of the SRAM clock pins and of the port
# registers from that mean over the corners, in ns.
proc report_clock_arrivals {clock {scenes {slow fast}}} {
    set groups [clock_sink_groups]
    set muxes  [clock_mux_cells]
    foreach mux $muxes {
        set_disable_timing -from S -to X $mux
    }
    set worst [dict create macros 0.0 ports 0.0]
    foreach scene $scenes {
        set reference ""
        foreach kind {flops macros ports} {
            set values {}
            foreach pin [dict get $groups $kind] {
                set value [clock_arrival $pin $scene $clock]
                if {$value ne ""} {
                    lappend values $value
                }
            }
            if {![llength $values]} {
                continue
            }
            set values [lsort -real $values]
            set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            if {$reference eq ""} {
                set reference $mean
            }
            set far [expr {max($reference - [lindex $values 0], [lindex $values end] - $reference)}]
            if {$kind ne "flops"} {
                dict set worst $kind [expr {max([dict get $worst $kind], $far)}]
            }
            puts [format "arrival %-8s %-5s %-7s %5d pins  min %6.3f  mean %6.3f  max %6.3f  off flop mean %6.3f ns" \
                      $clock $scene $kind [llength $values] [lindex $values 0] $mean [lindex $values end] $far]
        }
    }
    foreach mux $muxes {
        unset_disable_timing -from S -to X $mux
    }
    return $worst
}

# Worst and total negative slack, setup and hold, at each corner
proc report_corner_slack {label {scenes {slow fast}}} {
    foreach scene $scenes {
        set found [sta::find_scene $scene]
        puts [format "slack %-10s %-5s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f ns" $label $scene \
                  [expr {1e9 * [sta::worst_slack_scene $found max]}] \
                  [expr {1e9 * [sta::total_negative_slack_scene_cmd $found max]}] \
                  [expr {1e9 * [sta::worst_slack_scene $found min]}] \
                  [expr {1e9 * [sta::total_negative_slack_scene_cmd $found min]}]]
    }
}

# Port registers against the mean arrival of each clock's flops
proc check_port_arrivals {share {scenes {slow fast}}} {
    foreach clock [all_clocks] {
        set name  [get_name $clock]
        set limit [expr {$share * [get_property $clock period]}]
        set off   [dict get [report_clock_arrivals $name $scenes] ports]
        set verdict [expr {$off <= $limit ? "within" : "OVER"}]
        puts [format "port registers %-8s %.3f ns from the mean, %s the limit of %.3f ns" $name $off $verdict $limit]
    }
}

# Each SRAM clock pin with its arrival less the flops' mean, in ns
proc macro_clock_offsets {clock scene} {
    set groups [clock_sink_groups]
    set muxes  [clock_mux_cells]
    foreach mux $muxes {
        set_disable_timing -from S -to X $mux
    }
    set values {}
    foreach pin [dict get $groups flops] {
        set value [clock_arrival $pin $scene $clock]
        if {$value ne ""} {
            lappend values $value
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offsets {}
    foreach pin [dict get $groups macros] {
        set value [clock_arrival $pin $scene $clock]
        if {$value ne ""} {
            lappend offsets $pin [expr {$value - $mean}]
        }
    }
    foreach mux $muxes {
        unset_disable_timing -from S -to X $mux
    }
    return $offsets
}
