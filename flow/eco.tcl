# ---------------------------------------------------------------
# eco.tcl : one round of the 75 MHz timing ECO on a routed database
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] frozen_base.tcl]

set round  $::ECO_ROUND
set output $::LAYOUT_DIR/eco_round_$round
set record $output.txt

# ---------------------------------------------------------------
# Modes and scenes
# ---------------------------------------------------------------

# The first mode takes the corners' own scenes, slow and fast; every other
# mode gets a scene of its own at each corner on the same parasitics.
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
            # The other modes' scenes take parasitics by name, so each
            # file is read a second time under one.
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

proc all_scenes {} {
    set scenes {}
    foreach mode [dict keys $::ECO_MODES] {
        lappend scenes [scene_of $mode slow] [scene_of $mode fast]
    }
    return $scenes
}

# Setup at the slow corner and hold at the fast one, by mode, in ns
proc mode_slack {} {
    set figures {}
    foreach mode [dict keys $::ECO_MODES] {
        dict set figures setup_${mode}_ss \
            [expr {1e9 * [sta::worst_slack_scene [sta::find_scene [scene_of $mode slow]] max]}]
        dict set figures hold_${mode}_ff \
            [expr {1e9 * [sta::worst_slack_scene [sta::find_scene [scene_of $mode fast]] min]}]
    }
    return $figures
}

proc slack_lines {figures when} {
    set lines {}
    dict for {name value} $figures {
        lappend lines [format "%-24s %8.3f ns" ${when}_$name $value]
    }
    return $lines
}

proc append_record {file lines} {
    set channel [open $file a]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# ---------------------------------------------------------------
# Database and parasitics
# ---------------------------------------------------------------

read_db $::ECO_INPUT
set ::CORE_PERIOD      $::ECO_PERIOD
set ::clock_tree_built 1
read_modes $::ECO_SLOW_SPEF $::ECO_FAST_SPEF
set functional [lindex [dict keys $::ECO_MODES] 0]

# ---------------------------------------------------------------
# Useful skew candidates
# ---------------------------------------------------------------

# Port registers keep their place in the clock spread, which the hand-off
# bounds, and the SRAM clock pins theirs.
set ::port_registers {}
foreach pin [dict get [clock_sink_groups] ports] {
    dict set ::port_registers [get_full_name $pin] 1
}

# Why a capture register may not get a later clock, or "" if it may
proc skew_refusal {flop} {
    if {[[[sta::sta_to_db_inst $flop] getMaster] isBlock]} {
        return "it is a macro"
    }
    set clock_pin [get_pins -quiet -of_objects $flop -filter "is_clock == 1"]
    if {$clock_pin eq ""} {
        return "it has no clock pin"
    }
    if {[dict exists $::port_registers [get_full_name $clock_pin]]} {
        return "it is a port register"
    }
    set launched [find_timing_paths -path_delay max -scenes slow -from $flop -sort_by_slack]
    if {[llength $launched] == 0} {
        return "it launches no timed path"
    }
    # The timer gives path slack in seconds
    set launch_slack [expr {[[lindex $launched 0] slack] * 1e9}]
    if {$launch_slack < $::ECO_SKEW_SLACK} {
        return [format "its launched paths keep %.3f ns" $launch_slack]
    }
    return ""
}

# ---------------------------------------------------------------
# Timing of a round's extracted result
# ---------------------------------------------------------------

# Where the time of a late path goes, and what holds it under the margin
proc path_limit {path} {
    set slack    [expr {1e9 * [$path slack]}]
    set skew     [expr {1e9 * [$path clk_skew]}]
    set cells    0
    set in_cells 0.0
    set in_nets  0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            if {[$pin is_driver]} {
                incr cells
                set in_cells [expr {$in_cells + $arrival - $previous}]
            } else {
                set in_nets [expr {$in_nets + $arrival - $previous}]
            }
        }
        set previous $arrival
    }

    set endpoint [$path pin]
    if {[$endpoint is_top_level_port]} {
        set skew_note "none at a port"
    } else {
        set refusal [skew_refusal [$endpoint instance]]
        set skew_note [expr {$refusal eq "" ? "possible" : "refused, $refusal"}]
    }

    set shortfall [expr {$::ECO_SETUP_MARGIN - $slack}]
    if {$skew >= $shortfall} {
        set limit "clock skew"
    } elseif {$in_nets > 0.25 * ($in_cells + $in_nets)} {
        set limit "wires"
    } else {
        set limit "logic depth"
    }
    return [format "%7.3f ns at %s from %s: %s, %d cells %.3f ns, nets %.3f ns, launch clock %+.3f ns on capture, useful skew %s" \
                $slack [get_full_name $endpoint] [get_full_name [get_property $path startpoint]] \
                $limit $cells $in_cells $in_nets $skew $skew_note]
}

