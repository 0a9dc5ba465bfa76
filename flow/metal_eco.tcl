# ---------------------------------------------------------------
# metal_eco.tcl : twiddles-loaded flag wired from spare cells
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
source [file join [file dirname [info script]] settings_metal.tcl]

# ---------------------------------------------------------------
# Modes and scenes
# ---------------------------------------------------------------

proc scene_of {mode corner} {
    if {$mode eq [lindex [dict keys $::ECO_MODES] 0]} {
        return $corner
    }
    return ${mode}_$corner
}

proc read_modes {slow_spef fast_spef} {
    set first 1
    dict for {mode sdc} $::ECO_MODES {
        set_mode $mode
        read_constraints $sdc
        set_propagated_clock [all_clocks]
        if {$first} {
            read_spef -corner slow $slow_spef
            read_spef -corner fast $fast_spef
            read_spef -name slow_extracted $slow_spef
            read_spef -name fast_extracted $fast_spef
            set first 0
            continue
        }
        define_scene [scene_of $mode slow] -mode $mode -liberty [list $::SLOW_LIB $::SRAM_LIB] -spef slow_extracted
        define_scene [scene_of $mode fast] -mode $mode -liberty [list $::FAST_LIB $::SRAM_LIB] -spef fast_extracted
    }
    set_mode [lindex [dict keys $::ECO_MODES] 0]
}

read_db $::METAL_INPUT
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set ::CORE_PERIOD      $::ECO_PERIOD
set ::clock_tree_built 1
read_modes $::METAL_SLOW_SPEF $::METAL_FAST_SPEF

# ---------------------------------------------------------------
# Timing of the routed change
# ---------------------------------------------------------------

# Setup at the slow corner and hold at the fast one in every mode, against
# the ECO's margin; any miss stops the stage.
proc mode_slacks {} {
    set slacks {}
    foreach mode [dict keys $::ECO_MODES] {
        dict set slacks $mode [list [expr {1e9 * [sta::worst_slack_scene [sta::find_scene [scene_of $mode slow]] max]}] \
                                    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene [scene_of $mode fast]] min]}]]
    }
    return $slacks
}

# Setup in each mode may not fall below the ECO revision's own figure by
# more than the tolerance, nor below the ECO's margin in the first mode
# where the revision held it; hold stays positive. The sign-off judges the
# margin on its own extraction.
if {$::METAL_STEP eq "timing"} {
    set channel [open $::LAYOUT_DIR/metal_input_timing.txt]
    set input [read $channel]
    close $channel
    set failed {}
    set report [open $::LAYOUT_DIR/metal_timing.txt w]
    dict for {mode slacks} [mode_slacks] {
        lassign $slacks setup hold
        lassign [dict get $input $mode] input_setup input_hold
        set floor [expr {$input_setup - $::METAL_SLACK_TOLERANCE}]
        if {$mode eq [lindex [dict keys $::ECO_MODES] 0]} {
            set floor [expr {min($::ECO_SETUP_MARGIN, $floor)}]
        }
        puts $report [format "%-8s setup_ss %8.4f ns (ECO revision %8.4f, floor %8.4f)  hold_ff %8.4f ns (ECO revision %8.4f)" \
                          $mode $setup $input_setup $floor $hold $input_hold]
        if {$setup < $floor || $hold < 0.0} {
            lappend failed $mode
        }
    }
    set new_nets [get_nets -quiet [concat metal_* [lmap name [dict values $::METAL_NET_NAMES] {string map {[ \\[ ] \\]} $name}]]]
    foreach inst [[ord::get_db_block] getInsts] {
        set clock [$inst findITerm CLK]
        if {[string match ${::SPARE_PREFIX}* [$inst getName]] && $clock ne "NULL"
            && ![string match ${::SPARE_PREFIX}* [[$clock getNet] getName]]} {
            set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
            puts $report [format "clock pin %s on %s slew %.3f ns at ss" [get_full_name $pin] [[$clock getNet] getName] \
                              [get_property $pin slew_max]]
        }
    }

    # Every pin of a touched net within the constraints' transition limit
    set channel [open $::LAYOUT_DIR/metal_record.txt]
    set touched_names {}
    set reading 0
    foreach line [split [read $channel] \n] {
        if {[string match "touched nets*" $line]} {
            set reading 1
        } elseif {$reading && [string match "  *" $line]} {
            lappend touched_names [string trim $line]
        } else {
            set reading 0
        }
    }
    close $channel
    if {![llength $touched_names]} {
        error "metal: the record lists no touched nets"
    }
    set worst_pin ""
    set worst_slew 0.0
    foreach name $touched_names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "metal: touched net $name is not in the database"
        }
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            if {[llength $pin] && [get_property $pin slew_max] > $worst_slew} {
                set worst_slew [get_property $pin slew_max]
                set worst_pin [get_full_name $pin]
            }
        }
    }
    puts $report [format "touched nets %d, worst pin slew %.3f ns at ss at %s (limit %.2f ns)" \
                      [llength $touched_names] $worst_slew $worst_pin $::METAL_MAX_SLEW]
    if {$worst_slew > $::METAL_MAX_SLEW} {
        lappend failed "transition"
    }
    close $report
    puts [read [open $::LAYOUT_DIR/metal_timing.txt]]
    report_checks -path_delay min -scenes [lmap mode [dict keys $::ECO_MODES] {scene_of $mode fast}] \
        -through $new_nets -format full_clock_expanded -digits 3
    if {[llength $failed] > 0} {
        error "metal: timing missed in [join $failed {, }]"
    }
    exit
}

