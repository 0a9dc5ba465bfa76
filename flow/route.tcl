# ---------------------------------------------------------------
# route.tcl : global route, antennas, detailed route, fill
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_late.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $::LAYOUT_DIR/3_cts.odb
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

repair_timing -setup -setup_margin $::SETUP_MARGIN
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
