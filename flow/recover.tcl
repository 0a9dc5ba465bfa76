# ---------------------------------------------------------------
# recover.tcl : power recovery by sizing after the clock tree
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_late.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $::LAYOUT_DIR/3_cts.odb
set ::clock_tree_built 1
read_constraints $::FLOW_SDC
set_propagated_clock [all_clocks]
set_routing_layers -signal $::SIGNAL_LAYERS -clock $::CLOCK_LAYERS
estimate_parasitics -placement
report_corner_slack tree
report_design_area

# ---------------------------------------------------------------
# Recovery
# ---------------------------------------------------------------

# Cells go to smaller sizes and repair buffers come out wherever every
# path through them keeps the recovery margin: the sign-off's setup goal
# plus the reserve for the wires to come and for the flow's correlation
# with the sign-off.
repair_timing -recover_power 100 -setup_margin $::RECOVERY_MARGIN
report_corner_slack recovered

# Smaller drivers may break a slew, capacitance or fanout limit, and
# faster paths a hold check
repair_design -slew_margin $::SLEW_MARGIN
repair_timing -hold -hold_margin $::HOLD_MARGIN

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

estimate_parasitics -placement
check_port_arrivals $::PORT_SKEW_SHARE
report_corner_slack recover
report_design_area

write_db  $::LAYOUT_DIR/3_recover.odb
write_def $::LAYOUT_DIR/3_recover.def
