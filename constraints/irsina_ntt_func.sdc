# ---------------------------------------------------------------
# irsina_ntt_func.sdc : functional mode, core and ring clocks
# ---------------------------------------------------------------

# The ECO revision times the same design at 13.333 ns through CORE_PERIOD.
# The 80 MHz speed grade sets CORE_PERIOD and CORE_SETUP_UNCERTAINTY, and
# the defaults below are the base's.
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

# The ECO keeps the base's 0.417 ns, 3% of 13.889 ns, because both revisions share the limits.
# The speed grade has limits of its own and takes 3% of its 12.5 ns.
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 1.2   [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05  [get_clocks {core_clk ring_clk}]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------

# Functional mode: the test clock mux passes ring_clk, the reset synchronizers
# and clock gates work normally, and the scan muxes select functional data.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan_en is held low by the tester outside scan.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] irsina_ntt_ports.sdc]
source [file join [file dirname [info script]] irsina_ntt_crossings.sdc]
