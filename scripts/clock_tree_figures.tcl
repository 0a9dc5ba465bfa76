# ---------------------------------------------------------------
# clock_tree_figures.tcl : insertion delay, skew and tree balance
# ---------------------------------------------------------------

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir settings_late.tcl]
source [file join $flow_dir reports.tcl]

setting CLOCK_TREE_REVISION final
setting CLOCK_TREE_MODE     func
setting CLOCK_TREE_CORNER   slow
setting CLOCK_TREE_DB       $::LAYOUT_DIR/$::CLOCK_TREE_REVISION.odb
setting CLOCK_TREE_SPEF     $::LAYOUT_DIR/$::CLOCK_TREE_REVISION.$::CLOCK_TREE_CORNER.spef
setting CLOCK_TREE_SDC      constraints/irsina_ntt_$::CLOCK_TREE_MODE.sdc
setting CLOCK_TREE_REPORT   build/clock_tree/${::CLOCK_TREE_REVISION}_${::CLOCK_TREE_MODE}_${::CLOCK_TREE_CORNER}.txt

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

set lines {}
proc record {text} {
    lappend ::lines $text
    puts $text
}

proc ns {seconds} {
    return [expr {1e9 * $seconds}]
}

# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------

set mode_clocks [dict create func {core_clk ring_clk} shift {core_clk} capture {core_clk}]
set corner_libs [dict create slow $::SLOW_LIB fast $::FAST_LIB]

if {![dict exists $mode_clocks $::CLOCK_TREE_MODE]} {
    fail "unknown mode $::CLOCK_TREE_MODE"
}
if {![dict exists $corner_libs $::CLOCK_TREE_CORNER]} {
    fail "unknown corner $::CLOCK_TREE_CORNER"
}
foreach path [list $::CLOCK_TREE_DB $::CLOCK_TREE_SPEF $::CLOCK_TREE_SDC] {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
}
if {$failures} {
    exit 1
}

# One Liberty corner a session: with several loaded, latencies mix
define_corners $::CLOCK_TREE_CORNER
read_liberty [dict get $corner_libs $::CLOCK_TREE_CORNER]
read_liberty $::SRAM_LIB
if {[catch {read_db $::CLOCK_TREE_DB} message]} {
    fail "cannot read the database: $message"
    exit 1
}
if {[catch {read_spef $::CLOCK_TREE_SPEF} message]} {
    fail "cannot read the parasitics: $message"
    exit 1
}

# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
if {[catch {read_sdc $::CLOCK_TREE_SDC} message]} {
    fail "cannot read the constraints: $message"
    exit 1
}
set_propagated_clock [all_clocks]

record "clock tree figures $::CLOCK_TREE_REVISION $::CLOCK_TREE_MODE $::CLOCK_TREE_CORNER"
record "inputs $::CLOCK_TREE_DB $::CLOCK_TREE_SPEF $::CLOCK_TREE_SDC"

set expected_clocks [dict get $mode_clocks $::CLOCK_TREE_MODE]
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
foreach name {core_clk ring_clk} {
    if {$name in $clocks} {
        record [format "clock %s period %.3f" $name [get_property [get_clocks $name] period]]
        if {$name ni $expected_clocks} {
            fail "$name is defined, which $::CLOCK_TREE_MODE mode does not expect"
        }
    } elseif {$name in $expected_clocks} {
        fail "$name is not defined"
    } else {
        record "clock $name not defined"
    }
}
set clocks [lsort [lmap name $clocks {
    if {$name ni $expected_clocks} continue
    set name
}]]

# ---------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------

set groups [clock_sink_groups]
set flops  [dict get $groups flops]
set macros [dict get $groups macros]

# SRAM clock pins by side of the core's centre line. The twiddle column
# straddles that line, so each pin goes by its own position.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set side [dict create]
foreach pin $macros {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        fail "no position for [get_full_name $pin]"
        continue
    }
    dict set side $pin [expr {$x < $centre ? "west" : "east"}]
}

