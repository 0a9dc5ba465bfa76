# ---------------------------------------------------------------
# clock_slew_no_limit.sed : constraints without the clock-path limit
# ---------------------------------------------------------------
# expect: no clock-path transition limit for core_clk
/^[[:space:]]*set_max_transition[[:space:]].*-clock_path/d
