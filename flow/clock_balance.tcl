# ---------------------------------------------------------------
# clock_balance.tcl : delay cells at the core_clk tree's branch points
# ---------------------------------------------------------------

# Sourced by clock_structure.tcl after the leaf trees are built, on
# placement estimates, and by route.tcl on the routed tree's extracted
# parasitics. The structure's cells are found by their names: region roots
# clock_region_*, the roots of gated flops in another band clock_gated_*
# with their entry buffers, delay cells clock_delay_*, and by cell type the
# clock gates and the test clock mux.

proc balance_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc balance_is_gate {inst} {
    return [string match $::CLOCK_GATE_CELLS [[$inst getMaster] getName]]
}

# A gate that drives one SRAM clock pin alone is part of that pin's sink
proc balance_is_macro_gate {inst} {
    if {![balance_is_gate $inst]} {
        return 0
    }
    set net [balance_output_net $inst]
    if {$net eq "NULL"} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return [expr {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]}]
}

# Roots of the leaf trees
proc balance_roots {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {([string match clock_region_* $name] && ![string match *_macros $name] && ![string match *_gates $name])
            || ([balance_is_gate $inst] && ![balance_is_macro_gate $inst])
            || ([string match clock_gated_* $name] && ![string match *_entry $name]
                && ![string match *_repeater $name])} {
            lappend roots $inst
        }
    }
    return $roots
}

# SRAM clock pins lie far apart at the ends of long wires, so each is
# balanced on its own, with its delay cells right in front of it
proc balance_macro_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# A tree's root by its name: an instance, or an SRAM clock pin (inst/pin)
proc balance_object {name} {
    set block [ord::get_db_block]
    if {[string match */* $name]} {
        set slash [string last / $name]
        return [[$block findInst [string range $name 0 [expr {$slash - 1}]]] \
                    findITerm [string range $name [expr {$slash + 1}] end]]
    }
    return [$block findInst $name]
}

proc balance_is_pin {name} {
    return [string match */* $name]
}

# The test clock mux: the mux cell whose output carries a clock
proc balance_mux {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::CLOCK_MUX_CELLS [[$inst getMaster] getName]]} {
            set net [balance_output_net $inst]
            if {$net ne "NULL" && [sta::is_clock [sta::db_to_sta_pin [$net getFirstOutput]]]} {
                return $inst
            }
        }
    }
    error "clock balance: no test clock mux"
}

# Clock inputs of the mux: core_clk's comes through the structure's own
# inverters (clock_mux_*), ring_clk's from its port
proc balance_mux_inputs {mux} {
    set core ""
    set ring ""
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        set pin [sta::db_to_sta_pin $iterm]
        if {$driver ne "NULL" && ([string match clock_mux_* [[$driver getInst] getName]]
                                  || [string match clock_delay_* [[$driver getInst] getName]])} {
            set core $iterm
        } elseif {[sta::is_clock $pin] && [llength [[$iterm getNet] getBTerms]]} {
            set ring $iterm
        }
    }
    if {$core eq "" || $ring eq ""} {
        error "clock balance: the test clock mux's clock inputs are not found"
    }
    return [list $core $ring]
}

# The pin in front of which a tree's delay cells go
proc balance_entry {inst} {
    set block [ord::get_db_block]
    if {[string match *dbITerm* $inst]} {
        return $inst
    }
    if {[balance_is_gate $inst]} {
        return [$inst findITerm CLK]
    }
    if {[string match clock_gated_* [$inst getName]]} {
        return [[$block findInst [$inst getName]_entry] findITerm A]
    }
    if {[string match $::CLOCK_MUX_CELLS [[$inst getMaster] getName]]} {
        return [lindex [balance_mux_inputs $inst] 0]
    }
    return [$inst findITerm A]
}

# Delay cells in front of an entry, nearest first
proc balance_delay_chain {iterm} {
    set chain {}
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
            return $chain
        }
        lappend chain [$driver getInst]
        set iterm [[$driver getInst] findITerm A]
    }
}

# Register and macro clock pins of a tree, through the tree builder's
# buffers; another root's tree is left to that root
proc balance_sinks {inst} {
    set sinks {}
    set pending [list [balance_output_net $inst]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match clock_gated_* [$load getName]]} {
                continue
            }
            if {[string match sky130_fd_sc_hd__clkbuf* [[$load getMaster] getName]]} {
                set next [balance_output_net $load]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } else {
                lappend sinks [sta::db_to_sta_pin $iterm]
            }
        }
    }
    return $sinks
}

proc balance_mean {pins} {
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
        error "clock balance: a leaf tree has no timed sinks"
    }
    return [expr {$sum / $count}]
}