# Port registers: the flops that capture from a data input, and those that
# launch to an output. Clocks, resets and the static test inputs are left out.
set static_inputs {core_clk ring_clk core_rst_n ring_rst_n test_mode scan_en}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $static_inputs} {
        lappend inputs $port
    }
}
set flop_set [dict create]
foreach pin $flops {
    dict set flop_set $pin 1
}
set port_in [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only] {
    set cell [$pin instance]
    if {$cell eq ""} {
        continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
        if {[dict exists $flop_set $clock_pin]} {
            dict set port_in $clock_pin 1
        }
    }
}
set port_out [dict create]
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[dict exists $flop_set $pin]} {
        dict set port_out $pin 1
    }
}

# ---------------------------------------------------------------
# Arrivals at the sinks
# ---------------------------------------------------------------

# Rising arrivals at a sink, by clock: the early and late arrival less the
# edge time, the cells on the late path and whether one is a clock gate.
proc sink_arrivals {pin} {
    set found [dict create]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
                continue
            }
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
            if {[dict exists $found $clock $side]} {
                set time [expr {$side eq "min" ? min($time, [dict get $found $clock $side]) \
                                               : max($time, [dict get $found $clock $side])}]
            }
            dict set found $clock $side $time
            if {$side eq "max"} {
                dict set found $clock path [$path pins]
            }
        }
        $paths finish
    }
    set result [dict create]
    dict for {clock values} $found {
        if {![dict exists $values min] || ![dict exists $values max]} {
            continue
        }
        set levels 0
        set gated 0
        set drivers {}
        foreach path_pin [dict get $values path] {
            if {$path_pin eq $pin || [get_property $path_pin direction] ne "output"} {
                continue
            }
            lappend drivers $path_pin
            incr levels
            if {[string match *dlclkp* [get_property [$path_pin instance] ref_name]]} {
                set gated 1
            }
        }
        dict set result $clock [dict create \
            latency [expr {([dict get $values min] + [dict get $values max]) / 2.0}] \
            levels $levels gated $gated drivers $drivers]
    }
    return $result
}

# Data arrivals through a clock mux's select pin would read as clock arrivals.
set muxes [clock_mux_cells]
foreach mux $muxes {
    set_disable_timing -from S -to X $mux
}

set arrivals [dict create]
set clock_drivers [dict create]
set unclocked {}
foreach pin [concat $flops $macros] {
    set found [sink_arrivals $pin]
    dict set arrivals $pin $found
    if {![dict size $found]} {
        lappend unclocked [get_full_name $pin]
    }
    dict for {clock values} $found {
        foreach driver [dict get $values drivers] {
            dict set clock_drivers $driver 1
        }
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins reached by no clock, first [lindex $unclocked 0]"
}

# ---------------------------------------------------------------
# Clock network cells
# ---------------------------------------------------------------

# Whether a pin carries the clock, by the tags of its rising paths
proc carries_clock {pin clock} {
    set carries 0
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
            set carries 1
            break
        }
    }
    $paths finish
    return $carries
}

# The cells whose output carries the clock, found from the clock's source
# towards the sinks. Cells that the constraints block, such as the test
# clock mux in func mode, are left out of the clock that they block.
set sink_cells [dict create]
foreach pin [concat $flops $macros] {
    dict set sink_cells [$pin instance] 1
}
set network [dict create]
foreach clock $clocks {
    set found [dict create]
    set nets {}
    foreach source [get_property [get_clocks $clock] sources] {
        lappend nets {*}[get_nets -quiet -of_objects $source]
    }
    while {[llength $nets]} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [$load instance]
            if {[dict exists $found $cell] || [dict exists $sink_cells $cell]} {
                continue
            }
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                if {[carries_clock $output $clock]} {
                    dict set found $cell [get_property $cell ref_name]
                    lappend nets {*}[get_nets -quiet -of_objects $output]
                }
            }
        }
    }
    dict set network $clock $found
}

foreach mux $muxes {
    unset_disable_timing -from S -to X $mux
}

# ---------------------------------------------------------------
# Parasitics of the clock network
# ---------------------------------------------------------------

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_count]} {
    fail "no parasitic annotation report"
    set unannotated_count -1
}
set unannotated [dict create]
foreach line [lrange [split $text \n] 1 end] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        dict set unannotated $name 1
    }
}
set bare {}
foreach driver [dict keys $clock_drivers] {
    if {[dict exists $unannotated [get_full_name $driver]]} {
        lappend bare [get_full_name $driver]
    }
}
record "parasitics unannotated drivers $unannotated_count clock network [llength $bare]"
if {[llength $bare]} {
    fail "[llength $bare] clock network drivers without parasitics, first [lindex $bare 0]"
}