# Span of the clock's sinks at a scene: the flops and SRAM clock pins that
# the clock reaches, spares left out, each at the mean of its early and
# late arrival, as the clock tree figures count it. Returns a dict of
# earliest, earliest_pin, latest, latest_pin and count, in ns.
proc sink_span {scene clock} {
    set groups [clock_sink_groups]
    set muxes  [clock_mux_cells]
    foreach mux $muxes {
        set_disable_timing -from S -to X $mux
    }
    set span [dict create count 0]
    foreach pin [concat [dict get $groups flops] [dict get $groups macros]] {
        set value [clock_arrival $pin $scene $clock]
        if {$value eq ""} {
            continue
        }
        dict incr span count
        if {![dict exists $span earliest] || $value < [dict get $span earliest]} {
            dict set span earliest $value
            dict set span earliest_pin [get_full_name $pin]
        }
        if {![dict exists $span latest] || $value > [dict get $span latest]} {
            dict set span latest $value
            dict set span latest_pin [get_full_name $pin]
        }
    }
    foreach mux $muxes {
        unset_disable_timing -from S -to X $mux
    }
    if {[dict get $span count] == 0} {
        error "no sink of $clock has a clock arrival at scene $scene"
    }
    return $span
}

proc span_lines {span when} {
    set spread [expr {[dict get $span latest] - [dict get $span earliest]}]
    return [list \
        [format "%-24s %8.4f ns %s" ${when}_span_earliest [dict get $span earliest] [dict get $span earliest_pin]] \
        [format "%-24s %8.4f ns %s" ${when}_span_latest [dict get $span latest] [dict get $span latest_pin]] \
        [format "%-24s %8.4f ns over %d sinks, bound %.3f ns" ${when}_span [expr {$spread}] [dict get $span count] \
             $::CLOCK_MAX_SKEW]]
}

# The figures of the record's lines that begin with a word
proc record_figures {file word} {
    set figures {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp "^${word}_(\\S+)\\s+(-?\[0-9.\]+) ns" $line -> name value]} {
            dict set figures $name $value
        }
    }
    close $channel
    return $figures
}

# Hold met in every mode and setup met outside the functional one
proc figures_held {figures functional} {
    dict for {name value} $figures {
        if {$name ne "setup_${functional}_ss" && $value < 0} {
            return 0
        }
    }
    return 1
}

