# ---------------------------------------------------------------
# timing.tcl : slow-corner timing of the synthesized controller
# ---------------------------------------------------------------

read_liberty $::env(LIBERTY)
read_verilog $::env(BUILD_DIR)/controller.v
link_design controller

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name ring_clk -period 40.000 [get_ports ring_clk]
set_clock_groups -asynchronous -group core_clk -group ring_clk
set_clock_uncertainty -setup 0.417 [get_clocks core_clk]
set_clock_uncertainty -setup 1.200 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.050 [all_clocks]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------
# Ring interface: 35% of the ring period outside
# ---------------------------------------------------------------

set_input_delay  14.0 -clock ring_clk [get_ports {ring_in_valid ring_in_data*}]
set_output_delay 14.0 -clock ring_clk [get_ports {ring_out_valid ring_out_data*}]

# ---------------------------------------------------------------
# Datapath side: 40% of the core period in the neighbouring units
# ---------------------------------------------------------------

set_input_delay  5.333 -clock core_clk [get_ports {done transform_cycles* transform_cycles_valid}]
set_output_delay 5.333 -clock core_clk [get_ports {start start_opcode* start_slot*}]

# Resets are asynchronous pins, timed only into their synchronizers
set_false_path -from [get_ports {core_rst_n ring_rst_n}]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.02 [all_outputs]

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
