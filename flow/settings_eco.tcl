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
setting ECO_SKEW_SLACK   0.5

# Delay buffers for useful skew. A sink takes the one that delays it most
# while its clock arrival stays within the span bound. The kit's clock
# buffers give about 0.17, 0.19 and then 0.22 ns or more in front of one
# flop at the slow corner; buf_2 and buf_4 fill the step between (0.195 and
# 0.200 ns), on a leaf of one rising-edge sink.
setting ECO_SKEW_BUFFERS [list sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 \
                              sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4]

# Every core_clk sink stays within CLOCK_MAX_SKEW of the earliest sink at
# the slow corner in the first mode. A delayed sink is judged before its new
# leaf is routed, with no wire on it; routed, the kit's clkbuf_1 placed at
# its flop read 3 to 7 ps later than that, hence the reserve.
setting ECO_SPAN_CLOCK   core_clk
setting ECO_SPAN_RESERVE 0.010

# A later round may size an earlier round's skew buffer again. Its leaf is
# routed and extracted by then, so the reserve is smaller.
setting ECO_SPAN_RETUNE_RESERVE 0.003

# A sink that the span bound holds back may have the earliest sinks' leaf
# buffers sized down until they come later by what it lacks, if the floor
# of the span moves by no more than this, a small share of the bound. A
# leaf buffer of the derivative sized down one step delayed its sinks by
# 20 to 65 ps at the slow corner; none may pass the latest sink. The floor
# is set one step of the timer's report beyond what the refused sink needs.
setting ECO_SPAN_FLOOR_RAISE 0.020
setting ECO_SPAN_FLOOR_STEP  0.0005
setting ECO_SPAN_FLOOR_SIZES [list 16 8 4 2 1]

# Sized leaves load their parent buffers less and move their neighbours,
# so the raise is read again and repeated up to this many times.
setting ECO_SPAN_FLOOR_PASSES 3

# Extracted parasitics leave less to allow for than the estimates before
# routing, and each hold buffer counts against the disturbance.
setting ECO_HOLD_MARGIN  0.05