if {$::ECO_STEP eq "timing"} {
    report_corner_slack routed_$round [all_scenes]
    set after [mode_slack]
    append_record $record [slack_lines $after after]
    set span [sink_span [scene_of $functional slow] $::ECO_SPAN_CLOCK]
    set span_held [expr {[dict get $span latest] - [dict get $span earliest] <= $::CLOCK_MAX_SKEW}]
    append_record $record [span_lines $span after]

    # A round that holds but gains no setup slack over its input ends the
    # rounds too, because the next one would start where it did.
    set setup [dict get $after setup_${functional}_ss]
    set gain  [expr {$setup - [dict get [record_figures $record before] setup_${functional}_ss]}]
    set held  [figures_held $after $functional]
    set met   [expr {$held && $setup >= $::ECO_SETUP_MARGIN}]
    if {$met} {
        set next "no (margin met)"
    } elseif {$held && $gain < 0.001} {
        set next [format "no (%+.3f ns over the input)" $gain]
    } else {
        set next yes
    }
    set lines {}
    lappend lines [format "%-24s %s" hold_met [expr {$held ? "yes" : "no"}]]
    lappend lines [format "%-24s %s" span_met [expr {$span_held ? "yes" : "no"}]]
    lappend lines [format "%-24s %s" margin_met [expr {$met ? "yes" : "no"}]]
    lappend lines [format "%-24s %s" next_round $next]

    # Every endpoint under the margin in the record, the ten worst in full
    set shown 0
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $::ECO_SETUP_MARGIN -sort_by_slack] {
        lappend lines "under_margin [path_limit $path]"
        if {[incr shown] <= 10} {
            report_checks -path_delay max -scenes slow -to [$path pin] -format full_clock_expanded \
                -fields {slew cap fanout} -digits 3
        }
    }
    report_checks -path_delay min -scenes [lmap mode [dict keys $::ECO_MODES] {scene_of $mode fast}] \
        -group_path_count 3 -format end

    # The best round so far meets hold in every mode, then keeps the clock
    # span within its bound, then meets the margin, then has the most setup
    # slack; of two alike, the earlier one disturbs less. The record's
    # slacks have three decimals, so a round at 0.0998 ns and one at
    # 0.1000 ns read alike: the margin decides between them.
    set best 0
    for {set past 1} {$past <= $round} {incr past} {
        set figures [record_figures $::LAYOUT_DIR/eco_round_$past.txt after]
        if {![dict exists $figures setup_${functional}_ss]} {
            continue
        }
        if {$past == $round} {
            set margin $met
            set span_ok $span_held
        } else {
            set channel [open $::LAYOUT_DIR/eco_round_$past.txt]
            set text [read $channel]
            close $channel
            set margin  [regexp -line {^margin_met +yes} $text]
            set span_ok [regexp -line {^span_met +yes} $text]
        }
        set score [list [figures_held $figures $functional] $span_ok $margin \
                       [dict get $figures setup_${functional}_ss]]
        set better 0
        if {$best == 0} {
            set better 1
        } else {
            foreach mine $score theirs $best_score {
                if {$mine > $theirs} {
                    set better 1
                    break
                } elseif {$mine < $theirs} {
                    break
                }
            }
        }
        if {$better} {
            set best $past
            set best_score $score
        }
    }
    lappend lines [format "%-24s %d" best_round $best]
    append_record $record $lines
    exit
}

# ---------------------------------------------------------------
# Input
# ---------------------------------------------------------------

report_corner_slack eco_$round [all_scenes]
set before [mode_slack]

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
    if {[string match ${::SPARE_PREFIX}* [$inst getName]]} {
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
repair_timing -setup -setup_margin $::ECO_SETUP_MARGIN {*}$::ECO_REPAIR_OPTIONS

# ---------------------------------------------------------------
# Useful skew where sizing falls short, within the span bound
# ---------------------------------------------------------------

# Every core_clk sink stays within CLOCK_MAX_SKEW of the earliest sink, read
# from this round's input, less a reserve for the new leaf's wire. A sink's
# arrival may reach this cap and no further.
set span_before [sink_span [scene_of $functional slow] $::ECO_SPAN_CLOCK]
set span_cap [expr {[dict get $span_before earliest] + $::CLOCK_MAX_SKEW - $::ECO_SPAN_RESERVE}]
puts [format "eco round %d: %s sinks from %.4f ns (%s) to %.4f ns (%s), delayed sinks up to %.4f ns" $round \
          $::ECO_SPAN_CLOCK [dict get $span_before earliest] [dict get $span_before earliest_pin] \
          [dict get $span_before latest] [dict get $span_before latest_pin] $span_cap]
set skew_lines [span_lines $span_before before]
lappend skew_lines [format "%-24s %8.4f ns" span_cap $span_cap]

# The clock arrival at a pin, with the clock muxes' select arcs left out
proc skew_arrival {pin} {
    set muxes [clock_mux_cells]
    foreach mux $muxes {
        set_disable_timing -from S -to X $mux
    }
    set value [clock_arrival $pin [scene_of [lindex [dict keys $::ECO_MODES] 0] slow] $::ECO_SPAN_CLOCK]
    foreach mux $muxes {
        unset_disable_timing -from S -to X $mux
    }
    return $value
}

# Takes a delay buffer out again: the sink goes back on the buffer's input net.
proc undo_skew_buffer {buffer sink_pin} {
    set input  [get_pins -of_objects $buffer -filter "direction == input"]
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set leaf   [get_nets -of_objects $input]
    set own    [get_nets -of_objects $output]
    disconnect_pin $own $sink_pin
    disconnect_pin $leaf $input
    disconnect_pin $own $output
    delete_instance $buffer
    delete_net $own
    connect_pin $leaf $sink_pin
    # The buffer took up the leaf's wires: it is routed again.
    lappend ::undone_nets [get_full_name $leaf]
}
set ::undone_nets {}

# The size of a skew buffer that delays its sink most within a cap, tried
# in place; returns the master and the arrival, or an empty master if none
# keeps the sink within the cap.
proc fit_skew_buffer {buffer clock_pin cap} {
    set best ""
    set best_arrival ""
    foreach master $::ECO_SKEW_BUFFERS {
        if {[get_property $buffer ref_name] ne $master} {
            replace_cell $buffer $master
        }
        set arrival [skew_arrival $clock_pin]
        if {$arrival ne "" && $arrival <= $cap && ($best eq "" || $arrival > $best_arrival)} {
            set best $master
            set best_arrival $arrival
        }
    }
    if {$best ne "" && [get_property $buffer ref_name] ne $best} {
        replace_cell $buffer $best
    }
    return [list $best $best_arrival]
}

# The skew buffer of an earlier round in front of a clock pin, or ""
proc skew_buffer_of {clock_pin} {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
        if {[string match eco_skew_* [get_full_name [$pin instance]]]} {
            return [$pin instance]
        }
    }
    return ""
}

