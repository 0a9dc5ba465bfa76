# ---------------------------------------------------------------
# path_families.tcl : placed setup timing and cell area by path family
# ---------------------------------------------------------------

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir setup.tcl]

setting FAMILY_DB            $::LAYOUT_DIR/2_place.odb
setting FAMILY_FLOORPLAN_DEF $::LAYOUT_DIR/1_floorplan.def
setting FAMILY_SDC           constraints/irsina_ntt_func.sdc
setting FAMILY_LIST          scripts/path_families.txt
setting FAMILY_REPORT        build/path_families/path_families.txt
setting FAMILY_PATHS         build/path_families/worst_paths.txt
# Parasitics of a routed database at the slow corner; without them the
# database is timed as placed, on placement estimates and ideal clocks.
setting FAMILY_SPEF          ""
setting FAMILY_CLOCKS        ideal

# The floorplan check's ceiling: 45% utilization and its 1% tolerance
setting FAMILY_UTILIZATION_LIMIT 0.46

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

# ---------------------------------------------------------------
# Family list
# ---------------------------------------------------------------

# One route a line: key, title, then -from, -through and -to, each with an
# object kind (cells, pins or ports) and its patterns. Lines that share a
# key are routes of one family, and the family's worst path is the worst
# of its routes.
set family_order {}
set family_title [dict create]
set family_routes [dict create]
if {![file readable $::FAMILY_LIST]} {
    fail "cannot read the family list $::FAMILY_LIST"
    exit 1
}
set channel [open $::FAMILY_LIST]
set line_number 0
foreach line [split [read $channel] \n] {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[catch {llength $line} words] || $words < 2 || $words % 2 != 0} {
        fail "$::FAMILY_LIST:$line_number: not a key, a title and option pairs"
        continue
    }
    set key [lindex $line 0]
    if {![dict exists $family_title $key]} {
        lappend family_order $key
        dict set family_title $key [lindex $line 1]
    }
    dict lappend family_routes $key [lrange $line 2 end]
}
close $channel
if {[llength $family_order] == 0} {
    fail "no family in $::FAMILY_LIST"
}

foreach path [list $::FAMILY_DB $::FAMILY_FLOORPLAN_DEF $::FAMILY_SDC] {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
}
if {$failures} {
    exit 1
}

# ---------------------------------------------------------------
# Placed design
# ---------------------------------------------------------------

