# ---------------------------------------------------------------
# timing_sta.tcl : converter stage timing at ss, 1.60 V, 100 C
# ---------------------------------------------------------------

set build   $::env(BUILD)
set liberty $::env(LIBERTY)

read_liberty $liberty
read_verilog $build/dom_converter_netlist.v
link_design dom_converter

# core_clk, 75 MHz unless a period is given
set period 13.333
if {[info exists ::env(CLOCK_PERIOD)]} {
    set period $::env(CLOCK_PERIOD)
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.417 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# Inputs: control and fresh bits come from registers; the shares may come
# straight from the read crossbar late in the cycle, so they get 9 ns.
set_input_delay 4.000 -clock core_clk [get_ports {advance in_valid fresh* rst_n test_mode}]
set_input_delay 9.000 -clock core_clk [get_ports {in_share0* in_share1*}]
set_input_transition 0.150 [all_inputs]
set_output_delay 2.000 -clock core_clk [all_outputs]
set_load 0.020 [all_outputs]

# Reports
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins]
report_checks -path_delay min
report_worst_slack -max
report_worst_slack -min
report_tns

# Summary
set stage_path [lindex [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins]] 0]
puts "summary stage_slack [format %.2f [get_property $stage_path slack]]"