# A capture flop that sizing left under the margin gets a later clock from
# one delay buffer in front of its clock pin, if every path that the flop
# launches keeps the buffer's delay and a reserve in hand, and its new
# arrival stays within the cap. A flop behind an earlier round's buffer has
# that buffer sized again first, on its routed leaf; only if no size gains
# does a second buffer go in front of the first, within the same cap. Only
# leaf clock pins change, so the clock root and the trunks stay as built.
set retune_cap [expr {[dict get $span_before earliest] + $::CLOCK_MAX_SKEW - $::ECO_SPAN_RETUNE_RESERVE}]
lappend skew_lines [format "%-24s %8.4f ns" span_retune_cap $retune_cap]
set skewed 0
set capped 0
set refused_sinks {}
set retuned 0
set micron [$block getDbUnitsPerMicron]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
                  -slack_max $::ECO_SETUP_MARGIN -sort_by_slack] {
    set endpoint [$path pin]
    if {[$endpoint is_top_level_port]} {
        continue
    }
    set flop [$endpoint instance]
    if {[dict exists $::skewed_flops [get_full_name $flop]]} {
        continue
    }
    set refusal [skew_refusal $flop]
    set clock_pin [get_pins -quiet -of_objects $flop -filter "is_clock == 1"]
    if {$refusal eq ""} {
        set arrival [skew_arrival $clock_pin]
        if {$arrival eq ""} {
            set refusal "it is not a $::ECO_SPAN_CLOCK sink"
        }
    }
    if {$refusal ne ""} {
        puts "eco round $round: no useful skew at [get_full_name $endpoint], $refusal"
        continue
    }
    dict set ::skewed_flops [get_full_name $flop] 1

    set previous [skew_buffer_of $clock_pin]
    if {$previous ne ""} {
        set original [get_property $previous ref_name]
        lassign [fit_skew_buffer $previous $clock_pin $retune_cap] master delayed
        if {$master eq "" || $delayed <= $arrival} {
            if {[get_property $previous ref_name] ne $original} {
                replace_cell $previous $original
            }
        } else {
            incr retuned
            set line [format "skew_retuned             %s %s to %s, from %.4f to %.4f ns" [get_full_name $previous] \
                          $original $master $arrival $delayed]
            lappend skew_lines $line
            puts "eco round $round: [string trim $line]"
            continue
        }
    }

    set name eco_skew_${round}_[expr {$skewed + $capped + 1}]
    set location [lmap value [[$block findInst [get_full_name $flop]] getLocation] {
        expr {double($value) / $micron}
    }]
    set buffer [insert_buffer -buffer_cell [lindex $::ECO_SKEW_BUFFERS 0] -load_pins $clock_pin -location $location \
                    -buffer_name $name -net_name ${name}_clock]
    lassign [fit_skew_buffer $buffer $clock_pin $span_cap] kept delayed
    if {$kept eq ""} {
        set least [lindex $::ECO_SKEW_BUFFERS 0]
        replace_cell $buffer $least
        set delayed [skew_arrival $clock_pin]
        undo_skew_buffer $buffer $clock_pin
        incr capped
        set line [format "skew_refused             %s at %.4f ns: %.4f ns with %s, over the cap" \
                      [get_full_name $clock_pin] $arrival $delayed $least]
        lappend refused_sinks [list $clock_pin $arrival $delayed]
        lappend skew_lines $line
        puts "eco round $round: [string trim $line]"
        continue
    }
    incr skewed
    set line [format "skew                     %s %s from %.4f to %.4f ns" [get_full_name $buffer] $kept \
                  $arrival $delayed]
    lappend skew_lines $line
    puts "eco round $round: useful skew at [get_full_name $endpoint] through [get_full_name $buffer] ($kept), [format {%.4f to %.4f ns} $arrival $delayed]"
}
puts "eco round $round: $skewed clock pins delayed, $retuned skew buffers sized again, $capped held back by the span bound"