read_db $::FAMILY_DB
if {$::FAMILY_SPEF eq "" && $::FAMILY_CLOCKS eq "built"} {
    set ::clock_tree_built 1
    read_constraints $::FAMILY_SDC
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} elseif {$::FAMILY_SPEF eq ""} {
    set ::clock_tree_built 0
    read_constraints $::FAMILY_SDC
    estimate_parasitics -placement
} else {
    if {![file isfile $::FAMILY_SPEF] || [file size $::FAMILY_SPEF] == 0} {
        fail "missing or empty file $::FAMILY_SPEF"
        exit 1
    }
    set ::clock_tree_built 1
    read_constraints $::FAMILY_SDC
    set_propagated_clock [all_clocks]
    read_spef -corner slow $::FAMILY_SPEF
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The period and setup uncertainty as the timer holds them, from its own
# copy of the constraints
file mkdir [file dirname $::FAMILY_REPORT]
set constraints_read [file rootname $::FAMILY_REPORT].sdc
write_sdc -digits 4 $constraints_read
set channel [open $constraints_read]
set constraints_text [read $channel]
close $channel
if {![regexp -line {^create_clock -name core_clk -period (\S+) } $constraints_text match period]
    || ![regexp -line {^set_clock_uncertainty -setup (\S+) core_clk$} $constraints_text match uncertainty]} {
    fail "no core_clk period or setup uncertainty in $constraints_read"
    exit 1
}
puts [format "core_clk period %.3f ns, setup uncertainty %.3f ns" $period $uncertainty]
set report_lines [list [join [list clock core_clk [format %.3f $period] [format %.3f $uncertainty]] \t]]
set path_lines {}

# ---------------------------------------------------------------
# Routes
# ---------------------------------------------------------------

# An option's patterns, each of which must match an object. The queries
# go past setup.tcl's strict wrappers, which would stop the run on the
# first miss, so that every family's misses are reported.
proc route_objects {family option kind patterns} {
    switch -- $kind {
        cells { set command loose_get_cells }
        pins  { set command loose_get_pins }
        ports { set command loose_get_ports }
        default {
            fail "family $family: $option names kind '$kind', not cells, pins or ports"
            return {}
        }
    }
    set objects {}
    foreach pattern $patterns {
        set found [$command -quiet $pattern]
        if {[llength $found] == 0} {
            fail "family $family: $option $kind $pattern matches nothing"
        }
        lappend objects {*}$found
    }
    return $objects
}

proc location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
        }
        set box [[$iterm getInst] getBBox]
    } else {
        set box [[$::block findBTerm [get_full_name $pin]] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc manhattan {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc master_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return port
    }
    return [[[$iterm getInst] getMaster] getName]
}

foreach key $family_order {
    set worst ""
    foreach route [dict get $family_routes $key] {
        set arguments {}
        foreach {option selection} $route {
            if {$option ni {-from -through -to}} {
                fail "family $key: option $option, not -from, -through or -to"
                continue
            }
            set objects [route_objects $key $option [lindex $selection 0] [lrange $selection 1 end]]
            lappend arguments $option $objects
        }
        if {$failures} {
            continue
        }
        set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack {*}$arguments]
        if {[llength $ends] == 0} {
            fail "family $key: route '$route' matches no path"
            continue
        }
        foreach end $ends {
            if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
                set worst $end
            }
        }
    }
    if {$worst eq ""} {
        fail "family $key matches no path"
        continue
    }

    # Logic levels are the cells between the launching pin and the endpoint,
    # buffers and inverters included; each net is measured driver to load.
    set points [get_property $worst points]
    set pins {}
    foreach point $points {
        lappend pins [get_property $point pin]
    }
    set levels 0
    set buffers 0
    set longest_net 0.0
    set longest_net_pins {}
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set pin [lindex $pins $index]
        set previous [lindex $pins [expr {$index - 1}]]
        set master [master_of $pin]
        if {[get_property $pin direction] eq "input" && $index < [llength $pins] - 1 && $master ne "port"} {
            incr levels
            if {[regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
                incr buffers
            }
        }
        if {[get_property $previous direction] ne "input" || [master_of $previous] eq "port"} {
            set length [manhattan [location $previous] [location $pin]]
            if {$length > $longest_net} {
                set longest_net $length
                set longest_net_pins [list [get_full_name $previous] [get_full_name $pin]]
            }
        }
    }
    set span [manhattan [location [lindex $pins 0]] [location [lindex $pins end]]]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set clock [get_property $worst endpoint_clock]
    set clock_name [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]

    lappend report_lines [join [list family $key [dict get $family_title $key] \
        [format %.3f [get_property $worst slack]] $levels $buffers [format %.1f $span] [format %.1f $longest_net] \
        $clock_name $start $end] \t]
    puts [format "family %-14s slack %7.3f ns  levels %2d (%d buffers)  span %7.1f um  longest net %6.1f um" \
        $key [get_property $worst slack] $levels $buffers $span $longest_net]

    lappend path_lines "family $key: [dict get $family_title $key]"
    lappend path_lines [format "  slack %.3f ns, clock %s, longest net %.1f um: %s" \
        [get_property $worst slack] $clock_name $longest_net [join $longest_net_pins " -> "]]
    foreach point $points pin $pins {
        lassign [location $pin] x y
        lappend path_lines [format "  %9.3f  %8.1f %8.1f  %-28s %s" \
            [get_property $point arrival] $x $y [master_of $pin] [get_full_name $pin]]
    }
    lappend path_lines ""
}

