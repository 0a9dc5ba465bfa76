# ---------------------------------------------------------------
# clock_slew_check.tcl : clock network transitions against the clock-path limit
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

setting CLOCK_SLEW_REVISION final
setting CLOCK_SLEW_MODE     func
setting CLOCK_SLEW_CORNER   slow
setting CLOCK_SLEW_DB       $::LAYOUT_DIR/$::CLOCK_SLEW_REVISION.odb
setting CLOCK_SLEW_SPEF     $::LAYOUT_DIR/$::CLOCK_SLEW_REVISION.$::CLOCK_SLEW_CORNER.spef
setting CLOCK_SLEW_SDC      constraints/irsina_ntt_$::CLOCK_SLEW_MODE.sdc
setting CLOCK_SLEW_REPORT   build/clock_slew/${::CLOCK_SLEW_REVISION}_${::CLOCK_SLEW_MODE}_${::CLOCK_SLEW_CORNER}.txt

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

# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------

set corner_libs [dict create slow $::SLOW_LIB fast $::FAST_LIB]

if {$::CLOCK_SLEW_MODE ni {func shift capture}} {
    fail "unknown mode $::CLOCK_SLEW_MODE"
}
if {![dict exists $corner_libs $::CLOCK_SLEW_CORNER]} {
    fail "unknown corner $::CLOCK_SLEW_CORNER"
}
foreach path [list $::CLOCK_SLEW_DB $::CLOCK_SLEW_SPEF $::CLOCK_SLEW_SDC] {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
}
if {$failures} {
    exit 1
}

# One Liberty corner a session
define_corners $::CLOCK_SLEW_CORNER
read_liberty [dict get $corner_libs $::CLOCK_SLEW_CORNER]
read_liberty $::SRAM_LIB
if {[catch {read_db $::CLOCK_SLEW_DB} message]} {
    fail "cannot read the database: $message"
    exit 1
}
if {[catch {read_spef $::CLOCK_SLEW_SPEF} message]} {
    fail "cannot read the parasitics: $message"
    exit 1
}
if {[catch {read_sdc $::CLOCK_SLEW_SDC} message]} {
    fail "cannot read the constraints: $message"
    exit 1
}

# Ideal clocks time the tree with the clock's own transition at its root and
# understate the slew further down.
set_propagated_clock [all_clocks]

record "clock slew $::CLOCK_SLEW_REVISION $::CLOCK_SLEW_MODE $::CLOCK_SLEW_CORNER"
record "inputs $::CLOCK_SLEW_DB $::CLOCK_SLEW_SPEF $::CLOCK_SLEW_SDC"

# Slews and limits below are in the timer's user units.
if {abs([sta::time_ui_sta 1.0] - 1e-9) > 1e-15} {
    fail "the timer's time unit is not 1 ns"
    exit 1
}

# ---------------------------------------------------------------
# Clock-path limit
# ---------------------------------------------------------------

# The timer has no query for a clock's own slew limit, so the limit is read
# back from the constraints that it writes out.
file mkdir [file dirname $::CLOCK_SLEW_REPORT]
set written $::CLOCK_SLEW_REPORT.sdc
write_sdc -no_timestamp -digits 6 $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written

set limits [dict create]
foreach line [split $text \n] {
    if {![regexp {^set_max_transition\s+-clock_path\s+(?:-(rise|fall)\s+)?(\S+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} \
              $line -> edge value names]} {
        continue
    }
    if {![string is double -strict $value]} {
        fail "cannot read the clock-path limit in '$line'"
        continue
    }
    set edges [expr {$edge eq "" ? {rise fall} : [list $edge]}]
    foreach name $names {
        foreach edge $edges {
            dict set limits $name $edge $value
        }
    }
}

set smallest ""
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} {
        if {![dict exists $limits $name $edge]} {
            fail "no clock-path transition limit for $name ($edge) in the loaded constraints"
            continue
        }
        set value [dict get $limits $name $edge]
        if {$smallest eq "" || $value < $smallest} {
            set smallest $value
        }
    }
    if {[dict exists $limits $name rise] && [dict exists $limits $name fall]} {
        record [format "limit %s rise %.4f fall %.4f" $name [dict get $limits $name rise] [dict get $limits $name fall]]
    }
}
if {![llength [all_clocks]]} {
    fail "no clocks in the loaded constraints"
}
if {$failures} {
    exit 1
}

# ---------------------------------------------------------------
# Clock network pins
# ---------------------------------------------------------------

set kinds {port buffer_in buffer_out inverter_in inverter_out gate_in gate_out mux_in mux_out flop sram diode other}