set channel [open $::LAYOUT_DIR/metal_input_timing.txt w]
puts $channel [mode_slacks]
close $channel

# ---------------------------------------------------------------
# Registers of the released netlist
# ---------------------------------------------------------------

# Synthesis appends a cell suffix after '$' to a register's name.
# Database names escape brackets; the plain names find them.
set registers [dict create]
set instances [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    dict set instances $name $inst
    set base [lindex [split $name \$] 0]
    if {$base ne $name} {
        dict set registers $base $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "metal: no register $name in the database"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "metal: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Existing nets of the change, each by the register that drives or reads it
set nets [dict create]
dict for {symbol spec} $::METAL_EXISTING_NETS {
    lassign $spec name pin
    dict set nets $symbol [pin_net [register $name] $pin]
}
set out_flop [register $::METAL_CHANGED_REGISTER]

# ---------------------------------------------------------------
# Spare inventory
# ---------------------------------------------------------------

# A spare is unused while every input sits on its group's tie net and its
# output drives nothing.
proc spare_type {inst} {
    regsub {^[^_]+_g[0-9]+_} [$inst getName] {} kind
    regsub {_[0-9]+$} $kind {} type
    regsub {^flop[0-9]+$} $type flop type
    return $type
}

proc unused {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL" || ![string match ${::SPARE_PREFIX}*_low [$net getName]]} {
                return 0
            }
        } elseif {$net ne "NULL"} {
            return 0
        }
    }
    return 1
}

set spares [dict create]
foreach inst [$block getInsts] {
    if {[string match ${::SPARE_PREFIX}g* [$inst getName]] && ![string match *_tie [$inst getName]]} {
        dict lappend spares [spare_type $inst] $inst
    }
}

# ---------------------------------------------------------------
# Spares for the change
# ---------------------------------------------------------------

# Each cell takes the unused spare of its type with the least wire to what
# it joins: for an existing net, its nearest pin, since the router taps
# the net there, and for a cell of the change, that cell. A net's centroid
# led a spare away from short taps into a long, weakly driven wire on
# another placement. The first pass goes in the change's order; the next
# ones choose each cell again with all others placed, until none moves.
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [location [$iterm getInst]]
    }
    return $points
}

proc nearest_point {points here} {
    set best 1e12
    foreach point $points {
        set best [expr {min($best, [distance $point $here])}]
    }
    return $best
}

# The cell's links as lists of points: each one costs the distance to its
# nearest point.
proc cell_links {name pins} {
    set links {}
    dict for {pin symbol} $pins {
        if {[dict exists $::nets $symbol]} {
            set net [dict get $::nets $symbol]
            if {[llength [$net getITerms]] <= $::METAL_REFERENCE_FANOUT} {
                lappend links [net_points $net]
            }
        }
        dict for {other other_at} $::placed_at {
            if {$other eq $name} {
                continue
            }
            set other_pins [lindex [lsearch -inline -index 0 $::METAL_CELLS $other] 2]
            if {$symbol in [dict values $other_pins]} {
                lappend links [list $other_at]
            }
        }
    }
    if {$name eq $::METAL_CHANGED_REGISTER_INPUT} {
        lappend links [list [location $::out_flop]]
    }
    return $links
}

proc link_cost {links here} {
    set cost 0.0
    foreach points $links {
        set cost [expr {$cost + [nearest_point $points $here]}]
    }
    return $cost
}

proc free_spare {inst} {
    expr {![dict exists $::taken [$inst getName]] && [unused $inst]}
}

