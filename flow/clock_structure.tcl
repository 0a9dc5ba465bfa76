# ---------------------------------------------------------------
# clock_structure.tcl : core_clk trunk, branches, gates and leaf trees
# ---------------------------------------------------------------

# Sourced by cts.tcl on the placed database with the flow's constraints
# read. The places come from the macros and the core outline, the sinks
# from the clock port's net, so the script holds no coordinates.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc to_microns {value} {
    return [expr {double($value) / $::micron}]
}

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------

set core [$block getCoreArea]
set core_west  [to_microns [$core xMin]]
set core_east  [to_microns [$core xMax]]
set core_south [to_microns [$core yMin]]
set core_north [to_microns [$core yMax]]
set core_centre_x [expr {($core_west + $core_east) / 2.0}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_ys [lsort -real -unique [lmap inst $macros {to_microns [[$inst getBBox] yMin]}]]
if {[llength $macro_ys] != 2} {
    error "clock structure: expected two macro rows, found [llength $macro_ys]"
}
set south_row {}
set north_row {}
foreach inst $macros {
    if {[to_microns [[$inst getBBox] yMin]] == [lindex $macro_ys 0]} {
        lappend south_row $inst
    } else {
        lappend north_row $inst
    }
}
proc row_edges {row} {
    set low  [tcl::mathfunc::min {*}[lmap inst $row {to_microns [[$inst getBBox] yMin]}]]
    set high [tcl::mathfunc::max {*}[lmap inst $row {to_microns [[$inst getBBox] yMax]}]]
    return [list $low $high]
}
lassign [row_edges $south_row] south_row_low south_row_high
lassign [row_edges $north_row] north_row_low north_row_high

# Band centre lines
set middle_y [expr {($south_row_high + $north_row_low) / 2.0}]
set north_y  [expr {($north_row_high + $core_north) / 2.0}]
set south_y  [expr {($core_south + $south_row_low) / 2.0}]

# The channel west of the macro column over the core's centre
set columns [lsort -real -index 0 [lmap inst $north_row {
    list [to_microns [[$inst getBBox] xMin]] [to_microns [[$inst getBBox] xMax]]
}]]
set channel_x ""
for {set i 1} {$i < [llength $columns]} {incr i} {
    lassign [lindex $columns $i] column_west column_east
    if {$column_west <= $core_centre_x && $core_centre_x <= $column_east} {
        set channel_x [expr {([lindex $columns [expr {$i - 1}] 1] + $column_west) / 2.0}]
    }
}
if {$channel_x eq ""} {
    error "clock structure: no channel west of the centre column"
}

# A sink belongs to the band whose macro row half or band it lies in
proc band_of {y} {
    if {$y > ($::north_row_low + $::north_row_high) / 2.0} {
        return north
    } elseif {$y < ($::south_row_low + $::south_row_high) / 2.0} {
        return south
    }
    return middle
}

# ---------------------------------------------------------------
# Sinks of the clock port
# ---------------------------------------------------------------

# Places of the flops behind a gate
proc gated_places {gate} {
    set places {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend places [lmap value [[$load getInst] getLocation] {to_microns $value}]
                }
            }
        }
    }
    return $places
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set port_term [$block findBTerm $::CLOCK_PORT]
set port_y    [to_microns [[$port_term getBBox] yMin]]