# ---------------------------------------------------------------
# Raising the span's floor for sinks held back by a few picoseconds
# ---------------------------------------------------------------

# The clock arrivals of a list of pins in the first mode at the slow
# corner, with the clock muxes' select arcs left out
proc floor_arrivals {pins} {
    set muxes [clock_mux_cells]
    foreach mux $muxes {
        set_disable_timing -from S -to X $mux
    }
    set values {}
    foreach pin $pins {
        lappend values [clock_arrival $pin [scene_of [lindex [dict keys $::ECO_MODES] 0] slow] $::ECO_SPAN_CLOCK]
    }
    foreach mux $muxes {
        unset_disable_timing -from S -to X $mux
    }
    return $values
}

# Why a flop may not come later with its leaf when the floor is raised, or
# "" if it may. A port register may: the raise moves the earliest sinks
# toward the mean, and the port registers' offset from the mean is checked
# against its bound once the leaves are sized.
proc floor_refusal {flop} {
    set launched [find_timing_paths -path_delay max -scenes slow -from $flop -sort_by_slack]
    if {[llength $launched] == 0} {
        return ""
    }
    set launch_slack [expr {[[lindex $launched 0] slack] * 1e9}]
    if {$launch_slack < $::ECO_SKEW_SLACK} {
        return [format "its launched paths keep %.3f ns" $launch_slack]
    }
    return ""
}

