# ---------------------------------------------------------------
# cts.tcl : clock trees, timing repair after the tree
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_late.tcl]
source [file join [file dirname [info script]] reports.tcl]

# With spare cells the tree starts from the placement that holds them
read_db $::LAYOUT_DIR/[expr {$::SPARE_CELLS ? "2_spares.odb" : "2_place.odb"}]
read_constraints $::FLOW_SDC
set_routing_layers -signal $::SIGNAL_LAYERS -clock $::CLOCK_LAYERS

# ---------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------

# A tool's own tree options (slew and skew bounds) come from its hook file,
# named by PNR_HOOKS.
set ::CTS_OPTIONS {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source [file join [file dirname [info script]] clock_structure.tcl]

# The tree builder can leave a clock of ten registers or fewer hanging on
# its port, mux or gate. Such a net gets one buffer, so every register is
# reached through a built tree. Spare flops have their clock tied off, and
# an SRAM clock pin behind a gate of its own has the gate beside it.
set bare_nets {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[string match ${::SPARE_PREFIX}* [[$db_pin getInst] getName]]
        || [[[$db_pin getInst] getMaster] isBlock]} {
        continue
    }
    set net [$db_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clk* [[[$driver getInst] getMaster] getName]]} {
        dict set bare_nets [$net getName] $net
    }
}
foreach name [dict keys $bare_nets] {
    puts "clock net $name has no tree: buffered"
    insert_buffer -net [get_nets [string map {[ \\[ ] \\]} $name]] -buffer_cell $::CLOCK_LEAF \
                  -buffer_name clock_leaf_buffer -net_name clock_leaf_net
}

# ---------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------

# Port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $::FLOW_SDC
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A tree that still clocks the SRAMs far from the flops that they exchange
# data with stops the stage here.
set macro_offset [dict get [report_clock_arrivals core_clk] macros]
if {$macro_offset > $::SRAM_CLOCK_SPREAD} {
    error [format "cts: SRAM clock pins lie %.3f ns from the flops' mean arrival, over %.3f ns" \
               $macro_offset $::SRAM_CLOCK_SPREAD]
}

check_port_arrivals $::PORT_SKEW_SHARE
report_corner_slack tree

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------

set repair_options {}
if {$::POWER_RECOVERY} {
    source $::env(PNR_POWER_HOOKS)
    set repair_options $::POWER_REPAIR_OPTIONS
}
repair_timing -setup -setup_margin $::SETUP_MARGIN {*}$repair_options
repair_timing -hold -hold_margin $::HOLD_MARGIN

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

estimate_parasitics -placement
check_port_arrivals $::PORT_SKEW_SHARE
report_corner_slack cts
report_checks -path_delay max -group_path_count 3 -format end -scenes slow
report_checks -path_delay min -group_path_count 3 -format end -scenes fast
report_design_area

write_db  $::LAYOUT_DIR/3_cts.odb
write_def $::LAYOUT_DIR/3_cts.def
