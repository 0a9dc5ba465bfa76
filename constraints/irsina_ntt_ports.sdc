# ---------------------------------------------------------------
# irsina_ntt_ports.sdc : port environment, budgets and derates
# ---------------------------------------------------------------

# Sourced by each mode's file after its clocks and case analysis, with
# core_period, ring_clock and ring_period set.

set sram_cell sky130_sram_1kbyte_1rw1r_32x256_8

# ---------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# Loads in pF
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports rand_ready]
set_load 0.020 [get_ports {ring_out_valid ring_out_data[*]}]

# ---------------------------------------------------------------
# Derates
# ---------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_cell]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$sram_cell]

# ---------------------------------------------------------------
# Slew limit
# ---------------------------------------------------------------

# The SRAM view limits its address and mask pins to 0.04 ns, which no cell
# meets, and its setup tables do not change with slew. Those pins are held to
# this design-wide limit instead, half the standard cells' own 1.5 ns.
set_max_transition 0.75 [current_design]

# Clock edges are held to a third of the data limit everywhere in the tree
# (the specification's clock distribution section). The layout flow reads
# these constraints with clock_tree_built at 0 before the tree exists, while
# its clocks are ideal, and leaves the limit out there.
if {![info exists ::clock_tree_built] || $::clock_tree_built} {
    set_max_transition -clock_path 0.25 [all_clocks]
}

# ---------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival $ring_clock]

# Load port
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {load_valid load_data[*]}]
set_input_delay  {*}$core_outside -min 0.0                          [get_ports {load_valid load_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports load_ready]
set_output_delay {*}$core_outside -min 0.0                          [get_ports load_ready]

# Store port
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports store_ready]
set_input_delay  {*}$core_outside -min 0.0                          [get_ports store_ready]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {store_valid store_data[*]}]
set_output_delay {*}$core_outside -min 0.0                          [get_ports {store_valid store_data[*]}]

# Randomness port
set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports {rand_valid rand_data[*]}]
set_input_delay  {*}$core_outside -min 0.0                          [get_ports {rand_valid rand_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports rand_ready]
set_output_delay {*}$core_outside -min 0.0                          [get_ports rand_ready]

# Control ring
set_input_delay  {*}$ring_outside -max [expr {0.35 * $ring_period}] [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -min 0.0                          [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max [expr {0.35 * $ring_period}] [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.0                          [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0.0                          [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0                          [get_ports {scan_out[*]}]

# ---------------------------------------------------------------
# Resets
# ---------------------------------------------------------------

# core_rst_n asserts asynchronously at its synchronizer, at the ring-domain
# abort flag and, in test mode, at every flop. One core period bounds it.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# Asynchronous input: no hold check, the bound above stays.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n asserts asynchronously at the ring synchronizer and, in test mode,
# at every ring-domain flop. One period of its clock bounds it.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# Asynchronous input: no hold check, the bound above stays.
set_false_path -hold -from [get_ports ring_rst_n]