# ---------------------------------------------------------------
# Insertion delay by group
# ---------------------------------------------------------------

set required [dict create \
    core_clk {ungated gated sram sram_west sram_east port_in port_out} \
    ring_clk {ungated port_in port_out}]
set group_names {ungated gated sram sram_gated sram_west sram_east port_in port_out}

set means [dict create]
foreach clock $clocks {
    set members [dict create]
    foreach name $group_names {
        dict set members $name {}
    }
    foreach pin $flops {
        if {![dict exists $arrivals $pin $clock]} {
            continue
        }
        set values [dict get $arrivals $pin $clock]
        set entry [list [dict get $values latency] [dict get $values levels] [get_full_name $pin]]
        dict lappend members [expr {[dict get $values gated] ? "gated" : "ungated"}] $entry
        if {[dict exists $port_in $pin]} {
            dict lappend members port_in $entry
        }
        if {[dict exists $port_out $pin]} {
            dict lappend members port_out $entry
        }
    }
    foreach pin $macros {
        if {![dict exists $arrivals $pin $clock]} {
            continue
        }
        set values [dict get $arrivals $pin $clock]
        set entry [list [dict get $values latency] [dict get $values levels] [get_full_name $pin]]
        dict lappend members sram $entry
        if {[dict get $values gated]} {
            dict lappend members sram_gated $entry
        }
        set place unplaced
        if {[dict exists $side $pin]} {
            set place [dict get $side $pin]
            dict lappend members sram_$place $entry
        }
        record [format "sram %s %s %s %.4f levels %d" $clock [get_full_name $pin] \
                    $place [ns [dict get $values latency]] [dict get $values levels]]
    }

    foreach name $group_names {
        set entries [dict get $members $name]
        if {![llength $entries]} {
            record "insertion $clock $name 0"
            if {$name in [dict get $required $clock]} {
                fail "$clock has no $name sinks"
            }
            continue
        }
        set latencies [lsort -real [lmap entry $entries {lindex $entry 0}]]
        set levels    [lsort -integer [lmap entry $entries {lindex $entry 1}]]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        dict set means $clock $name $mean
        record [format "insertion %s %s %d %.4f %.4f %.4f" $clock $name [llength $latencies] \
                    [ns [lindex $latencies 0]] [ns $mean] [ns [lindex $latencies end]]]
        record [format "levels %s %s %d %.1f %d" $clock $name [lindex $levels 0] \
                    [expr {double([tcl::mathop::+ {*}$levels]) / [llength $levels]}] [lindex $levels end]]
        set ordered [lsort -real -index 0 $entries]
        lassign [lindex $ordered 0] earliest - earliest_pin
        lassign [lindex $ordered end] latest - latest_pin
        record [format "extremes %s %s earliest %s %.4f latest %s %.4f" $clock $name \
                    $earliest_pin [ns $earliest] $latest_pin [ns $latest]]
    }

    # Span over every flop and SRAM clock pin, against the skew bound and
    # the planned insertion delay
    set sinks [concat [dict get $members ungated] [dict get $members gated] [dict get $members sram]]
    set sinks [lsort -real -index 0 $sinks]
    if {![llength $sinks]} {
        fail "$clock reaches no sinks"
        continue
    }
    lassign [lindex $sinks 0] earliest - earliest_pin
    lassign [lindex $sinks end] latest - latest_pin
    set spread  [ns [expr {$latest - $earliest}]]
    set largest [ns $latest]
    set spread_verdict  [expr {$spread <= $::CLOCK_MAX_SKEW ? "within" : "OVER"}]
    set largest_verdict [expr {$largest <= $::CLOCK_INSERTION_ESTIMATE ? "within" : "OVER"}]
    record [format "span %s sinks %d earliest %s %.4f latest %s %.4f %s %s" $clock [llength $sinks] \
                $earliest_pin [ns $earliest] $latest_pin $largest \
                [format "spread %.4f %s bound %.3f" $spread $spread_verdict $::CLOCK_MAX_SKEW] \
                [format "largest %.4f %s estimate %.3f" $largest $largest_verdict $::CLOCK_INSERTION_ESTIMATE]]

    # SRAM clock pins behind gates of their own, against their estimate
    set gated_srams [lsort -real -index 0 [dict get $members sram_gated]]
    if {[llength $gated_srams]} {
        lassign [lindex $gated_srams end] gated_latest - gated_latest_pin
        set gated_verdict [expr {[ns $gated_latest] <= $::CLOCK_MACRO_GATE_ESTIMATE ? "within" : "OVER"}]
        record [format "gated sram %s pins %d latest %s %.4f %s estimate %.3f" $clock [llength $gated_srams] \
                    $gated_latest_pin [ns $gated_latest] $gated_verdict $::CLOCK_MACRO_GATE_ESTIMATE]
        if {$gated_verdict eq "OVER"} {
            fail [format "%s reaches the gated SRAM clock pin %s at %.4f ns, over its estimate %.3f ns" \
                      $clock $gated_latest_pin [ns $gated_latest] $::CLOCK_MACRO_GATE_ESTIMATE]
        }
    }

    # Network size by kind of cell
    set kinds [dict create buffers 0 delays 0 gates 0 muxes 0 other 0]
    dict for {cell master} [dict get $network $clock] {
        switch -glob -- $master {
            *__clkdlybuf*            {dict incr kinds delays}
            *dlclkp*                 {dict incr kinds gates}
            *__mux2*                 {dict incr kinds muxes}
            *__clkbuf_* - *__clkinv* {dict incr kinds buffers}
            default                  {dict incr kinds other}
        }
    }
    set depth [tcl::mathfunc::max {*}[lmap entry $sinks {lindex $entry 1}]]
    record [format "network %s cells %d buffers %d delays %d gates %d muxes %d other %d levels %d" $clock \
                [dict size [dict get $network $clock]] {*}[dict values $kinds] $depth]
}