# A sink that the span bound held back can still take its delay buffer if
# the earliest sinks come later by as much, as long as the floor moves no
# more than ECO_SPAN_FLOOR_RAISE over the round's first earliest sink.
# Every leaf buffer that drives a sink under the needed floor is sized down
# within its family, one step at a time, until all its sinks reach the
# floor. The raise is taken only if each of those leaf buffers
# drives flops alone, whose launched paths keep the skew reserve, none of
# their sinks passes the span's latest sink, and the port registers stay
# within PORT_SKEW_SHARE of the period from the flops' mean arrival;
# otherwise every size goes back. The refused sinks are then tried again
# under the cap of the raised floor.
set floor_raised 0
set floor_pass 0
set floor_cap $span_cap
set floor_base [dict get $span_before earliest]
while {[llength $refused_sinks] > 0 && $floor_pass < $::ECO_SPAN_FLOOR_PASSES} {
    incr floor_pass
    set floor_need 0.0
    foreach refused $refused_sinks {
        lassign $refused clock_pin arrival delayed
        set floor_need [expr {max($floor_need, $delayed - $floor_cap)}]
    }
    set floor [expr {$floor_base + $floor_need + $::ECO_SPAN_FLOOR_STEP}]
    if {$floor - [dict get $span_before earliest] > $::ECO_SPAN_FLOOR_RAISE} {
        set line [format "span_floor               not raised to %.4f ns: %.4f ns over the first earliest sink, the limit is %.3f ns" \
                      $floor [expr {$floor - [dict get $span_before earliest]}] $::ECO_SPAN_FLOOR_RAISE]
        lappend skew_lines $line
        puts "eco round $round: [string trim $line]"
        break
    }
    set groups [clock_sink_groups]
    set sinks  [concat [dict get $groups flops] [dict get $groups macros]]
    set drivers {}
    set why ""
    foreach pin $sinks value [floor_arrivals $sinks] {
        if {$value eq "" || $value >= $floor} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            set why "[get_full_name $pin] has no single driver"
            break
        }
        dict set drivers [get_full_name [$driver instance]] 1
    }
    set changed {}
    if {$why eq ""} {
        foreach name [dict keys $drivers] {
            set buffer [get_cells $name]
            set master [get_property $buffer ref_name]
            if {![regexp {^(.*clkbuf_)([0-9]+)$} $master -> family strength]} {
                set why "$name is a $master, not a clock buffer"
                break
            }
            set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] \
                           -filter "direction == input"]
            foreach load $loads {
                if {[lsearch -exact [dict get $groups flops] $load] < 0} {
                    set why "$name drives [get_full_name $load], not a flop's clock pin"
                    break
                }
                set refusal [floor_refusal [$load instance]]
                if {$refusal ne ""} {
                    set why "$name drives [get_full_name [$load instance]]: $refusal"
                    break
                }
            }
            if {$why ne ""} {
                break
            }
            # The tree's cells are held against the repair; the leaf
            # buffer is released for its own sizing and held again after.
            set held_buffer [[sta::sta_to_db_inst $buffer] isDoNotTouch]
            if {$held_buffer} {
                unset_dont_touch $buffer
            }
            set latest [dict get $span_before latest]
            set fitted ""
            foreach smaller [lsort -integer -decreasing $::ECO_SPAN_FLOOR_SIZES] {
                if {$smaller >= $strength} {
                    continue
                }
                replace_cell $buffer ${family}${smaller}
                set values [lsort -real [floor_arrivals $loads]]
                if {[lindex $values 0] >= $floor && [lindex $values end] <= $latest} {
                    set fitted [list ${family}${smaller} [lindex $values 0] [lindex $values end]]
                    break
                }
            }
            if {$fitted eq ""} {
                replace_cell $buffer $master
            }
            if {$held_buffer} {
                set_dont_touch $buffer
            }
            if {$fitted eq ""} {
                set why "no smaller size of $name brings its sinks to [format %.4f $floor] ns within the latest sink"
                break
            }
            lappend changed [list $buffer $master {*}$fitted [llength $loads] $held_buffer]
        }
    }
    if {$why eq ""} {
        set limit [expr {$::PORT_SKEW_SHARE * $::ECO_PERIOD}]
        set off [dict get [report_clock_arrivals $::ECO_SPAN_CLOCK [scene_of $functional slow]] ports]
        if {$off > $limit} {
            set why [format "port registers %.3f ns from the mean, over %.3f ns" $off $limit]
        }
    }
    if {$why ne ""} {
        foreach change $changed {
            lassign $change buffer master fitted low high count held_buffer
            if {$held_buffer} {
                unset_dont_touch $buffer
            }
            replace_cell $buffer $master
            if {$held_buffer} {
                set_dont_touch $buffer
            }
        }
        set line [format "span_floor               not raised to %.4f ns: %s" $floor $why]
        lappend skew_lines $line
        puts "eco round $round: [string trim $line]"
        break
    }
    incr floor_raised [llength $changed]
    foreach change $changed {
        lassign $change buffer master fitted low high count held_buffer
        set line [format "span_floor               %s %s to %s, %d sinks at %.4f to %.4f ns" \
                      [get_full_name $buffer] $master $fitted $count $low $high]
        lappend skew_lines $line
        puts "eco round $round: [string trim $line]"
    }
    # The sized leaves load their parents less, so every arrival is read again.
    set span_raised [sink_span [scene_of $functional slow] $::ECO_SPAN_CLOCK]
    set floor_base [dict get $span_raised earliest]
    set floor_cap [expr {$floor_base + $::CLOCK_MAX_SKEW - $::ECO_SPAN_RESERVE}]
    set line [format "%-24s %8.4f ns, earliest sink %.4f ns" span_raised_cap $floor_cap $floor_base]
    lappend skew_lines $line
    puts "eco round $round: [string trim $line]"
    set still {}
    foreach refused $refused_sinks {
        lassign $refused clock_pin arrival delayed
        set arrival [skew_arrival $clock_pin]
        set flop [$clock_pin instance]
        set name eco_skew_${round}_[expr {$skewed + $capped + 1}]
        set location [lmap value [[$block findInst [get_full_name $flop]] getLocation] {
            expr {double($value) / $micron}
        }]
        set buffer [insert_buffer -buffer_cell [lindex $::ECO_SKEW_BUFFERS 0] -load_pins $clock_pin \
                        -location $location -buffer_name $name -net_name ${name}_clock]
        lassign [fit_skew_buffer $buffer $clock_pin $floor_cap] kept delayed
        if {$kept eq ""} {
            set least [lindex $::ECO_SKEW_BUFFERS 0]
            replace_cell $buffer $least
            set delayed [skew_arrival $clock_pin]
            undo_skew_buffer $buffer $clock_pin
            lappend still [list $clock_pin $arrival $delayed]
            set line [format "skew_refused_raised      %s at %.4f ns: %.4f ns with %s, over the raised cap" \
                          [get_full_name $clock_pin] $arrival $delayed $least]
        } else {
            incr skewed
            incr capped -1
            set line [format "skew                     %s %s from %.4f to %.4f ns, under the raised floor" \
                          [get_full_name $buffer] $kept $arrival $delayed]
        }
        lappend skew_lines $line
        puts "eco round $round: [string trim $line]"
    }
    set refused_sinks $still
}