proc pin_kind {pin} {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    set side [expr {[get_property $pin direction] eq "output" ? "out" : "in"}]
    if {[[sta::sta_to_db_inst $cell] isBlock]} {
        return sram
    }
    switch -glob -- $master {
        *dlclkp*  { return gate_$side }
        *__mux2*  { return mux_$side }
        *clkinv*  -
        *__inv_*  { return inverter_$side }
        *clkbuf*  -
        *clkdlybuf* -
        *__buf_*  { return buffer_$side }
        *__diode* { return diode }
    }
    if {[get_property $pin is_register_clock]} {
        return flop
    }
    return other
}

set network {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend network [list $source port]
    }
}
foreach pin [get_pins -hierarchical *] {
    if {![$pin is_hierarchical] && [sta::is_clock $pin]} {
        lappend network [list $pin [pin_kind $pin]]
    }
}

# ---------------------------------------------------------------
# Parasitics of the clock nets
# ---------------------------------------------------------------

# A clock net without parasitics is timed with its pin loads alone, and its
# slew reads low. Every driver in the network must be annotated.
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
# An output that drives no net (the tree's dummy loads) has nothing to
# annotate; it is counted apart.
set bare {}
set open_outputs 0
foreach entry $network {
    lassign $entry pin kind
    set name [get_full_name $pin]
    if {![dict exists $unannotated $name]} {
        continue
    }
    if {[$pin is_top_level_port] == 0 && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
        incr open_outputs
        continue
    }
    lappend bare $name
}
record "parasitics unannotated drivers $unannotated_count clock network [llength $bare] open outputs $open_outputs"
if {[llength $bare]} {
    fail "[llength $bare] clock network drivers without parasitics, first [lindex $bare 0]"
}

# ---------------------------------------------------------------
# Slews
# ---------------------------------------------------------------

foreach kind $kinds {
    dict set counts $kind 0
    dict set worst_of $kind 0.0
    dict set over_of $kind 0
}
set worst {0.0 "" "" "" ""}
set over {}
set unclocked {}
set no_slew {}
foreach entry $network {
    lassign $entry pin kind
    set name [get_full_name $pin]
    set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $clock_names]} {
        lappend unclocked $name
        continue
    }
    dict incr counts $kind
    set margin ""
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {![string is double -strict $slew] || $slew <= 0.0} {
            lappend no_slew "$name $edge"
            continue
        }
        set limit [tcl::mathfunc::min {*}[lmap clock $clock_names {dict get $limits $clock $edge}]]
        if {$slew > [dict get $worst_of $kind]} {
            dict set worst_of $kind $slew
        }
        if {$slew > [lindex $worst 0]} {
            set worst [list $slew $name $edge $kind $limit]
        }
        if {$slew > $limit && ($margin eq "" || $slew - $limit > [lindex $margin 0])} {
            set margin [list [expr {$slew - $limit}] $slew $edge $limit]
        }
    }
    if {$margin ne ""} {
        lassign $margin excess slew edge limit
        dict incr over_of $kind
        lappend over [list $slew $name $kind $edge $limit]
    }
}

if {[llength $unclocked]} {
    fail "[llength $unclocked] clock network pins with no clock, first [lindex $unclocked 0]"
}
if {[llength $no_slew]} {
    fail "[llength $no_slew] clock network pin edges with no slew, first [lindex $no_slew 0]"
}
foreach kind {port buffer_in buffer_out flop sram} {
    if {[dict get $counts $kind] == 0} {
        fail "no $kind pins in the clock network"
    }
}

set total 0
foreach kind $kinds {
    set count [dict get $counts $kind]
    incr total $count
    record [format "pins %s %d worst %.4f over %d" $kind $count [dict get $worst_of $kind] [dict get $over_of $kind]]
}
record "pins total $total"
if {[lindex $worst 1] ne ""} {
    lassign $worst slew name edge kind limit
    record [format "worst %s %s %s %.4f limit %.4f" $name $kind $edge $slew $limit]
} else {
    fail "no worst slew in the clock network"
}
foreach entry [lsort -real -decreasing -index 0 $over] {
    lassign $entry slew name kind edge limit
    record [format "over %s %s %s %.4f limit %.4f" $name $kind $edge $slew $limit]
}
record "result [llength $over] over"

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

# A session over the limit still writes its report, for the table, and
# fails after it. Any other failure leaves no report.
if {$failures} {
    puts "clock slew: $failures failures, no report written"
    exit 1
}
record "end"
set channel [open $::CLOCK_SLEW_REPORT.partial w]
puts $channel [join $lines \n]
close $channel
file rename -force $::CLOCK_SLEW_REPORT.partial $::CLOCK_SLEW_REPORT

if {[llength $over]} {
    puts [format "FAIL %d clock network pins over the clock-path limit of %.3f ns, worst %s %s %.4f ns" \
              [llength $over] $smallest [lindex $worst 1] [lindex $worst 2] [lindex $worst 0]]
    exit 1
}
puts [format "clock slew: %d clock network pins within the clock-path limit of %.3f ns" $total $smallest]