set sinks [dict create north {} middle {} south {}]
set macro_sinks [dict create north {} middle {} south {}]
set gates [dict create north {} middle {} south {}]
set sink_xs [dict create north {} middle {} south {}]
set mux   ""
set mux_pins {}
foreach pin [get_pins -of_objects [get_nets $::CLOCK_PORT] -filter "direction == input"] {
    set iterm  [sta::sta_to_db_pin $pin]
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set band [band_of [to_microns [[$iterm getBBox] yMin]]]
        dict lappend macro_sinks $band $pin
        dict lappend sink_xs $band [to_microns [[$iterm getBBox] xMin]]
    } elseif {[string match $::CLOCK_GATE_CELLS $master]} {
        set gated [gated_places $inst]
        set band [band_of [mean_of [lmap place $gated {lindex $place 1}]]]
        dict lappend gates $band $inst
        foreach place $gated {
            dict lappend sink_xs $band [lindex $place 0]
        }
    } elseif {[string match $::CLOCK_MUX_CELLS $master]} {
        set mux $inst
        lappend mux_pins $pin
    } else {
        lassign [lmap value [$inst getLocation] {to_microns $value}] x y
        set band [band_of $y]
        dict lappend sinks $band $pin
        dict lappend sink_xs $band $x
    }
}
foreach band {north middle south} {
    puts [format "clock structure: %-6s band %5d flops, %2d SRAM clock pins, %d gates" $band \
              [llength [dict get $sinks $band]] [llength [dict get $macro_sinks $band]] [llength [dict get $gates $band]]]
}
if {[llength $mux_pins] != 1} {
    error "clock structure: expected one test clock mux input on $::CLOCK_PORT, found [llength $mux_pins]"
}

# ---------------------------------------------------------------
# Places
# ---------------------------------------------------------------

# The trunk runs along the middle band's centre line to a split point
# halfway to the core's centre. From there one branch runs on to the
# middle band's root, and two turn into the channel west of the centre
# column, to the north and south bands' roots. Each band's root stands on
# its centre line at the mean x of the band's sinks, gated flops included.
set split_x [expr {($core_west + $core_centre_x) / 2.0}]
set middle_x [mean_of [dict get $sink_xs middle]]
set places [dict create \
    root         [list [expr {$core_west + 10.0}] $port_y] \
    trunk        [list $split_x $middle_y] \
    north_branch [list $channel_x [expr {($north_row_low + $north_row_high) / 2.0}]] \
    middle_branch [list [expr {($split_x + $middle_x) / 2.0}] $middle_y] \
    south_branch [list $channel_x [expr {($south_row_low + $south_row_high) / 2.0}]] \
    north        [list [mean_of [dict get $sink_xs north]] $north_y] \
    middle       [list $middle_x $middle_y] \
    south        [list [mean_of [dict get $sink_xs south]] $south_y]]
dict for {name place} $places {
    puts [format "clock structure: %-13s at (%7.1f, %7.1f)" $name {*}$place]
}

# ---------------------------------------------------------------
# Regions, gates and branches
# ---------------------------------------------------------------

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            return [sta::db_to_sta_pin $iterm]
        }
    }
    error "clock structure: [$inst getName] has no clock pin"
}