# ---------------------------------------------------------------
# Cell area with scan
# ---------------------------------------------------------------

# The netlist's cells at the floorplan, where every flop is its scan twin,
# counted as the floorplanner counts them: no taps, end caps or macros
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(g_[a-z_]+)\[[0-9]+\]\.([a-z_0-9]+)} $name match group unit]} {
        return "$group\[*\].$unit"
    }
    if {[regexp {^(u_[a-z_0-9]+)\.} $name match unit]} {
        return $unit
    }
    return "(top)"
}

proc cell_area {master} {
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
}

proc logic_master {master source} {
    return [expr {$source ne "DIST" && ![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE}}]
}

# The floorplan's components, read from its DEF, one statement to a semicolon
set channel [open $::FAMILY_FLOORPLAN_DEF]
set def_text [read $channel]
close $channel
if {![regexp {\nCOMPONENTS [0-9]+ ;(.*?)\nEND COMPONENTS} $def_text match components]} {
    fail "no components in $::FAMILY_FLOORPLAN_DEF"
    exit 1
}

set unit_cells [dict create]
set unit_area  [dict create]
set netlist_names [dict create]
set netlist_area 0.0
set macro_area 0.0
foreach statement [split $components ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*)$} $statement match name master_name options]} {
        continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "$::FAMILY_FLOORPLAN_DEF: unknown master $master_name of $name"
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [cell_area $master]}]
        continue
    }
    set source [expr {[regexp {\+\s*SOURCE\s+DIST} $options] ? "DIST" : ""}]
    if {![logic_master $master $source]} {
        continue
    }
    set unit [unit_of $name]
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict incr unit_cells $unit
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [cell_area $master]}]
    dict set netlist_names $name 1
    set netlist_area [expr {$netlist_area + [cell_area $master]}]
}
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / double($dbu) / $dbu}]
set area_limit [expr {$::FAMILY_UTILIZATION_LIMIT * $core_area - $macro_area}]

# Cells that placement added (port buffers, repair) and the placed total
set added_cells 0
set added_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    if {![logic_master [$inst getMaster] [$inst getSourceType]]} {
        continue
    }
    set area [cell_area [$inst getMaster]]
    set placed_area [expr {$placed_area + $area}]
    if {![dict exists $netlist_names [$inst getName]]} {
        incr added_cells
        set added_area [expr {$added_area + $area}]
    }
}

foreach unit [lsort [dict keys $unit_cells]] {
    lappend report_lines [join [list unit $unit [dict get $unit_cells $unit] [format %.1f [dict get $unit_area $unit]]] \t]
}
lappend report_lines [join [list area netlist [dict size $netlist_names] [format %.1f $netlist_area]] \t]
lappend report_lines [join [list area limit [format %.4f $::FAMILY_UTILIZATION_LIMIT] [format %.1f $area_limit]] \t]
lappend report_lines [join [list area core - [format %.1f $core_area]] \t]
lappend report_lines [join [list area macros - [format %.1f $macro_area]] \t]
lappend report_lines [join [list area placement $added_cells [format %.1f $added_area]] \t]
lappend report_lines [join [list area placed - [format %.1f $placed_area]] \t]
puts [format "cell area with scan %.0f um2 (%.2f%% with macros), ceiling %.0f um2 at %.0f%%, placed %.0f um2" \
    $netlist_area [expr {100 * ($netlist_area + $macro_area) / $core_area}] $area_limit \
    [expr {100 * $::FAMILY_UTILIZATION_LIMIT}] $placed_area]

# ---------------------------------------------------------------
# Results
# ---------------------------------------------------------------

if {$failures} {
    puts "path_families: $failures failures"
    exit 1
}
set channel [open $::FAMILY_REPORT w]
puts $channel [join $report_lines \n]
close $channel
set channel [open $::FAMILY_PATHS w]
puts $channel [join $path_lines \n]
close $channel
puts "path_families: [llength $family_order] families written to $::FAMILY_REPORT"