proc balance_arrival {iterm} {
    return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# Mean late arrival of each tree at the slow corner. In test mode core_clk
# reaches the ring domain through the mux's other input: its arrival there
# plus the ring tree's latency behind the mux, as ring_clk sees it, stands
# for the ring domain.
proc balance_means {} {
    set means [dict create]
    foreach inst [balance_roots] {
        dict set means [$inst getName] [balance_mean [balance_sinks $inst]]
    }
    foreach iterm [balance_macro_pins] {
        dict set means [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [balance_arrival $iterm]
    }
    set mux [balance_mux]
    lassign [balance_mux_inputs $mux] core ring
    set ring_latency [expr {[balance_mean [balance_sinks $mux]] - [balance_arrival $ring]}]
    dict set means [$mux getName] [expr {[balance_arrival $core] + $ring_latency}]
    return $means
}

# Mean late arrival of one tree, as balance_means gives it
proc balance_mean_of {inst} {
    if {[string match *dbITerm* $inst]} {
        return [balance_arrival $inst]
    }
    if {[string match $::CLOCK_MUX_CELLS [[$inst getMaster] getName]]} {
        lassign [balance_mux_inputs $inst] core ring
        set ring_latency [expr {[balance_mean [balance_sinks $inst]] - [balance_arrival $ring]}]
        return [expr {[balance_arrival $core] + $ring_latency}]
    }
    return [balance_mean [balance_sinks $inst]]
}

# Slowest edge at the loads of a cell's output, in ns
proc balance_output_slew {inst} {
    set worst 0.0
    set net [balance_output_net $inst]
    if {$net eq "NULL"} {
        return $worst
    }
    foreach iterm [$net getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        foreach edge {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $edge]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# Sizes that a tree's own root may take: the gates' and buffers' families
proc balance_root_sizes {inst} {
    set kind [[$inst getMaster] getName]
    foreach family $::CLOCK_ROOT_SIZES {
        if {$kind in $family} {
            return $family
        }
    }
    return {}
}

# Delay of one cell where it stands
proc balance_cell_delay {inst} {
    return [expr {[balance_arrival [$inst findITerm X]] - [balance_arrival [$inst findITerm A]]}]
}

# Delay of each kind of delay cell: the median of those that stand, else
# the settings' first guess
proc balance_cell_delays {} {
    set delays [dict create {*}$::CLOCK_DELAY_CELLS]
    set measured [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_delay_* [$inst getName]]} {
            dict lappend measured [[$inst getMaster] getName] [balance_cell_delay $inst]
        }
    }
    dict for {cell values} $measured {
        set values [lsort -real $values]
        dict set delays $cell [lindex $values [expr {[llength $values] / 2}]]
    }
    return $delays
}

# A delay cell taken out: its loads go back onto its input net
proc balance_remove {inst} {
    set block [ord::get_db_block]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return $input
}

# A change that leaves the gap to the target smaller than the best so far.
# One that would carry the tree past the target by more than a step is left
# out: the delay of a cell where it comes to stand is only foretold, and a
# tree pushed too far may not come back in the rounds after routing.
proc balance_better {gap left best} {
    if {$left * $gap < 0 && abs($left) > $::CLOCK_BALANCE_STEP} {
        return 0
    }
    return [expr {abs($left) < abs($best)}]
}

# A delay cell put in front of an entry, beside it; returns its nets
proc balance_insert {entry cell} {
    set block [ord::get_db_block]
    set box [$entry getBBox]
    set micron [$block getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    set added [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [list [sta::db_to_sta_pin $entry]] \
                                        -location $location -buffer_name clock_delay_ -net_name clock_delay_net_]]
    lappend ::balance_changed $added
    return [list [[$added findITerm A] getNet] [[$added findITerm X] getNet]]
}

# One pass. Each tree further from the target than the step gets the one
# change that brings it closest: a delay cell put in at its entry, or one of
# the cells in front of it swapped for another kind or taken out. A change
# is made only if it brings the tree closer by a step. The target is the
# latest tree that has no delay cell, whose latency is the structure's own.
# Returns the nets whose pins changed, and leaves the cells put in or
# swapped in balance_changed.
proc balance_pass {label {target ""}} {
    set ::balance_changed {}
    set block  [ord::get_db_block]
    set means  [balance_means]
    set delays [balance_cell_delays]
    if {$target eq ""} {
        set floors {}
        dict for {name mean} $means {
            set floor $mean
            foreach cell [balance_delay_chain [balance_entry [balance_object $name]]] {
                set floor [expr {$floor - [balance_cell_delay $cell]}]
            }
            lappend floors $floor
        }
        set target [tcl::mathfunc::max {*}$floors]
    }
    set ::balance_target $target
    set touched {}
    dict for {name mean} $means {
        set inst  [balance_object $name]
        set entry [balance_entry $inst]
        set chain [balance_delay_chain $entry]
        set gap   [expr {$target - $mean}]
        puts [format "clock balance %s: %-50s mean %.3f ns, %+.3f ns to the target %.3f ns, %d delay cells" \
                  $label $name $mean $gap $target [llength $chain]]
        if {abs($gap) <= $::CLOCK_BALANCE_STEP} {
            continue
        }

        # An inverter's clock input is too heavy for the weak delay cells.
        # An SRAM clock pin is light, but a long delay cell's own output edge
        # is slow (0.247 ns at the pin in a build that let one drive it), so
        # the cell next to the pin is a strong one and the long delay cells
        # stand behind it, where new cells of a pin's chain go in. Behind a
        # gate of the pin's own they stand between the gate and the pin, so
        # that they stop with the pin's clock.
        set strong [dict filter $delays script {cell delay} {expr {$cell in $::CLOCK_DELAY_STRONG_CELLS}}]
        set usable $delays
        set master [[$entry getInst] getMaster]
        set at_pin [$master isBlock]
        if {[string match *clkinv* [$master getName]] || ($at_pin && ![llength $chain])} {
            set usable $strong
        }
        set insert_at $entry
        if {$at_pin && [llength $chain]} {
            set insert_at [[lindex $chain end] findITerm A]
        }

        # Swaps keep the wires, so each is timed where it stands before one
        # is kept: the nearest delay cell's kind, or the size of the root or
        # of the leaf tree's first buffers, as long as the edges that it
        # drives stay sharp
        set trials {}
        if {[llength $chain]} {
            set nearest [lindex $chain 0]
            foreach candidate [dict keys [expr {$at_pin ? $strong : $usable}]] {
                lappend trials $nearest $candidate
            }
        }
        if {[balance_is_pin $name]} {
            set firsts {}
        } else {
            foreach candidate [balance_root_sizes $inst] {
                lappend trials $inst $candidate
            }
            set firsts [[balance_output_net $inst] getITerms]
        }
        foreach iterm $firsts {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && ![string match clock_* [$load getName]]} {
                foreach candidate [balance_root_sizes $load] {
                    lappend trials $load $candidate
                }
            }
        }
        set best_trial {}
        set best_left $gap
        foreach {cell candidate} $trials {
            set kind [[$cell getMaster] getName]
            if {$candidate eq $kind} {
                continue
            }
            replace_cell [sta::db_to_sta_inst $cell] $candidate
            set trial_left [expr {$target - [balance_mean_of $inst]}]
            set trial_slew [balance_output_slew $cell]
            replace_cell [sta::db_to_sta_inst $cell] $kind
            if {abs($trial_left) < abs($best_left) && $trial_slew <= $::CLOCK_BALANCE_SLEW} {
                set best_trial [list $cell $candidate]
                set best_left $trial_left
            }
        }
        if {[llength $best_trial] && abs($best_left) <= abs($gap) - $::CLOCK_BALANCE_STEP} {
            lassign $best_trial cell candidate
            puts [format "clock balance %s: %-50s %s becomes %s, leaving %+.3f ns" $label $name \
                      [$cell getName] $candidate $best_left]
            foreach iterm [$cell getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend touched [$iterm getNet]
                }
            }
            replace_cell [sta::db_to_sta_inst $cell] $candidate
            lappend ::balance_changed $cell
            continue
        }

        # The change that leaves the smallest gap
        set best [list none ""]
        set left $gap
        dict for {candidate delay} $usable {
            if {[balance_better $gap [expr {$gap - $delay}] $left]} {
                set best [list insert $candidate]
                set left [expr {$gap - $delay}]
            }
        }
        # A swap scales the cell's own delay where it stands by the ratio of
        # the two kinds' delays, and may come with one more cell at the entry
        # (behind the chain at a pin)
        foreach cell $chain {
            set current [balance_cell_delay $cell]
            # At a pin, the nearest cell goes only if a strong one follows
            set removable 1
            if {$at_pin && $cell eq [lindex $chain 0]} {
                set next [lindex $chain 1]
                set removable [expr {$next ne "" && [[$next getMaster] getName] in $::CLOCK_DELAY_STRONG_CELLS}]
            }
            if {$removable && abs($gap + $current) < abs($left)} {
                set best [list remove $cell]
                set left [expr {$gap + $current}]
            }
            set kind [[$cell getMaster] getName]
            set scale [expr {$current / [dict get $delays $kind]}]
            set kinds [expr {$at_pin && $cell eq [lindex $chain 0] ? $strong : $usable}]
            dict for {candidate delay} $kinds {
                if {$candidate eq $kind} {
                    continue
                }
                set change [expr {$scale * $delay - $current}]
                if {[balance_better $gap [expr {$gap - $change}] $left]} {
                    set best [list swap [list $cell $candidate]]
                    set left [expr {$gap - $change}]
                }
                dict for {added extra} $usable {
                    if {[balance_better $gap [expr {$gap - $change - $extra}] $left]} {
                        set best [list swap [list $cell $candidate $added]]
                        set left [expr {$gap - $change - $extra}]
                    }
                }
            }
        }
        puts [format "clock balance %s: %-50s in front: %s; best %s leaves %+.3f ns" $label $name \
                  [join [lmap cell $chain {format "%s %.3f" [[$cell getMaster] getName] [balance_cell_delay $cell]}] ", "] \
                  [lindex $best 0] $left]
        if {abs($left) > abs($gap) - $::CLOCK_BALANCE_STEP} {
            continue
        }
        lassign $best action subject
        switch $action {
            remove {
                lappend touched [balance_remove $subject]
            }
            swap {
                lassign $subject cell candidate added
                lappend touched [[$cell findITerm A] getNet] [[$cell findITerm X] getNet]
                replace_cell [sta::db_to_sta_inst $cell] $candidate
                lappend ::balance_changed $cell
                if {$added ne ""} {
                    lappend touched {*}[balance_insert $insert_at $added]
                }
            }
            insert {
                lappend touched {*}[balance_insert $insert_at $subject]
            }
        }
    }
    return $touched
}

