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

# West edges of the macro columns
set column_lows [lmap column $columns {lindex $column 0}]

# Centres of all channels between macro columns
set channels {}
for {set i 1} {$i < [llength $columns]} {incr i} {
    lappend channels [expr {([lindex $columns [expr {$i - 1}] 1] + [lindex $columns $i 0]) / 2.0}]
}

proc nearest_channel {x} {
    set best ""
    foreach channel $::channels {
        if {$best eq "" || abs($channel - $x) < abs($best - $x)} {
            set best $channel
        }
    }
    return $best
}

# Height at which a channel opens from one band towards another
proc channel_mouth {from to} {
    switch -- $from,$to {
        north,middle { return [expr {$::north_row_high + 10.0}] }
        middle,north { return [expr {$::north_row_low - 10.0}] }
        middle,south { return [expr {$::south_row_high + 10.0}] }
        south,middle { return [expr {$::south_row_low - 10.0}] }
    }
    error "clock structure: no channel between the $from and $to bands"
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

# The SRAM clock pin that a gate drives alone, or nothing
proc macro_gate_pin {gate} {
    set loads {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
        }
    }
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        return [lindex $loads 0]
    }
    return ""
}

# A macro clock gate stands beside its pin, outside the macro's halo on
# the pin's edge, where the leaf wire to the pin is a few microns long
proc place_macro_gate {gate pin} {
    set macro [[$pin getInst] getBBox]
    set box   [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron - 2.0}]
    if {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax]} {
        set y [expr {[to_microns [$macro yMin]] - $::MACRO_HALO - 3.0}]
    } else {
        set y [expr {[to_microns [$macro yMax]] + $::MACRO_HALO + 0.5}]
    }
    $gate setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
    $gate setPlacementStatus PLACED
}

set port_term [$block findBTerm $::CLOCK_PORT]
set port_y    [to_microns [[$port_term getBBox] yMin]]