# What skew did not close, data-path repair takes on in the same round:
# the endpoints that the span bound held back, and those whose buffer gave
# less than they needed.
set short [sta::worst_slack_scene [sta::find_scene [scene_of $functional slow]] max]
if {1e9 * $short < $::ECO_SETUP_MARGIN} {
    puts [format "eco round %d: %.3f ns after useful skew, data-path repair again" $round [expr {1e9 * $short}]]
    repair_timing -setup -setup_margin $::ECO_SETUP_MARGIN {*}$::ECO_REPAIR_OPTIONS
}

# The last near misses: each cell on the path to an endpoint under the
# margin, the launching and capturing registers included, tries the other drive strengths
# of its own function, one cell at a time on the input's parasitics. A size
# stays if it gains slack at that endpoint, the worst setup slack of the
# first mode does not fall, and hold in every mode stays above the lower of
# its figure before and the hold margin.
proc hold_worst {} {
    set worst 1e9
    foreach mode [dict keys $::ECO_MODES] {
        set worst [expr {min($worst, 1e9 * [sta::worst_slack_scene [sta::find_scene [scene_of $mode fast]] min])}]
    }
    return $worst
}

proc setup_worst {} {
    return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene [scene_of [lindex [dict keys $::ECO_MODES] 0] slow]] max]}]
}

proc endpoint_slack {pin} {
    set paths [find_timing_paths -path_delay max -scenes [scene_of [lindex [dict keys $::ECO_MODES] 0] slow] -to $pin]
    return [expr {1e9 * [[lindex $paths 0] slack]}]
}

# The other usable drive strengths of a cell's function
proc other_sizes {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${base}_*] {
        set name [get_name $cell]
        if {![regexp {^(.*)_[0-9]+$} $name -> other_base] || $other_base ne $base
            || $name eq $master || $name in $sizes} {
            continue
        }
        set usable 1
        foreach pattern $::DONT_USE {
            if {[string match $pattern $name]} {
                set usable 0
            }
        }
        if {$usable} {
            lappend sizes $name
        }
    }
    return [lsort $sizes]
}

