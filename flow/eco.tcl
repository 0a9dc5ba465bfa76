# ---------------------------------------------------------------
# eco.tcl : one round of the 75 MHz timing ECO on a routed database
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] frozen_base.tcl]

set round  $::ECO_ROUND
set output $::LAYOUT_DIR/eco_round_$round

read_db $::ECO_INPUT
set ::CORE_PERIOD      $::ECO_PERIOD
set ::clock_tree_built 1
read_constraints $::FLOW_SDC
set_propagated_clock [all_clocks]
read_spef -corner slow $::ECO_SLOW_SPEF
read_spef -corner fast $::ECO_FAST_SPEF
report_corner_slack eco_$round

set block [ord::get_db_block]
set ::skewed_flops {}

# ---------------------------------------------------------------
# Logic instances
# ---------------------------------------------------------------

# Taps, end caps, fill, decap and antenna diodes are left out of the count.
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} {
        return 0
    }
    return [expr {![string match *__tap* [$master getName]]
                  && ![string match *__decap* [$master getName]]
                  && ![string match *__diode* [$master getName]]
                  && ![string match *__fill* [$master getName]]}]
}

# Name, master and origin of every logic instance
proc logic_snapshot {block} {
    set snapshot {}
    foreach inst [$block getInsts] {
        if {[is_logic $inst]} {
            dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
        }
    }
    return $snapshot
}

# Instances resized, added, moved or removed between two snapshots
proc disturbance {before after} {
    set counts [dict create resized {} added {} moved {} removed {}]
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            dict lappend counts added $name
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $place 0]} {
            dict lappend counts resized $name
        } elseif {[lrange [dict get $before $name] 1 end] ne [lrange $place 1 end]} {
            dict lappend counts moved $name
        }
    }
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            dict lappend counts removed $name
        }
    }
    return $counts
}

# The frozen netlist is the base's routed database, recorded by round 1
set start [logic_snapshot $block]
if {$round == 1} {
    set channel [open $::ECO_FROZEN w]
    puts $channel $start
    close $channel
}
set channel [open $::ECO_FROZEN]
set frozen [read $channel]
close $channel

# Grid straps, macros and clock root of the base, recorded by round 1
if {$round == 1} {
    set channel [open $::ECO_BASE_RECORD w]
    puts $channel [join [frozen_record $block] \n]
    close $channel
}

# Nets of every instance, so that nets left by a removed cell are rerouted
set nets_of {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict lappend nets_of [$inst getName] [$net getName]
        }
    }
}

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------

remove_fillers
global_route -start_incremental

# A tool's own repair options come from its hook file, named by PNR_HOOKS.
set ::ECO_REPAIR_OPTIONS {}
set ::ECO_REPAIR_PREPARE {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
eval $::ECO_REPAIR_PREPARE
repair_timing -setup -setup_margin $::SETUP_MARGIN {*}$::ECO_REPAIR_OPTIONS

# ---------------------------------------------------------------
# Useful skew where sizing falls short
# ---------------------------------------------------------------

# A capture flop that sizing could not mend gets a later clock from one
# delay buffer in front of its clock pin, if every path that the flop
# launches keeps the buffer's delay and a margin in hand. Only leaf clock
# pins change, so the clock root and the trunks stay as built.
set skewed 0
foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0.0 -sort_by_slack] {
    set endpoint [get_full_name [$path pin]]
    set flop [get_cells -of_objects [$path pin]]
    set clock_pin [get_pins -quiet -of_objects $flop -filter "is_clock == 1"]
    if {$clock_pin eq "" || [dict exists $::skewed_flops [get_full_name $flop]]} {
        continue
    }
    set launched [find_timing_paths -path_delay max -from $flop -sort_by_slack]
    if {[llength $launched] == 0} {
        puts "eco round $round: no useful skew at $endpoint, it launches no timed path"
        continue
    }
    # The timer gives path slack in seconds
    set launch_slack [expr {[[lindex $launched 0] slack] * 1e9}]
    if {$launch_slack < $::ECO_SKEW_SLACK} {
        puts [format "eco round %d: no useful skew at %s, its launched paths keep %.3f ns" $round $endpoint $launch_slack]
        continue
    }
    incr skewed
    set name eco_skew_${round}_$skewed
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set location [lmap value [[[ord::get_db_block] findInst [get_full_name $flop]] getLocation] {
        expr {double($value) / $micron}
    }]
    insert_buffer -buffer_cell $::ECO_SKEW_BUFFER -load_pins $clock_pin -location $location \
        -buffer_name $name -net_name ${name}_clock
    dict set ::skewed_flops [get_full_name $flop] 1
    puts "eco round $round: useful skew at $endpoint through $name"
}
puts "eco round $round: $skewed clock pins delayed"
estimate_parasitics -global_routing