proc cheapest_spare {type links} {
    set best {}
    set best_cost 1e12
    foreach inst [dict get $::spares $type] {
        if {![free_spare $inst]} {
            continue
        }
        set cost [link_cost $links [location $inst]]
        if {$cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "metal: no unused spare $type left"
    }
    return $best
}

# The two flops of one group, costed at the first
proc cheapest_flop_pair {links} {
    set best {}
    set best_cost 1e12
    foreach first [dict get $::spares flop] {
        if {![string match *_flop0 [$first getName]]} {
            continue
        }
        set second [$::block findInst [string map {_flop0 _flop1} [$first getName]]]
        if {![free_spare $first] || ![free_spare $second]} {
            continue
        }
        set cost [link_cost $links [location $first]]
        if {$cost < $best_cost} {
            set best [list $first $second]
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "metal: no unused pair of spare flops left"
    }
    return $best
}

proc choose_cell {cell} {
    lassign $cell name type pins
    set links [cell_links $name $pins]
    if {[llength $links] == 0} {
        error "metal: cell $name joins nothing placed yet"
    }
    if {$type eq "flop_pair"} {
        set pair [cheapest_flop_pair $links]
        foreach inst $pair half {first second} {
            dict set ::taken [$inst getName] 1
            dict set ::chosen ${name}_$half $inst
        }
        dict set ::placed_at $name [location [lindex $pair 0]]
        return [[lindex $pair 0] getName]
    }
    set inst [cheapest_spare $type $links]
    dict set ::taken [$inst getName] 1
    dict set ::chosen $name $inst
    dict set ::placed_at $name [location $inst]
    return [$inst getName]
}

proc release_cell {cell} {
    lassign $cell name type
    set halves [list ""]
    if {$type eq "flop_pair"} {
        set halves {_first _second}
    }
    foreach half $halves {
        dict unset ::taken [[dict get $::chosen $name$half] getName]
        dict unset ::chosen $name$half
    }
    dict unset ::placed_at $name
}

set taken  [dict create]
set chosen [dict create]
set placed_at [dict create]
foreach cell $::METAL_CELLS {
    choose_cell $cell
}
for {set pass 2} {$pass <= 6} {incr pass} {
    set moved 0
    foreach cell $::METAL_CELLS {
        lassign $cell name type
        set before [[dict get $chosen [expr {$type eq "flop_pair" ? "${name}_first" : $name}]] getName]
        release_cell $cell
        if {[choose_cell $cell] ne $before} {
            incr moved
        }
    }
    puts "metal: choice pass $pass moved $moved cells"
    if {$moved == 0} {
        break
    }
}
if {$moved != 0} {
    error "metal: the spares' choice still moved $moved cells after six passes"
}

# ---------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------

# The cells from a clock net's driver back to its source: the clock port,
# or the test clock mux for the ring domain
proc leaf_path {net} {
    set cells {}
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [list $cells [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]]
        }
        set inst [$driver getInst]
        lappend cells $inst
        if {[string match $::CLOCK_MUX_CELLS [[$inst getMaster] getName]]} {
            return [list $cells mux]
        }
        set input {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {GATE SCE}} {
                lappend input [$iterm getNet]
            }
        }
        if {[llength $input] != 1} {
            return [list $cells ""]
        }
        set net [lindex $input 0]
    }
}

proc delay_cells {cells} {
    set delays {}
    foreach inst $cells {
        if {[string match *dly* [[$inst getMaster] getName]] || [string match clock_delay_* [$inst getName]]
            || [string match eco_skew_* [$inst getName]]} {
            lappend delays [$inst getName]
        }
    }
    return $delays
}

# A leaf qualifies when its path holds no clock gate and no delay cell of
# its own: the only delay cells allowed are those on the path of the
# domain's reference register, which balance a whole region and which the
# registers that the new flop talks to share with it.
proc qualifies {net domain} {
    lassign [leaf_path $net] cells source
    foreach inst $cells {
        if {[string match $::CLOCK_GATE_CELLS [[$inst getMaster] getName]]} {
            return 0
        }
    }
    if {[delay_cells $cells] ne [dict get $::reference_delays $domain]} {
        return 0
    }
    if {$domain eq "core"} {
        return [expr {$source eq $::CLOCK_PORT}]
    }
    return [expr {$source eq "mux"}]
}