proc input_pin {inst} {
    return [sta::db_to_sta_pin [$inst findITerm A]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    error "clock structure: [$inst getName] drives no net"
}

# A delay cell in front of a single pin
proc add_buffer {name cell pins place} {
    set inst [insert_buffer -buffer_cell $cell -load_pins $pins -load_pins_on_diff_nets \
                  -location $place -buffer_name $name -net_name ${name}_net]
    return [sta::sta_to_db_inst $inst]
}

# A buffer or inverter of the structure, placed, taking over the given
# loads, which share one net, onto a net of its own
proc add_driver {name cell pins place} {
    set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
    set source [[lindex $iterms 0] getNet]
    foreach iterm $iterms {
        if {[$iterm getNet] ne $source} {
            error "clock structure: the loads of $name lie on more than one net"
        }
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "clock structure: no cell $cell"
    }
    set inst [odb::dbInst_create $::block $master $name]
    set net  [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $source
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    lassign $place x y
    $inst setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Inverters carry the clock from the pin to each band's root, four on
# every path. At the band one buffer drives the flops' leaf tree and one
# the SRAM clock pins', which lie far apart along the macro edges and
# would otherwise deepen the flops' tree. The gates stand beside them, on
# the band root's net.
set leaf_nets {}
set branch_loads [dict create]
foreach band {north middle south} {
    set loads {}
    foreach {kind members} [list flops [dict get $sinks $band] macros [dict get $macro_sinks $band]] {
        if {![llength $members]} {
            continue
        }
        set region [add_driver clock_region_${band}_$kind $::CLOCK_LEAF_ROOT_CELL $members [dict get $places $band]]
        lappend leaf_nets [output_net $region]
        lappend loads [input_pin $region]
    }

    lassign [dict get $places $band] x y
    foreach gate [dict get $gates $band] {
        $gate setLocation [expr {round(($x + 5.0) * $::micron)}] [expr {round($y * $::micron)}]
        lappend loads [clock_pin $gate]
        lappend leaf_nets [output_net $gate]
    }
    set band_root [add_driver clock_band_$band $::CLOCK_TRUNK_CELL $loads [dict get $places $band]]
    set branch [add_driver clock_branch_$band $::CLOCK_TRUNK_CELL [list [input_pin $band_root]] \
                    [dict get $places ${band}_branch]]
    dict set branch_loads $band [input_pin $branch]
}

# Three trunk inverters side by side at the split point, the root at the
# pin, and an inverter in front of the test clock mux
set trunk_loads {}
foreach band {north middle south} {
    set trunk [add_driver clock_trunk_$band $::CLOCK_TRUNK_CELL [list [dict get $branch_loads $band]] \
                   [dict get $places trunk]]
    lappend trunk_loads [input_pin $trunk]
}
set mux_place [lmap value [$mux getLocation] {to_microns $value}]
set mux_driver [add_driver clock_mux_drive $::CLOCK_TRUNK_CELL $mux_pins $mux_place]
add_driver clock_root $::CLOCK_TRUNK_CELL [concat $trunk_loads [list [input_pin $mux_driver]]] [dict get $places root]
global_connect

# The test clock mux's output feeds the ring domain
lappend leaf_nets [output_net $mux]

# ---------------------------------------------------------------
# Leaf trees
# ---------------------------------------------------------------

puts "clock structure: leaf trees on [join $leaf_nets {, }]"
clock_tree_synthesis -buf_list $::CLOCK_BUFFERS \
                     -clk_nets $leaf_nets \
                     {*}$::CLOCK_LEAF_OPTIONS \
                     {*}$::CTS_OPTIONS

# ---------------------------------------------------------------
# Balance
# ---------------------------------------------------------------

# Each leaf tree's root (a region root or a gate) is delayed at its branch
# point until its sinks' mean arrival at the slow corner lies within a step
# of the latest tree's. The ring domain is timed on ring_clk here, so the
# test clock mux is left out.
proc leaf_roots {} {
    set roots {}
    foreach inst [$::block getInsts] {
        if {[string match clock_region_* [$inst getName]]
            || [string match $::CLOCK_GATE_CELLS [[$inst getMaster] getName]]} {
            lappend roots $inst
        }
    }
    return $roots
}

proc tree_sinks {inst} {
    set sinks {}
    set pending [list [output_net $inst]]
    while {[llength $pending]} {
        set pending [lassign $pending net_name]
        foreach iterm [[$::block findNet $net_name] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match sky130_fd_sc_hd__clkbuf* [[$load getMaster] getName]]} {
                lappend pending [output_net $load]
            } else {
                lappend sinks [sta::db_to_sta_pin $iterm]
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "clock structure: a leaf tree has no timed sinks"
    }
    return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
set roots [leaf_roots]
set root_sinks [dict create]
foreach inst $roots {
    dict set root_sinks [$inst getName] [tree_sinks $inst]
}

# In test mode core_clk reaches the ring domain through the mux's other
# input. Its arrival there plus the ring tree's own latency behind the mux,
# as ring_clk sees it, is balanced like a leaf tree.
set mux_core_pin [lindex $mux_pins 0]
set mux_ring_pin ""
foreach pin [get_pins -of_objects [sta::db_to_sta_inst $mux] -filter "direction == input"] {
    if {$pin ne $mux_core_pin && [sta::is_clock $pin]} {
        set mux_ring_pin $pin
    }
}
if {$mux_ring_pin eq ""} {
    error "clock structure: the test clock mux has no second clock input"
}
set ring_sinks [tree_sinks $mux]

proc test_mode_ring_mean {} {
    set ring_latency [expr {[mean_arrival $::ring_sinks] - [get_property $::mux_ring_pin arrival_max_rise]}]
    return [expr {[get_property $::mux_core_pin arrival_max_rise] + $ring_latency}]
}
# Delay of each delay cell at the slow corner, first from the settings and
# then as measured on the cells put in
set cell_delays [dict create {*}$::CLOCK_DELAY_CELLS]
set delay_cells 0
set last_cell [dict create]
set target ""
for {set pass 1} {$pass <= $::CLOCK_BALANCE_PASSES} {incr pass} {
    estimate_parasitics -placement
    foreach inst [$block getInsts] {
        if {[string match clock_delay_* [$inst getName]]} {
            set measured [expr {[get_property [sta::db_to_sta_pin [$inst findITerm X]] arrival_max_rise]
                                - [get_property [sta::db_to_sta_pin [$inst findITerm A]] arrival_max_rise]}]
            dict set cell_delays [[$inst getMaster] getName] $measured
        }
    }
    set means [dict create]
    foreach inst $roots {
        dict set means [$inst getName] [mean_arrival [dict get $root_sinks [$inst getName]]]
    }

    # The latest tree at the first pass is the target, and no cell is put
    # in where it would pass it
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    dict set means [$mux getName] [test_mode_ring_mean]
    set inserted 0
    foreach inst [concat $roots [list $mux]] {
        set gap [expr {$target - [dict get $means [$inst getName]]}]
        puts [format "clock balance %d: %-50s mean %.3f ns, %.3f ns early" $pass [$inst getName] \
                  [dict get $means [$inst getName]] $gap]
        # A tree pushed past the target by a first guess gets a shorter cell
        if {$gap < -$::CLOCK_BALANCE_STEP && [dict exists $last_cell [$inst getName]]} {
            set delay_inst [dict get $last_cell [$inst getName]]
            set current [dict get $cell_delays [[$delay_inst getMaster] getName]]
            set shorter ""
            set best 0.0
            dict for {candidate delay} $cell_delays {
                if {$delay < $current + $gap + $::CLOCK_BALANCE_STEP && $delay > $best} {
                    set shorter $candidate
                    set best $delay
                }
            }
            if {$shorter ne ""} {
                replace_cell [sta::db_to_sta_inst $delay_inst] $shorter
                incr inserted
            }
            continue
        }
        set cell ""
        set best 0.0
        dict for {candidate delay} $cell_delays {
            if {$delay <= $gap + $::CLOCK_BALANCE_STEP && $delay > $best} {
                set cell $candidate
                set best $delay
            }
        }
        if {$cell eq ""} {
            continue
        }
        if {[string match $::CLOCK_GATE_CELLS [[$inst getMaster] getName]]} {
            set pin [clock_pin $inst]
        } elseif {$inst eq $mux} {
            set pin $mux_core_pin
        } else {
            set pin [input_pin $inst]
        }
        set location [lmap value [$inst getLocation] {to_microns $value}]
        incr delay_cells
        dict set last_cell [$inst getName] [add_buffer clock_delay_$delay_cells $cell [list $pin] $location]
        incr inserted
    }
    if {!$inserted} {
        break
    }
}
puts "clock structure: $delay_cells delay cells at the branch points"

# Repair after the tree leaves every cell of the clock network alone
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
            set_dont_touch [sta::db_to_sta_inst $inst]
        }
    }
}