set sinks [dict create north {} middle {} south {}]
set macro_sinks [dict create north {} middle {} south {}]
set gates [dict create north {} middle {} south {}]
set sink_xs [dict create north {} middle {} south {}]
set mux   ""
set mux_pins {}
set macro_gates 0
foreach pin [get_pins -of_objects [get_nets $::CLOCK_PORT] -filter "direction == input"] {
    set iterm  [sta::sta_to_db_pin $pin]
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set band [band_of [to_microns [[$iterm getBBox] yMin]]]
        dict lappend macro_sinks $band $pin
        dict lappend sink_xs $band [to_microns [[$iterm getBBox] xMin]]
    } elseif {[string match $::CLOCK_GATE_CELLS $master] && [macro_gate_pin $inst] ne ""} {
        set macro_pin [macro_gate_pin $inst]
        place_macro_gate $inst $macro_pin
        set band [band_of [to_microns [[$macro_pin getBBox] yMin]]]
        dict lappend macro_sinks $band $pin
        dict lappend sink_xs $band [to_microns [[$macro_pin getBBox] xMin]]
        incr macro_gates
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
if {$macro_gates} {
    puts "clock structure: $macro_gates SRAM clock pins behind gates of their own, each gate beside its pin"
}
if {[llength $mux_pins] != 1} {
    error "clock structure: expected one test clock mux input on $::CLOCK_PORT, found [llength $mux_pins]"
}

# ---------------------------------------------------------------
# Places
# ---------------------------------------------------------------

# The trunk runs along the middle band's centre line to a split point
# a little short of halfway to the core's centre, as far as the root can
# drive three inverters within the clock-path transition limit. From there one branch runs on to the
# middle band's root, and two turn into the channel west of the centre
# column, to the north and south bands' roots, each at the height that
# splits its wire evenly. Each band's root stands on
# its centre line at the mean x of the band's sinks, gated flops included.
set split_x [expr {$core_west + $::CLOCK_SPLIT_SHARE * ($core_centre_x - $core_west)}]
# Height of a branch inverter in the channel at which the wire from the
# trunk and the wire on to the band's root are of equal length, within the
# macro row
proc branch_height {band_y row_low row_high root_x} {
    set from_trunk [expr {abs($::channel_x - $::split_x)}]
    set to_root    [expr {abs($root_x - $::channel_x)}]
    set height [expr {($::middle_y + $band_y + $to_root - $from_trunk) / 2.0}]
    if {$band_y < $::middle_y} {
        set height [expr {($::middle_y + $band_y - $to_root + $from_trunk) / 2.0}]
    }
    return [expr {min(max($height, $row_low + 10.0), $row_high - 10.0)}]
}

# The north and south roots may be pulled from their sinks' mean x towards
# the branch channel, where the branch's wire would be too long to hold
# the clock-path transition limit.
proc outer_root_x {band} {
    set x [mean_of [dict get $::sink_xs $band]]
    return [expr {$x + $::CLOCK_OUTER_ROOT_PULL * ($::channel_x - $x)}]
}

set middle_x [mean_of [dict get $sink_xs middle]]
set places [dict create \
    root         [list [expr {$core_west + 10.0}] $port_y] \
    trunk        [list $split_x $middle_y] \
    north_branch [list $channel_x [branch_height $north_y $north_row_low $north_row_high [outer_root_x north]]] \
    middle_branch [list [expr {($split_x + $middle_x) / 2.0}] $middle_y] \
    south_branch [list $channel_x [branch_height $south_y $south_row_low $south_row_high [outer_root_x south]]] \
    north        [list [outer_root_x north] $north_y] \
    middle       [list $middle_x $middle_y] \
    south        [list [outer_root_x south] $south_y]]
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

# SRAM clock pins lie in the macro columns along a row's edge, one or two
# a column (the middle band faces both rows). The tree builder's trees
# over pins 2.2 mm apart were up to ten levels of single buffers deep
# (run 12). Here each column gets a tap on the band's centre line that
# drives the column's pins alone, and a spine of repeaters runs along the
# centre line from the middle column outwards, one repeater halfway
# between each pair of taps, driving the tap beyond it and the next
# repeater. The band's macro root stands at the middle column and drives
# that column's tap and the first repeater on either side. No net of the
# structure then spans more than half a column pitch along the line (about
# 560 um of wire with the next repeater), within what a clkbuf_16 drives
# inside the clock-path transition limit. A pin is two to four buffers
# behind the root; the balance puts delay cells in front of each pin.
proc macro_taps {region band y} {
    set net [$::block findNet [output_net $region]]
    set columns [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set place [$iterm getBBox]
        if {![[$inst getMaster] isBlock]} {
            set place [[macro_gate_pin $inst] getBBox]
            set inst [[macro_gate_pin $inst] getInst]
        }
        set west [to_microns [[$inst getBBox] xMin]]
        set column -1
        for {set i 0} {$i < [llength $::column_lows]} {incr i} {
            if {abs([lindex $::column_lows $i] - $west) < 1.0} {
                set column $i
            }
        }
        if {$column < 0} {
            error "clock structure: [$inst getName] stands in no macro column"
        }
        dict lappend columns $column [list [sta::db_to_sta_pin $iterm] [to_microns [$place xMin]]]
    }
    set order [lsort -integer [dict keys $columns]]
    set centre [lindex $order [expr {[llength $order] / 2}]]

    # Taps, each on the column's mean pin x
    set taps [dict create]
    foreach column $order {
        set members [dict get $columns $column]
        set x [mean_of [lmap member $members {lindex $member 1}]]
        set tap [add_driver clock_macro_tap_${band}_$column $::CLOCK_LEAF_ROOT_CELL \
                     [lmap member $members {lindex $member 0}] [list $x $y]]
        dict set taps $column [list $tap $x]
    }
    set centre_x [lindex [dict get $taps $centre] 1]
    $region setLocation [expr {round($centre_x * $::micron)}] [expr {round($y * $::micron)}]

    # Spine on each side, built from the outermost repeater inwards so that
    # each repeater takes over the next one out while both hang on the
    # root's net
    set west_columns {}
    set east_columns {}
    foreach column $order {
        if {$column < $centre} {
            set west_columns [linsert $west_columns 0 $column]
        } elseif {$column > $centre} {
            lappend east_columns $column
        }
    }
    set repeaters 0
    foreach side_columns [list $west_columns $east_columns] {
        set outer ""
        for {set k [expr {[llength $side_columns] - 1}]} {$k >= 0} {incr k -1} {
            set column [lindex $side_columns $k]
            set inner  [expr {$k == 0 ? $centre : [lindex $side_columns [expr {$k - 1}]]}]
            lassign [dict get $taps $column] tap x
            set x [expr {($x + [lindex [dict get $taps $inner] 1]) / 2.0}]
            set loads [list [input_pin $tap]]
            if {$outer ne ""} {
                lappend loads [input_pin $outer]
            }
            set outer [add_driver clock_macro_spine_${band}_$column $::CLOCK_LEAF_ROOT_CELL $loads [list $x $y]]
            incr repeaters
        }
    }
    puts [format "clock structure: %s band SRAM clock pins on %d column taps and %d spine repeaters, root at x %.1f" \
              $band [llength $order] $repeaters $centre_x]
}

# Four inverters carry the clock from the pin to each band: a small one
# that spares the pin's driver, the root, a trunk inverter and a branch
# inverter. At the band one buffer drives the flops' leaf tree and one the
# SRAM clock pins', which lie far apart along the macro edges and would
# otherwise deepen the flops' tree. The gates stand beside them, on the
# branch's net.
set leaf_nets {}
set branch_loads [dict create]
set stray_gates [dict create]
foreach band {north middle south} {
    set loads {}
    foreach {kind members} [list flops [dict get $sinks $band] macros [dict get $macro_sinks $band]] {
        if {![llength $members]} {
            continue
        }
        set region [add_driver clock_region_${band}_$kind $::CLOCK_LEAF_ROOT_CELL $members [dict get $places $band]]
        if {$kind eq "macros"} {
            macro_taps $region $band [lindex [dict get $places $band] 1]
        } else {
            lappend leaf_nets [output_net $region]
        }
        lappend loads [input_pin $region]
    }

    lassign [dict get $places $band] x y
    set strays {}
    set gate_pins {}
    foreach gate [dict get $gates $band] {
        $gate setLocation [expr {round(($x + 5.0) * $::micron)}] [expr {round($y * $::micron)}]
        if {$::CLOCK_GATE_DRIVER && [llength [gated_places $gate]] <= $::CLOCK_GATE_DRIVER} {
            lappend gate_pins [clock_pin $gate]
        } else {
            lappend loads [clock_pin $gate]
        }
        lappend leaf_nets [output_net $gate]

        # Flops of a gate that the placer put in another band get a tree of
        # their own behind the gate, so that the gate's tree does not reach
        # across the macro row for them: a buffer beside the gate drives one
        # at their centre on each side through a repeater at the mouth of
        # the channel nearest to them. While the
        # trees are built the first buffer hangs on the band root's net,
        # which carries the same clock, and it moves behind the gate
        # afterwards.
        set parts [dict create]
        foreach iterm [[$block findNet [output_net $gate]] getITerms] {
            if {[$iterm isInputSignal]} {
                set place [lmap value [[$iterm getInst] getLocation] {to_microns $value}]
                dict lappend parts [band_of [lindex $place 1]] [list [sta::db_to_sta_pin $iterm] {*}$place]
            }
        }
        dict for {part members} $parts {
            if {$part eq $band} {
                continue
            }

            foreach side {west east} {
                set group {}
                foreach member $members {
                    if {($side eq "west") == ([lindex $member 1] < $x)} {
                        lappend group $member
                    }
                }
                if {![llength $group]} {
                    continue
                }
                set centre [list [mean_of [lmap member $group {lindex $member 1}]] \
                                 [mean_of [lmap member $group {lindex $member 2}]]]
                set name clock_gated_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]_${part}_$side
                set stray [add_driver $name $::CLOCK_LEAF_ROOT_CELL [lmap member $group {lindex $member 0}] $centre]
                set mouth [list [nearest_channel [lindex $centre 0]] [channel_mouth $band $part]]
                set repeater [add_driver ${name}_repeater $::CLOCK_LEAF_ROOT_CELL [list [input_pin $stray]] $mouth]
                set entry [add_driver ${name}_entry $::CLOCK_LEAF_ROOT_CELL [list [input_pin $repeater]] \
                               [list [expr {$x + 10.0}] $y]]
                [$entry findITerm A] disconnect
                [$entry findITerm A] connect [[$gate findITerm CLK] getNet]
                lappend loads [input_pin $entry]
                lappend strays $entry $gate
                lappend leaf_nets [output_net $stray]
                puts [format "clock structure: %d flops of %s lie in the %s band to the %s, behind %s" \
                          [llength $group] [$gate getName] $part $side $name]
            }
        }
    }
    foreach {stray gate} $strays {
        dict lappend stray_gates $gate $stray
    }

    # Where the level asks for it, the band's small gates share a buffer of
    # their own beside them: fourteen gates with their delay cells on the
    # north branch's net left its edge at 0.278 ns after routing. A large
    # gate, whose deep tree is the band's latest, stays on the branch.
    if {[llength $gate_pins]} {
        set gate_driver [add_driver clock_region_${band}_gates $::CLOCK_LEAF_ROOT_CELL $gate_pins \
                             [list [expr {$x + 5.0}] $y]]
        lappend loads [input_pin $gate_driver]
    }
    # Where the level asks for it, an outer band's loads hang on a repeater
    # at the channel's mouth on the band's side, so that the branch's wire
    # through the macro row carries one load
    if {$::CLOCK_OUTER_REPEATER && $band ne "middle"} {
        set outer [add_driver clock_branch_${band}_repeater $::CLOCK_LEAF_ROOT_CELL $loads \
                       [list $::channel_x [channel_mouth $band middle]]]
        set loads [list [input_pin $outer]]
    }
    set branch [add_driver clock_branch_$band $::CLOCK_TRUNK_CELL $loads [dict get $places ${band}_branch]]
    dict set branch_loads $band [input_pin $branch]
}

