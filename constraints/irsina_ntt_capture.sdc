# ---------------------------------------------------------------
# irsina_ntt_capture.sdc : scan capture mode on core_clk
# ---------------------------------------------------------------

set core_period 50.0
set ring_clock  core_clk
set ring_period $core_period

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

# ring_clk is not created: in capture mode the test clock mux feeds the ring
# domain from core_clk, and ring_clk reaches no register.
create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 1.5  [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------

# Capture mode: the test clock mux selects core_clk, the reset synchronizers are
# bypassed and the clock gates are forced open.
set_case_analysis 1 [get_ports test_mode]
# Capture mode: every flop takes its functional input for one capture pulse
# at the test clock rate, with the resets released.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] irsina_ntt_ports.sdc]
