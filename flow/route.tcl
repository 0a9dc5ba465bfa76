# ---------------------------------------------------------------
# route.tcl : global route, antennas, detailed route, fill
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_late.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $::LAYOUT_DIR/[expr {$::POWER_RECOVERY ? "3_recover.odb" : "3_cts.odb"}]
set ::clock_tree_built 1
read_constraints $::FLOW_SDC
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# SRAM antenna data
# ---------------------------------------------------------------

# The SRAM's LEF gives its inputs no gate area, so nothing would protect
# the long nets into them. Each input gets the area that the run-time
# copy of the LEF states, unless the database already has a model.
foreach library [[ord::get_db] getLibs] {
    foreach cell [$library getMasters] {
        if {![$cell isBlock]} {
            continue
        }
        foreach mterm [$cell getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} && ![$mterm hasDefaultAntennaModel]} {
                [$mterm createDefaultAntennaModel] addGateAreaEntry $::SRAM_GATE_AREA
            }
        }
    }
}

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------

# Shares of each layer held back from the global router, most on met1 and
# met2, where the cells' pins are reached. The congestion report lists the
# tile edges still over the reduced capacity; they cluster at the mouths of
# the channels between SRAM columns, where the buses cross the macro rows.
set_routing_layers -signal $::SIGNAL_LAYERS -clock $::CLOCK_LAYERS
foreach {layer share} $::LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $share
}

# Where the level asks for it, the clock structure's long nets (root,
# trunk, branches, band roots, SRAM taps and spines) keep a multiple of
# the clock layers' spacing from their neighbours. Their wire capacitance
# is mostly coupling to the signal wires beside them: on the low-power
# part's first routed build the middle band's SRAM root and the north
# branch, each about 600 to 850 um of wire, left edges of 0.2509 ns at
# ss_100C_1v60 against the 0.25 ns clock-path limit, and their drivers
# are the library's largest clock cells.
if {$::CLOCK_STRUCTURE_SPACING > 1} {
    set spacing {}
    foreach layer [split $::CLOCK_LAYERS -] {
        lappend spacing $layer *$::CLOCK_STRUCTURE_SPACING
    }
    create_ndr -name clock_structure -spacing $spacing
    set spaced 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^clock_(root|trunk|branch|region|macro)_} [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                assign_ndr -ndr clock_structure -net [[$iterm getNet] getName]
                incr spaced
            }
        }
    }
    puts "clock structure: $spaced nets routed at $::CLOCK_STRUCTURE_SPACING times the spacing of $::CLOCK_LAYERS"
}

global_route -congestion_iterations 50 \
             -congestion_report_file $::LAYOUT_DIR/congestion.rpt \
             -verbose

estimate_parasitics -global_routing
report_corner_slack global_route

# ---------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------

global_route -start_incremental

# test_mode's net sits behind the flow constraints' case analysis, which
# hides it from repairs; on the global routes its slew grew past the limit
# at the clock gates' test enables, so it is repaired here once more with
# the case analysis lifted.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::SLEW_MARGIN
set_case_analysis 0 [get_ports test_mode]

set repair_options {}
if {$::POWER_RECOVERY} {
    source $::env(PNR_POWER_HOOKS)
    set repair_options $::POWER_REPAIR_OPTIONS
}
repair_timing -setup -setup_margin $::SETUP_MARGIN {*}$repair_options
repair_timing -hold -hold_margin $::HOLD_MARGIN
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::LAYOUT_DIR/congestion_repair.rpt

estimate_parasitics -global_routing
report_corner_slack repaired

# ---------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------

repair_antennas $::DIODE_CELL -iterations 5 -ratio_margin $::ANTENNA_MARGIN
check_antennas

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------

detailed_route -output_drc $::LAYOUT_DIR/route_drc.rpt -verbose 1

# ---------------------------------------------------------------
# Clock balance on the extracted tree
# ---------------------------------------------------------------