# Three trunk inverters side by side at the split point and the root at
# the pin behind its small entry inverter. The root's net carries the trunk
# alone, and the test clock mux takes its clock from the pin through two
# small inverters of its own.
set trunk_loads {}
foreach band {north middle south} {
    set trunk [add_driver clock_trunk_$band $::CLOCK_TRUNK_CELL [list [dict get $branch_loads $band]] \
                   [dict get $places trunk]]
    lappend trunk_loads [input_pin $trunk]
}
# Where the controller is placed far from the clock pins, the test clock
# mux is moved beside the root, so that core_clk and ring_clk reach it
# over short wires and the mux drives the ring domain's tree.
if {$::CLOCK_MUX_AT_PIN} {
    lassign [dict get $places root] x y
    $mux setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
    $mux setPlacementStatus PLACED
}
set mux_place [lmap value [$mux getLocation] {to_microns $value}]
set mux_driver [add_driver clock_mux_drive $::CLOCK_MUX_DRIVE_CELL $mux_pins $mux_place]
set mux_driver [add_driver clock_mux_entry $::CLOCK_MUX_DRIVE_CELL [list [input_pin $mux_driver]] $mux_place]
set root [add_driver clock_root $::CLOCK_TRUNK_CELL $trunk_loads [dict get $places root]]
add_driver clock_root_entry $::CLOCK_ROOT_ENTRY_CELL [list [input_pin $root]] [dict get $places root]
global_connect