# Clock network drivers whose net carries an edge over the clock-path
# limit after routing take the size of their own family (a root's, or one
# of CLOCK_SLEW_SIZES) that leaves the sharpest edge; where that is not enough, the clock buffers that the net
# drives take the size that lightens it most while their own edges stay
# within the limit. Only nets over the limit change. Returns the nets of
# the cells that changed.
proc balance_slew_repair {label limit} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set sizes [balance_root_sizes $inst]
        if {![llength $sizes]} {
            foreach family $::CLOCK_SLEW_SIZES {
                if {[[$inst getMaster] getName] in $family} {
                    set sizes $family
                }
            }
        }
        if {![llength $sizes] || [balance_output_net $inst] eq "NULL"} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [sta::db_to_sta_pin $iterm]
            }
        }
        if {$output eq "" || ![sta::is_clock $output]} {
            continue
        }
        set slew [balance_output_slew $inst]
        if {$slew <= $limit} {
            continue
        }
        set kind [[$inst getMaster] getName]
        set best $kind
        set best_slew $slew
        foreach candidate $sizes {
            if {$candidate eq $kind} {
                continue
            }
            replace_cell [sta::db_to_sta_inst $inst] $candidate
            set trial [balance_output_slew $inst]
            if {$trial < $best_slew} {
                set best $candidate
                set best_slew $trial
            }
        }
        replace_cell [sta::db_to_sta_inst $inst] $best
        puts [format "clock slew %s: %s %.3f ns over %.3f ns, %s becomes %s, %.3f ns" $label [$inst getName] \
                  $slew $limit $kind $best $best_slew]
        set changed {}
        if {$best ne $kind} {
            lappend changed $inst
        }
        if {$best_slew > $limit} {
            foreach iterm [[balance_output_net $inst] getITerms] {
                set load [$iterm getInst]
                if {$load eq $inst || ![$iterm isInputSignal]} {
                    continue
                }
                set load_kind [[$load getMaster] getName]
                set load_best $load_kind
                foreach candidate [balance_root_sizes $load] {
                    if {$candidate eq $load_kind} {
                        continue
                    }
                    replace_cell [sta::db_to_sta_inst $load] $candidate
                    set trial [balance_output_slew $inst]
                    if {$trial < $best_slew && [balance_output_slew $load] <= $limit} {
                        set load_best $candidate
                        set best_slew $trial
                    }
                    replace_cell [sta::db_to_sta_inst $load] $load_kind
                }
                if {$load_best ne $load_kind} {
                    replace_cell [sta::db_to_sta_inst $load] $load_best
                    lappend changed $load
                    puts [format "clock slew %s: load %s becomes %s, %.3f ns on %s's net" $label [$load getName] \
                              $load_best $best_slew [$inst getName]]
                }
            }
        }
        foreach cell $changed {
            lappend ::balance_changed $cell
            foreach iterm [$cell getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend touched [$iterm getNet]
                }
            }
        }
    }
    return $touched
}