# ---------------------------------------------------------------
# Skew on timed paths
# ---------------------------------------------------------------

# The clock pin's active edge towards the launched pin, from the cell's arcs
proc active_edge {clock_pin start_pin start_edge} {
    set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
    set active ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge to_pin] ne $start_pin} {
            continue
        }
        foreach arc [$edge timing_arcs] {
            if {[$arc to_edge_name] eq $start_edge} {
                set active [$arc from_edge_name]
            }
        }
    }
    $edges finish
    return $active
}

# Clock latency at a launching pin, on the side that the check uses
proc launch_latency {clock_pin pin_edge clock source_edge side} {
    set key [list $clock_pin $pin_edge $clock $source_edge $side]
    if {[info exists ::launch_cache($key)]} {
        return $::launch_cache($key)
    }
    set mark [expr {$source_edge eq "rise" ? "^" : "v"}]
    set latency ""
    set paths [[lindex [$clock_pin vertices] 0] path_iterator $pin_edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name found_mark]} {
            continue
        }
        if {$name ne $clock || $found_mark ne $mark} {
            continue
        }
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
        if {$latency eq ""} {
            set latency $time
        } else {
            set latency [expr {$side eq "max" ? max($latency, $time) : min($latency, $time)}]
        }
    }
    $paths finish
    set ::launch_cache($key) $latency
    return $latency
}