repair_timing -hold -hold_margin $::ECO_HOLD_MARGIN

# ---------------------------------------------------------------
# Legalization of the new and resized cells alone
# ---------------------------------------------------------------

set edited [disturbance $start [logic_snapshot $block]]
set changed {}
foreach name [concat [dict get $edited added] [dict get $edited resized]] {
    dict set changed $name 1
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
    }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------

set after [logic_snapshot $block]
set edited [disturbance $start $after]
set touched {}
foreach kind {added resized moved} {
    foreach name [dict get $edited $kind] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
}
foreach name [dict get $edited removed] {
    if {[dict exists $nets_of $name]} {
        foreach net_name [dict get $nets_of $name] {
            dict set touched $net_name 1
        }
    }
}
set destroyed 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco round $round: wires of $destroyed nets taken up"

global_route -end_incremental -congestion_report_file $::LAYOUT_DIR/eco_congestion_$round.rpt
detailed_route -output_drc $::LAYOUT_DIR/eco_drc_$round.rpt -verbose 1
check_antennas

filler_placement $::FILL_CELLS
global_connect
check_placement -verbose

write_db  $output.odb
write_def $output.def

# ---------------------------------------------------------------
# Disturbance
# ---------------------------------------------------------------

set frozen_count [dict size $frozen]
set round_counts [disturbance $start $after]
set total_counts [disturbance $frozen $after]
set total 0
foreach kind {resized added moved removed} {
    incr total [llength [dict get $total_counts $kind]]
}
set share [expr {double($total) / $frozen_count}]

set clock_cells 0
foreach name [concat [dict get $total_counts added] [dict get $total_counts resized]] {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet [string map {[ \\[ ] \\]} $name]] -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            incr clock_cells
        }
    }
}

# The clock root is the cells on the clock ports' own nets; none may change.
set root_changed 0
foreach port {core_clk ring_clk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if {[lsearch -exact [concat [dict get $total_counts added] [dict get $total_counts resized] \
                                 [dict get $total_counts removed]] $name] >= 0} {
            incr root_changed
        }
    }
}

set lines {}
lappend lines "round                 $round"
lappend lines "period_ns             $::ECO_PERIOD"
lappend lines "frozen_logic_cells    $frozen_count"
foreach kind {resized added moved removed} {
    lappend lines [format "%-21s %d (round) %d (all rounds)" $kind \
                       [llength [dict get $round_counts $kind]] [llength [dict get $total_counts $kind]]]
}
lappend lines "clock_cells_changed   $clock_cells (leaf buffers for useful skew)"
lappend lines "clock_root_changed    $root_changed"
lappend lines [format "disturbed_share       %.4f (limit %.2f)" $share $::ECO_LIMIT_SHARE]
set channel [open $::LAYOUT_DIR/eco_round_$round.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {$root_changed > 0} {
    error "eco round $round: the clock root changed"
}
compare_frozen $::ECO_BASE_RECORD $block "eco round $round"
if {$share > $::ECO_LIMIT_SHARE} {
    error [format "eco round %d: %.2f%% of the frozen logic cells disturbed, over the limit of %.0f%%" \
               $round [expr {100 * $share}] [expr {100 * $::ECO_LIMIT_SHARE}]]
}
