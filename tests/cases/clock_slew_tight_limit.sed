# ---------------------------------------------------------------
# clock_slew_tight_limit.sed : clock-path limit tightened to 0.01 ns
# ---------------------------------------------------------------
# expect: over the clock-path limit of 0.010 ns
s/^\([[:space:]]*\)set_max_transition -clock_path [0-9.]* /\1set_max_transition -clock_path 0.01 /
