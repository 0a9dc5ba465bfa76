# ---------------------------------------------------------------
# irsina_ntt_crossings.sdc : bounds between core_clk and ring_clk
# ---------------------------------------------------------------

# Command and status handshake: the request, acknowledge and abort flag pass
# two-flop synchronizers, and the command word is held until the acknowledge
# returns. One core period bounds the skew between a synchronizer's input and
# the data that it qualifies.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring: acknowledge, tag echo and status copies, qualified the same way.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check between unrelated clocks; the bounds above stay.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check between unrelated clocks; the bounds above stay.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