set reference_delays [dict create]
set reference_lines {}
dict for {domain name} $::METAL_CLOCK_REFERENCE {
    set net [pin_net [register $name] CLK]
    lassign [leaf_path $net] cells source
    foreach inst $cells {
        if {[string match $::CLOCK_GATE_CELLS [[$inst getMaster] getName]]} {
            error "metal: the $domain reference $name is behind a clock gate"
        }
    }
    dict set reference_delays $domain [delay_cells $cells]
    lappend reference_lines [format "%-5s reference %s on %s, delay cells shared: %s" $domain $name [$net getName] \
                                 [expr {[llength [delay_cells $cells]] ? [join [delay_cells $cells] ", "] : "none"}]]
}

# Leaf nets: nets that drive register clock pins from a clock buffer
set leaves [dict create]
foreach inst [$block getInsts] {
    if {[string match ${::SPARE_PREFIX}* [$inst getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![regexp {__s?e?df} [[$inst getMaster] getName]]} {
        continue
    }
    dict set leaves [[$clock getNet] getName] [$clock getNet]
}

proc worst_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            if {[llength $pin]} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    return $worst
}

# The qualifying leaf with the nearest sink to the flop and slew to spare
proc choose_leaf {flop domain} {
    set here [location $flop]
    set best {}
    set best_distance 1e12
    dict for {name net} $::leaves {
        set nearest 1e12
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set nearest [expr {min($nearest, [distance [location [$iterm getInst]] $here])}]
            }
        }
        if {$nearest >= $best_distance || ![qualifies $net $domain]} {
            continue
        }
        if {[worst_sink_slew $net] > $::METAL_LEAF_SLEW} {
            continue
        }
        set best $net
        set best_distance $nearest
    }
    if {$best eq ""} {
        error "metal: no qualifying $domain leaf for [$flop getName]"
    }
    return $best
}

# ---------------------------------------------------------------
# Edits
# ---------------------------------------------------------------

global_route -start_incremental

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# A spare's inputs leave the tie net; its dont-touch is lifted for the
# edit and set again after it.
set held_nets [dict create]
proc release_net {net} {
    if {[$net isDoNotTouch]} {
        dict set ::held_nets [$net getName] 1
        $net setDoNotTouch 0
    }
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        release_net $old
        $iterm disconnect
    }
    release_net $net
    $iterm connect $net
    touch $net
}

proc new_net {symbol} {
    if {[dict exists $::nets $symbol]} {
        return [dict get $::nets $symbol]
    }
    set name [expr {[dict exists $::METAL_NET_NAMES $symbol] ? [dict get $::METAL_NET_NAMES $symbol] : "metal_$symbol"}]
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "metal: net $name exists already"
    }
    dict set ::nets $symbol $net
    return $net
}

set flops {}
foreach cell $::METAL_CELLS {
    lassign $cell name type pins domain
    set cell_insts [expr {$type eq "flop_pair" ? [list [dict get $chosen ${name}_first] [dict get $chosen ${name}_second]] \
                                                : [list [dict get $chosen $name]]}]
    foreach inst $cell_insts {
        $inst setDoNotTouch 0
    }
    if {$type eq "flop_pair"} {
        lassign $cell_insts first second
        dict with pins {
            connect_pin $first  D [new_net $D]
            connect_pin $first  Q [new_net $Q_first]
            connect_pin $second D [new_net $Q_first]
            connect_pin $second Q [new_net $Q_second]
        }
        lappend flops [list $first $domain] [list $second $domain]
        continue
    }
    dict for {pin symbol} $pins {
        set net [expr {[dict exists $nets $symbol] ? [dict get $nets $symbol] : [new_net $symbol]}]
        connect_pin [dict get $chosen $name] $pin $net
    }
    if {$type eq "flop"} {
        lappend flops [list [dict get $chosen $name] $domain]
    }
}

# The changed register reads the new logic in place of its old input.
connect_pin $out_flop D [dict get $nets $::METAL_CHANGED_REGISTER_NET]

# Clocks and resets of the used flops
set reset_nets [dict create core [dict get $nets core_reset] ring [dict get $nets ring_reset]]
set leaf_lines {}
set ::metal_new_sinks {}
foreach entry $flops {
    lassign $entry flop domain
    set leaf [choose_leaf $flop $domain]
    lappend leaf_lines [format "%-22s %-5s leaf %s, %d sinks, worst slew %.3f ns at ss before" \
                            [$flop getName] $domain [$leaf getName] [llength [$leaf getITerms]] [worst_sink_slew $leaf]]
    connect_pin $flop CLK $leaf
    connect_pin $flop RESET_B [dict get $reset_nets $domain]
    lappend ::metal_new_sinks [$flop getName]/CLK
}

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