# Capture latency less launch latency on the worst path to each endpoint,
# between registers. Paths under set_max_delay are timed without clock
# latency, so they are only counted. The clock gates sit high in the tree,
# and their enable checks are kept apart from the registers'.
set skews   [dict create]
set counts  [dict create]
set bounded [dict create]
foreach check {setup hold} side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        if {[$end is_path_delay]} {
            set launch_clock  [$end startpoint_clock]
            set capture_clock [$end endpoint_clock]
            if {$launch_clock ne "NULL" && $capture_clock ne "NULL" && ![[$end startpoint] is_top_level_port]} {
                dict incr bounded [list $check [get_name $launch_clock] [get_name $capture_clock]]
            }
            continue
        }
        if {!([$end is_check] || [$end is_gated_clock]) || [$end is_output_delay]} {
            continue
        }
        set launch_clock  [$end startpoint_clock]
        set capture_clock [$end target_clk]
        if {$launch_clock eq "NULL" || $capture_clock eq "NULL"} {
            continue
        }
        set path  [$end path]
        set start [$end startpoint]
        if {[$start is_top_level_port]} {
            continue
        }
        set tag [split [[$path start_path] tag]]
        set start_edge  [expr {[string index [lindex $tag 2] 0] eq "^" ? "rise" : "fall"}]
        set source_edge [expr {[lindex $tag 4] eq "^" ? "rise" : "fall"}]

        if {[get_property $start direction] eq "input"} {
            set clock_pin $start
            set pin_edge  $start_edge
        } else {
            set pins  [$path pins]
            set index [lsearch -exact $pins $start]
            set clock_pin [lindex $pins [expr {$index + 1}]]
            if {$index < 0 || $clock_pin eq "" || [$clock_pin instance] ne [$start instance]} {
                fail "no launching clock pin behind [get_full_name $start]"
                continue
            }
            set pin_edge [active_edge $clock_pin $start $start_edge]
        }
        set launch_name [get_name $launch_clock]
        set launch ""
        if {$pin_edge ne ""} {
            set launch [launch_latency $clock_pin $pin_edge $launch_name $source_edge $side]
        }
        if {$launch eq ""} {
            fail "no $launch_name latency at [get_full_name $clock_pin]"
            continue
        }
        set skew [expr {[$end target_clk_delay] - $launch}]
        set capture_cell [[$end pin] instance]
        set kind [expr {[string match *dlclkp* [get_property $capture_cell ref_name]] ? "gates" : "registers"}]
        set key [list $check $launch_name [get_name $capture_clock] $kind]
        set entry [list $skew [$end check_crpr] [get_full_name [$start instance]] [get_full_name $capture_cell]]
        dict incr counts $key
        if {![dict exists $skews $key]} {
            dict set skews $key [list $entry $entry]
            continue
        }
        lassign [dict get $skews $key] largest smallest
        if {$skew > [lindex $largest 0]} {
            set largest $entry
        }
        if {$skew < [lindex $smallest 0]} {
            set smallest $entry
        }
        dict set skews $key [list $largest $smallest]
    }
}

foreach check {setup hold} {
    foreach clock $clocks {
        if {![dict exists $skews [list $check $clock $clock registers]]} {
            fail "no timed $check path from $clock to $clock between registers"
        }
    }
}
foreach key [lsort [dict keys $skews]] {
    lassign $key check launch_clock capture_clock kind
    foreach label {max min} entry [dict get $skews $key] {
        lassign $entry skew crpr launch capture
        record [format "skew %s %s %s %s paths %d %s %+.4f crpr %+.4f launch %s capture %s" \
                    $check $launch_clock $capture_clock $kind [dict get $counts $key] $label \
                    [ns $skew] [ns $crpr] $launch $capture]
    }
}

foreach key [lsort [dict keys $bounded]] {
    lassign $key check launch_clock capture_clock
    record [format "skew %s %s %s bounded paths %d" $check $launch_clock $capture_clock [dict get $bounded $key]]
}

# ---------------------------------------------------------------
# Balance against the tree's skew bound
# ---------------------------------------------------------------

proc compare {means clock first second} {
    if {![dict exists $means $clock $first] || ![dict exists $means $clock $second]} {
        return "n/a -"
    }
    set offset [expr {1e9 * ([dict get $means $clock $first] - [dict get $means $clock $second])}]
    return [format "%+.4f %s" $offset [expr {abs($offset) <= $::CLOCK_MAX_SKEW ? "within" : "OVER"}]]
}

foreach clock $clocks {
    record [format "balance %s gated-ungated %s west-east %s bound %.3f" $clock \
                [compare $means $clock gated ungated] [compare $means $clock sram_west sram_east] \
                $::CLOCK_MAX_SKEW]
}

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

if {$failures} {
    puts "clock tree figures: $failures failures, no report written"
    exit 1
}
record "end"
file mkdir [file dirname $::CLOCK_TREE_REPORT]
set channel [open $::CLOCK_TREE_REPORT.partial w]
puts $channel [join $lines \n]
close $channel
file rename -force $::CLOCK_TREE_REPORT.partial $::CLOCK_TREE_REPORT
