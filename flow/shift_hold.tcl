# ---------------------------------------------------------------
# shift_hold.tcl : hold repair against the shift mode's constraints
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_late.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $::LAYOUT_DIR/3_cts.odb
set ::clock_tree_built 1
read_constraints $::SHIFT_SDC
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack shift

# In shift mode the ring domain runs on core_clk through the test clock mux,
# so the paths between the two domains get same-clock hold checks that the
# functional constraints, which keep the clocks apart, never see.
repair_timing -hold -hold_margin $::SHIFT_HOLD_MARGIN

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack shift_repaired

write_db  $::LAYOUT_DIR/3_cts.odb
write_def $::LAYOUT_DIR/3_cts.def
