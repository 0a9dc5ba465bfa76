# ---------------------------------------------------------------
# setup.tcl : libraries, corners and strict constraint reading
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::THREADS
file mkdir $::LAYOUT_DIR

# ---------------------------------------------------------------
# Corners
# ---------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $::SLOW_LIB
read_liberty -corner slow $::SRAM_LIB
read_liberty -corner fast $::FAST_LIB
read_liberty -corner fast $::SRAM_LIB
set_dont_use $::DONT_USE

# ---------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------

proc read_physical_views {} {
    read_lef $::TECH_LEF
    read_lef $::CELL_LEF
    read_lef $::SRAM_LEF
}

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------

# A query in the constraints that finds nothing stops the run, where the
# timer would only warn and drop the constraint.
proc wrap_strict_query {command} {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set flags {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-of_objects -filter -hsc}} {
                lappend flags $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend flags $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $flags} {
            foreach pattern $patterns {
                if {[llength [loose_COMMAND -quiet {*}$flags $pattern]] == 0} {
                    error "constraint matches nothing: COMMAND $flags $pattern"
                }
            }
            if {[llength $patterns] == 0 && [llength [loose_COMMAND -quiet {*}$flags]] == 0} {
                error "constraint matches nothing: COMMAND $flags"
            }
        }
        return [loose_COMMAND {*}$args]
    }]
}

proc read_constraints {sdc} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[llength [info commands ::loose_$command]] == 0} {
            wrap_strict_query $command
        }
    }
    read_sdc $sdc
    source $::PLATFORM_DIR/setRC.tcl
}