proc size_near_misses {round} {
    set lines {}
    set hold_floor [expr {min([hold_worst], $::ECO_HOLD_MARGIN)}]
    set tried [dict create]
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
                      -slack_max $::ECO_SETUP_MARGIN -sort_by_slack] {
        set endpoint [$path pin]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![$pin is_driver] || [$pin is_top_level_port]} {
                continue
            }
            set inst [$pin instance]
            set db_inst [sta::sta_to_db_inst $inst]
            if {[[$db_inst getMaster] isBlock] || [$db_inst isDoNotTouch]
                || [string match ${::SPARE_PREFIX}* [$db_inst getName]]} {
                continue
            }
            set clock_cell 0
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                if {[sta::is_clock $output]} {
                    set clock_cell 1
                }
            }
            if {!$clock_cell && $inst ni $cells} {
                lappend cells $inst
            }
        }
        # The capturing register: its setup time goes with its size.
        set capture [$endpoint instance]
        if {![$endpoint is_top_level_port] && ![[[sta::sta_to_db_inst $capture] getMaster] isBlock]
            && ![string match ${::SPARE_PREFIX}* [get_full_name $capture]] && $capture ni $cells} {
            lappend cells $capture
        }
        foreach inst $cells {
            set name [get_full_name $inst]
            if {[dict exists $tried $name]} {
                continue
            }
            dict set tried $name 1
            set original [get_property $inst ref_name]
            set best_master $original
            set best_end    [endpoint_slack $endpoint]
            set setup_floor [setup_worst]
            foreach master [other_sizes $original] {
                replace_cell $inst $master
                set end [endpoint_slack $endpoint]
                if {$end > $best_end + 0.001 && [setup_worst] >= $setup_floor - 1e-4 && [hold_worst] >= $hold_floor} {
                    set best_master $master
                    set best_end $end
                }
            }
            if {[get_property $inst ref_name] ne $best_master} {
                replace_cell $inst $best_master
            }
            if {$best_master ne $original} {
                set line [format "sized                    %s %s to %s, %s at %.3f ns" $name $original $best_master \
                              [get_full_name $endpoint] $best_end]
                lappend lines $line
                puts "eco round $round: [string trim $line]"
            }
        }
    }
    return $lines
}

if {[setup_worst] < $::ECO_SETUP_MARGIN} {
    lappend skew_lines {*}[size_near_misses $round]
    puts [format "eco round %d: %.3f ns after sizing the near misses" $round [setup_worst]]
}

# Hold in every mode: the scan modes clock the ring domain from core_clk,
# so their paths between the domains are timed only there. Where every
# mode already holds the margin on the extracted parasitics, no cell is
# padded: the global routes' estimates read some hold paths short that
# extraction passes.
set hold_now [tcl::mathfunc::min {*}[dict values [dict filter [mode_slack] key hold_*]]]
estimate_parasitics -global_routing
if {$hold_now < $::ECO_HOLD_MARGIN || $skewed > 0} {
    repair_timing -hold -hold_margin $::ECO_HOLD_MARGIN
} else {
    puts [format "eco round %d: hold %.3f ns in every mode, no hold repair" $round $hold_now]
}

# Slack on the global routes' estimates, before legalization
report_corner_slack repaired_$round [all_scenes]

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
# Disturbance
# ---------------------------------------------------------------

set after [logic_snapshot $block]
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
lappend lines "round                    $round"
lappend lines "period_ns                $::ECO_PERIOD"
lappend lines "setup_margin_ns          $::ECO_SETUP_MARGIN"
lappend lines "frozen_logic_cells       $frozen_count"
foreach kind {resized added moved removed} {
    lappend lines [format "%-24s %d (round) %d (all rounds)" $kind \
                       [llength [dict get $round_counts $kind]] [llength [dict get $total_counts $kind]]]
}
lappend lines "clock_cells_changed      $clock_cells (leaf buffers for useful skew)"
lappend lines "clock_root_changed       $root_changed"
lappend lines [format "disturbed_share          %.4f (limit %g)" $share $::ECO_LIMIT_SHARE]
lappend lines {*}[slack_lines $before before]
lappend lines {*}$skew_lines
close [open $record w]

if {$root_changed > 0} {
    append_record $record $lines
    error "eco round $round: the clock root changed"
}

# A round over the limit is dropped before routing, and the rounds end
# with the best one before it.
if {$share > $::ECO_LIMIT_SHARE} {
    lappend lines [format "%-24s %s" dropped "over the disturbance limit"]
    append_record $record $lines
    puts [format "eco round %d: %.2f%% of the frozen logic cells disturbed, over the limit of %g%%, no database written" \
              $round [expr {100 * $share}] [expr {100 * $::ECO_LIMIT_SHARE}]]
    exit
}
append_record $record $lines

# ---------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------

set touched {}
foreach kind {added resized moved} {
    foreach name [dict get $round_counts $kind] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
}
foreach name [dict get $round_counts removed] {
    if {[dict exists $nets_of $name]} {
        foreach net_name [dict get $nets_of $name] {
            dict set touched $net_name 1
        }
    }
}
foreach net_name $::undone_nets {
    dict set touched $net_name 1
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

compare_frozen $::ECO_BASE_RECORD $block "eco round $round"