# The test clock mux's output feeds the ring domain
lappend leaf_nets [output_net $mux]

# ---------------------------------------------------------------
# Leaf trees
# ---------------------------------------------------------------

# The tree builder drives its inner nets up to the clock-path transition
# limit on placement estimates, and routing detours then carried edges to
# within a picosecond of the 0.25 ns limit (run 12, runs 13 and 14). The
# leaf trees are built to a tighter edge; cts.tcl reads the constraints
# again after the tree, which restores the limit.
set_max_transition -clock_path $::CLOCK_BUILD_SLEW [all_clocks]
puts "clock structure: leaf trees on [join $leaf_nets {, }]"
clock_tree_synthesis -buf_list $::CLOCK_BUFFERS \
                     -clk_nets $leaf_nets \
                     {*}$::CLOCK_LEAF_OPTIONS \
                     {*}$::CTS_OPTIONS

foreach {gate strays} $stray_gates {
    foreach stray $strays {
        [$stray findITerm A] disconnect
        [$stray findITerm A] connect [$block findNet [output_net $gate]]
    }
}

# ---------------------------------------------------------------
# Balance
# ---------------------------------------------------------------

# Each leaf tree's root is delayed at its branch point until its sinks'
# mean arrival at the slow corner lies within a step of the latest tree's.
source [file join [file dirname [info script]] clock_balance.tcl]
set_propagated_clock [all_clocks]
set target ""
for {set pass 1} {$pass <= $::CLOCK_BALANCE_PASSES} {incr pass} {
    estimate_parasitics -placement
    set touched [balance_pass tree_$pass $target]
    set target $::balance_target
    if {![llength $touched]} {
        break
    }
}
set delay_cells 0
foreach inst [$block getInsts] {
    if {[string match clock_delay_* [$inst getName]]} {
        incr delay_cells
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
