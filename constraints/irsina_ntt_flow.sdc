# ---------------------------------------------------------------
# irsina_ntt_flow.sdc : layout constraints, both modes at once
# ---------------------------------------------------------------

# The layout is repaired against this one file. scan_en stays free, so that
# shift paths get hold repair in the same run as the functional paths.
# CORE_PERIOD and CORE_SETUP_UNCERTAINTY default to the base's values.
set core_period 13.889
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
}
set core_setup_uncertainty 0.417
if {[info exists ::env(CORE_SETUP_UNCERTAINTY)]} {
    set core_setup_uncertainty $::env(CORE_SETUP_UNCERTAINTY)
}
if {[info exists ::CORE_SETUP_UNCERTAINTY]} {
    set core_setup_uncertainty $::CORE_SETUP_UNCERTAINTY
}
set ring_clock  ring_clk
set ring_period 40.0

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 1.2   [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05  [get_clocks {core_clk ring_clk}]

# ---------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------

# test_mode is held at 0 here. Left free, it lets core_clk reach the ring
# flops through the test clock mux, so the ring inputs' 14 ns budget meets the
# one-period crossing bound and the repair chases paths that no mode has.
# Shift timing of the ring chain is judged by the shift mode's own file.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] irsina_ntt_ports.sdc]
source [file join [file dirname [info script]] irsina_ntt_crossings.sdc]

# scan_en is static within a mode. It gets the scan ports' budget here so
# that the layout buffers its tree and repairs hold on the shift paths.
set test_outside [at_mean_arrival core_clk]
set_input_delay {*}$test_outside -max [expr {0.40 * $core_period}] [get_ports scan_en]
set_input_delay {*}$test_outside -min 0.0                          [get_ports scan_en]