# The tree was balanced on placement estimates, which miss the detours of
# long clock wires around the macros by up to 0.15 ns. Each round extracts
# the routed layout as the sign-off does, moves the delay cells at the
# branch points, and routes the nets that changed again. A last round
# repairs the slews of the rerouted wires and the hold paths that the moved
# clocks broke.
source [file join [file dirname [info script]] clock_balance.tcl]
set held [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set held [$inst getName] 1
        unset_dont_touch [sta::db_to_sta_inst $inst]
    }
}

proc masters_now {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc extract_routed {stem} {
    write_def $stem.def
    exec env FINISH_OUTPUT=$stem EXTRACT_CORNERS=[list slow fast] {*}$::EXTRACTOR \
        -exit [file join [file dirname [info script]] extract.tcl] > $stem.extract.log 2>@ stderr
    read_spef -corner slow $stem.slow.spef
    read_spef -corner fast $stem.fast.spef
}

# Cells put in or resized since a snapshot go to legal places with the rest
# locked, and their nets are routed again
proc route_changes {before label} {
    set block [ord::get_db_block]
    set moving [dict create]
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            dict set moving $name 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    foreach net $::balance_nets {
        dict set touched [$net getName] $net
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # A clock structure net routed again gives up its spacing rule. After
    # the signal wires, the channels between SRAM columns have no met4
    # tracks left at twice the spacing, and the router took the low-power
    # part's north branch down to met2 for 340 um (0.42 ns at its far
    # pins, 0.28 ns when routed again on met3 and met4 without the rule).
    set unspaced 0
    dict for {name net} $touched {
        if {[$block findNet $name] eq "NULL"} {
            continue
        }
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_structure"} {
            $net setNonDefaultRule NULL
            incr unspaced
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {$unspaced} {
        puts "$label: $unspaced clock structure nets routed again at the default spacing"
    }
    puts "$label: [dict size $moving] cells placed, [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $::LAYOUT_DIR/congestion_$label.rpt
    detailed_route -output_drc $::LAYOUT_DIR/route_drc_$label.rpt -verbose 1
}

for {set round 1} {$round <= $::CLOCK_ROUTED_ROUNDS} {incr round} {
    extract_routed $::LAYOUT_DIR/clock_balance_$round
    set before [masters_now]
    global_route -start_incremental
    set ::balance_nets [balance_pass routed_$round]
    if {![llength $::balance_nets]} {
        global_route -end_incremental
        break
    }
    route_changes $before clock_$round
}

extract_routed $::LAYOUT_DIR/clock_balance_hold
report_corner_slack balanced
set before [masters_now]
set ::balance_nets {}
global_route -start_incremental
# A clock driver whose routed net carries an edge over the clock-path limit
# takes a stronger size of its own kind: the speed grade's converter gate
# drove 0.261 ns after routing, where the tree was built to 0.22 ns.
set ::balance_nets [balance_slew_repair clock_hold $::CLOCK_SLEW_LIMIT]
repair_design -slew_margin $::SLEW_MARGIN
repair_timing -hold -hold_margin $::HOLD_MARGIN
# A hold buffer can drive a long wire: in run 16 one left a 0.757 ns edge
# against the 0.75 ns limit, so the slews are repaired once more
repair_design -slew_margin $::SLEW_MARGIN
route_changes $before clock_hold

# Those repairs were placed on global-route estimates. The routed result is
# extracted once more, and where a cell's pin carries an edge over its limit
# there, the slews are repaired on the extracted wires and the changed nets
# routed again: the speed grade's first routed build left a repair buffer's
# net at 0.818 ns against 0.75 ns. Macro pins keep the limits that the
# sign-off lists for them and are left out of the count.
proc routed_slew_misses {} {
    with_output_to_variable text {report_check_types -max_slew -violators -corner slow}
    set misses {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        lappend misses $name
    }
    return $misses
}
# The changed nets are routed again through what the rest left free, and
# on the low-power part's layout of the mended RTL two of them went 3.5 mm
# round a macro row (1.9 ns at their loads, and a setup miss of 0.18 ns),
# so the check runs again on each result, up to SLEW_CHECK_ROUNDS times.
for {set round 1} {$round <= $::SLEW_CHECK_ROUNDS} {incr round} {
    set label [expr {$round == 1 ? "slew_check" : "slew_check_$round"}]
    extract_routed $::LAYOUT_DIR/$label
    set misses [routed_slew_misses]
    puts "slew check: [llength $misses] cell pins over their limit after routing[expr {[llength $misses] ? ", first [lindex $misses 0]" : ""}]"
    if {![llength $misses]} {
        break
    }
    set before [masters_now]
    set ::balance_nets {}
    global_route -start_incremental
    # The misses count clock pins too, and the hold step's routing can move
    # a clock net after its drivers were sized: the low-power part's delay
    # chains left pins at 0.345 ns there.
    set ::balance_nets [balance_slew_repair $label $::CLOCK_SLEW_LIMIT]
    repair_design -slew_margin $::SLEW_MARGIN
    route_changes $before $label
}
# ---------------------------------------------------------------
# Antennas of the routed result
# ---------------------------------------------------------------

# The router's own antenna check read the derivative's routed database as
# clean, while OpenROAD's check_antennas, which the sign-off runs, found a
# met4 wire into an SRAM data pin at a side-area ratio of 1459 against 400
# (run 32). The routed result is therefore checked by OpenROAD too, and
# each pin that it reports gets a diode beside it; the pin's net is routed
# again with the diode on it.
proc antenna_misses {stem} {
    write_def $stem.def
    exec env ANTENNA_DEF=$stem.def ANTENNA_REPORT=$stem.rpt ANTENNA_SRAM_LEF=$::SRAM_ANTENNA_LEF \
        {*}$::EXTRACTOR -exit [file join [file dirname [info script]] antenna_check.tcl] > $stem.log 2>@ stderr
    if {![file exists $stem.rpt]} {
        error "antenna check: no report in $stem.rpt"
    }
    set misses {}
    set pin ""
    set channel [open $stem.rpt]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $misses} {
            lappend misses $pin
        }
    }
    close $channel
    return $misses
}

set diode_master [[ord::get_db] findMaster $::DIODE_CELL]
set ::diodes 0
for {set round 1} {$round <= 2} {incr round} {
    set misses [antenna_misses $::LAYOUT_DIR/antenna_check_$round]
    puts "antenna check $round: [llength $misses] pins over a ratio[expr {[llength $misses] ? ": [join $misses {, }]" : ""}]"
    if {![llength $misses]} {
        break
    }
    set before [masters_now]
    set ::balance_nets {}
    global_route -start_incremental
    foreach name $misses {
        set slash [string last / $name]
        set iterm [[[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]] \
                       findITerm [string range $name [expr {$slash + 1}] end]]
        set box [$iterm getBBox]
        set diode [odb::dbInst_create [ord::get_db_block] $diode_master antenna_diode_${round}_[incr ::diodes]]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect [$iterm getNet]
        lappend ::balance_nets [$iterm getNet]
    }
    route_changes $before antenna_$round
}
if {[llength $misses]} {
    error "antenna check: [llength $misses] pins still over a ratio after two rounds"
}

foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $held [$inst getName]] || [string match clock_delay_* [$inst getName]]} {
        set_dont_touch [sta::db_to_sta_inst $inst]
    }
}

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------

filler_placement $::FILL_CELLS
global_connect
check_placement -verbose

# ---------------------------------------------------------------
# Results
# ---------------------------------------------------------------

# The database and DEF are written ahead of any extraction, which drops the
# router's patches.
write_db  $::LAYOUT_DIR/4_route.odb
write_def $::LAYOUT_DIR/4_route.def

check_antennas
report_design_area