# Chains from scan-in to scan-out, one line each: index, class, length,
# flops. A used flop goes in front of the nearest flop of a chain of its
# class, taking that flop's scan input and driving it; the synchronizer's
# pair goes in whole, so no chain ends on its first stage.
set chains {}
set channel [open $::METAL_CHAINS_IN]
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lappend chains $line
}
close $channel

proc insert_in_chain {new_flops class} {
    set here [location [lindex $new_flops 0]]
    set best {}
    set best_distance 1e12
    set chain_index 0
    foreach chain $::chains {
        if {[lindex $chain 1] eq $class} {
            set position 0
            foreach name [lrange $chain 3 end] {
                set d [distance [location [dict get $::instances $name]] $here]
                if {$d < $best_distance} {
                    set best [list $chain_index $position $name]
                    set best_distance $d
                }
                incr position
            }
        }
        incr chain_index
    }
    lassign $best chain_index position name
    set next [dict get $::instances $name]
    set link [pin_net $next SCD]
    set enable [pin_net $next SCE]
    foreach flop $new_flops {
        connect_pin $flop SCD $link
        connect_pin $flop SCE $enable
        set link [pin_net $flop Q]
    }
    connect_pin $next SCD $link

    set chain [lindex $::chains $chain_index]
    set members [lrange $chain 3 end]
    set members [linsert $members $position {*}[lmap flop $new_flops {string map {\\ ""} [$flop getName]}]]
    lset ::chains $chain_index [join [list [lindex $chain 0] $class [llength $members] {*}$members] " "]
    return [format "chain %d (%s): %s in front of %s, %.0f um away" [lindex $chain 0] $class \
                [join [lmap flop $new_flops {$flop getName}] " and "] $name $best_distance]
}

set scan_lines {}
foreach group $::METAL_SCAN_GROUPS {
    lassign $group class members
    set group_flops {}
    foreach member $members {
        lappend group_flops [dict get $chosen $member]
    }
    lappend scan_lines [insert_in_chain $group_flops $class]
}

set channel [open $::METAL_CHAINS_OUT w]
puts $channel "# chain class length, then the flops from scan_in to scan_out"
puts $channel [join $chains \n]
close $channel

# Used spares and lifted nets are held again, as they were.
dict for {name inst} $chosen {
    if {![string match *_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach name [dict keys $held_nets] {
    [$block findNet $name] setDoNotTouch 1
}

# ---------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------

set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "metal: wires of $destroyed nets taken up, [dict size $touched] nets touched"

global_route -end_incremental -congestion_report_file $::LAYOUT_DIR/metal_congestion.rpt
detailed_route -output_drc $::LAYOUT_DIR/metal_drc.rpt -verbose 1
check_antennas
global_connect
check_placement -verbose

# ---------------------------------------------------------------
# Record
# ---------------------------------------------------------------

set record [open $::LAYOUT_DIR/metal_record.txt w]
puts $record "spares used"
dict for {name inst} $chosen {
    puts $record [format "  %-24s %-22s %-28s at %s" $name [$inst getName] [[$inst getMaster] getName] [location $inst]]
}
puts $record "clock leaves"
foreach line [concat $reference_lines $leaf_lines] {
    puts $record "  $line"
}
puts $record "scan"
foreach line $scan_lines {
    puts $record "  $line"
}
puts $record "spares left by type"
dict for {type members} $spares {
    set left 0
    foreach inst $members {
        incr left [unused $inst]
    }
    puts $record [format "  %-6s %4d of %4d" $type $left [llength $members]]
}
set core [$block getCoreArea]
set by_region [dict create]
dict for {type members} $spares {
    foreach inst $members {
        lassign [location $inst] x y
        set key [format "%d %d" [expr {int(($x - [$core xMin] / double($dbu)) / $::SPARE_REGION)}] \
                                [expr {int(($y - [$core yMin] / double($dbu)) / $::SPARE_REGION)}]]
        if {![dict exists $by_region $key]} {
            dict set by_region $key {0 0}
        }
        lassign [dict get $by_region $key] used left
        if {[unused $inst]} {
            incr left
        } else {
            incr used
        }
        dict set by_region $key [list $used $left]
    }
}
puts $record "spares by region (column row, $::SPARE_REGION um): used left"
foreach key [lsort -dictionary [dict keys $by_region]] {
    puts $record [format "  %-8s %3d %4d" $key {*}[dict get $by_region $key]]
}
puts $record "touched nets [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $record "  $name"
}
close $record
puts [read [open $::LAYOUT_DIR/metal_record.txt]]

write_db  $::LAYOUT_DIR/metal_edit.odb
write_def $::LAYOUT_DIR/metal_edit.def
