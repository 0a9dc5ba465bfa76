# ---------------------------------------------------------------
# settings_eco.tcl : settings of the 75 MHz timing ECO
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings_late.tcl]

# ---------------------------------------------------------------
# Clock ECO
# ---------------------------------------------------------------

setting ECO_PERIOD       13.333
setting ECO_SKEW_BUFFER  sky130_fd_sc_hd__clkbuf_2
setting ECO_SKEW_SLACK   0.5
setting ECO_ROUND        1
setting ECO_INPUT        $::LAYOUT_DIR/4_route.odb
setting ECO_SLOW_SPEF    $::LAYOUT_DIR/final.slow.spef
setting ECO_FAST_SPEF    $::LAYOUT_DIR/final.fast.spef
setting ECO_FROZEN       $::LAYOUT_DIR/eco_frozen.txt
setting ECO_BASE_RECORD  $::LAYOUT_DIR/eco_base_record.txt
setting ECO_LIMIT_SHARE  0.03

# Extracted parasitics leave less to allow for than the estimates before
# routing, and each hold buffer counts against the disturbance.
setting ECO_HOLD_MARGIN  0.05
