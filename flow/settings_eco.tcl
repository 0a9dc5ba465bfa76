# ---------------------------------------------------------------
# settings_eco.tcl : settings of the 75 MHz timing ECO
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings_late.tcl]

# ---------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------

setting ECO_PERIOD       13.333
setting ECO_ROUND        1
setting ECO_INPUT        $::LAYOUT_DIR/4_route.odb
setting ECO_SLOW_SPEF    $::LAYOUT_DIR/final.slow.spef
setting ECO_FAST_SPEF    $::LAYOUT_DIR/final.fast.spef
setting ECO_FROZEN       $::LAYOUT_DIR/eco_frozen.txt
setting ECO_BASE_RECORD  $::LAYOUT_DIR/eco_base_record.txt
setting ECO_LIMIT_SHARE  0.03

# repair changes and routes the input; timing times a routed and extracted
# round in every mode and judges it.
setting ECO_STEP         repair

# Sign-off modes. The first is held to the setup margin; every mode keeps
# hold at the fast corner.
setting ECO_MODES        [list func    constraints/irsina_ntt_func.sdc \
                               shift   $::SHIFT_SDC \
                               capture constraints/irsina_ntt_capture.sdc]

# ---------------------------------------------------------------
# Setup margin
# ---------------------------------------------------------------

# Setup slack held in the first mode at the slow corner. The repair aims
# at it, useful skew takes the endpoints under it, and the rounds end once
# the extracted result reaches it.
setting ECO_SETUP_MARGIN 0.100

# ---------------------------------------------------------------
# Clock ECO
# ---------------------------------------------------------------

# The launched paths of a flop with a delayed clock keep this reserve,
# apart from the setup margin.
setting ECO_SKEW_BUFFER  sky130_fd_sc_hd__clkbuf_2
setting ECO_SKEW_SLACK   0.5

# Extracted parasitics leave less to allow for than the estimates before
# routing, and each hold buffer counts against the disturbance.
setting ECO_HOLD_MARGIN  0.05
