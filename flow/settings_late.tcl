# ---------------------------------------------------------------
# settings_late.tcl : clock tree, routing and hand-off settings
# ---------------------------------------------------------------

# The same rule as settings.tcl: an environment variable of the same name
# overrides each value.

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------

setting CLOCK_BUFFERS    {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
setting CLOCK_LEAF       sky130_fd_sc_hd__clkbuf_4
setting CLOCK_MAX_SLEW   0.15
setting CLOCK_MAX_SKEW   0.25

# Largest insertion delay that the distribution was planned for, in ns at
# ss_100C_1v60 (the specification's clock distribution section)
setting CLOCK_INSERTION_ESTIMATE 3.6

# Largest insertion delay of an SRAM clock pin behind a gate of its own.
# The gate is balanced into the pin's sink, so the pin lands on the flops'
# mean arrival (about 3.2 ns at ss_100C_1v60 on the tile's routed tree)
# within the balance step and the pins' own spread.
setting CLOCK_MACRO_GATE_ESTIMATE 3.45
setting CLOCK_PIN_SLEW   0.15
# Clock-path transition that the leaf trees are built to, 0.03 ns inside
# the constraints' limit of 0.25 ns for routing detours
setting CLOCK_BUILD_SLEW 0.22
# The constraints' clock-path transition limit, which the routed clock
# drivers are held to
setting CLOCK_SLEW_LIMIT 0.25
# Rounds of the routed slew check, each on the result of the one before
setting SLEW_CHECK_ROUNDS 3
# Multiple of the clock layers' spacing that the clock structure's nets
# keep from other wires after routing; 1 routes them as any other net
setting CLOCK_STRUCTURE_SPACING 1

# Distribution of core_clk: the port, the cells that the structure finds
# on its net, the inverter of the trunk and branches and the buffer at the
# root of each band's leaf tree
setting CLOCK_PORT           core_clk
setting CLOCK_GATE_CELLS     sky130_fd_sc_hd__*dlclkp*
setting CLOCK_MUX_CELLS      sky130_fd_sc_hd__mux2*
setting CLOCK_TRUNK_CELL     sky130_fd_sc_hd__clkinv_16
setting CLOCK_LEAF_ROOT_CELL sky130_fd_sc_hd__clkbuf_16
setting CLOCK_MUX_DRIVE_CELL sky130_fd_sc_hd__clkinv_2
setting CLOCK_MUX_AT_PIN     0

# The gates of a band with at most this many sinks on a buffer of their
# own; 0 leaves every gate on the branch's net
setting CLOCK_GATE_DRIVER    0
setting CLOCK_ROOT_ENTRY_CELL sky130_fd_sc_hd__clkinv_4

# Split point of the trunk, as a share of the way from the west core edge
# to the centre
setting CLOCK_SPLIT_SHARE    0.45
# Share of the way that the north and south roots are pulled from their
# sinks' mean x towards the branch channel
setting CLOCK_OUTER_ROOT_PULL 0.0
# A repeater between an outer band's branch and its loads, at the channel
# mouth on the band's side (0 or 1)
setting CLOCK_OUTER_REPEATER 0
setting CLOCK_LEAF_OPTIONS {}

# Leaf trees are balanced by delay cells at their roots, a cell a pass,
# each the longest that the tree's lead allows within the step. The
# delays (ns at the slow corner) are first guesses, then measured.
setting CLOCK_BALANCE_PASSES 10
setting CLOCK_BALANCE_STEP   0.03
setting CLOCK_DELAY_CELLS    {sky130_fd_sc_hd__clkdlybuf4s50_1 0.95 sky130_fd_sc_hd__clkdlybuf4s25_1 0.56
                              sky130_fd_sc_hd__clkdlybuf4s15_1 0.40 sky130_fd_sc_hd__clkbuf_2 0.20
                              sky130_fd_sc_hd__clkbuf_4 0.18
                              sky130_fd_sc_hd__clkbuf_8 0.17 sky130_fd_sc_hd__clkbuf_16 0.16}
setting CLOCK_ROOT_SIZES     {{sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
                              {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}}
# Further families within which the clock slew repair may swap a driver,
# such as delay cells of one delay and two strengths
setting CLOCK_SLEW_SIZES     {}
# Slowest edge that a swap may leave at the loads of the cell swapped, well
# inside the clock-path limit of 0.25 ns
setting CLOCK_BALANCE_SLEW   0.20
setting CLOCK_DELAY_STRONG_CELLS {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Rounds of balance on the extracted tree after routing
setting CLOCK_ROUTED_ROUNDS  4

# The stage stops if an SRAM clock pin lies further than this from the
# flops' mean arrival, the bound that sign-off keeps for registers beside
# macros; the paths in between are judged by their own setup and hold
setting SRAM_CLOCK_SPREAD 0.5

# Port registers may sit 3% of the period from the mean clock arrival
setting PORT_SKEW_SHARE  0.03

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------

setting HOLD_MARGIN      0.15

# Shift mode's constraints, and the hold margin of their repair. The
# margin is wide, because the later repairs see only the functional
# constraints: a shift path with 0.08 ns at the tree ended 0.011 ns short
# once routed and extracted.
setting SHIFT_SDC        constraints/irsina_ntt_shift.sdc
setting SHIFT_HOLD_MARGIN 0.2
setting SETUP_MARGIN     0.05

# Setup slack that the power recovery keeps on every path, where a level
# sets POWER_RECOVERY: the sign-off's 0.100 ns goal and 0.150 ns for the
# wires to come and the flow's correlation with the sign-off
setting RECOVERY_MARGIN  0.25

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------

setting SRAM_GATE_AREA   0.06
setting DIODE_CELL       sky130_fd_sc_hd__diode_2
# The SRAM's LEF with a gate area on each input, which the antenna check
# of the routed result reads
setting SRAM_ANTENNA_LEF $::LAYOUT_DIR/$::SRAM_CELL.antenna.lef
setting ANTENNA_MARGIN   30
setting FILL_CELLS       {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Share of each layer's tracks held back from global routing
setting LAYER_ADJUSTMENT {met1 0.45 met2 0.35 met3 0.15 met4 0.10}

# ---------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------

setting TYP_LIB          $::CELL_LIB_DIR/sky130_fd_sc_hd__tt_025C_1v80.lib
setting RC_RULES_DIR     $::env(PDK_ROOT)/sky130A/libs.tech/openlane
setting CUT_RESISTANCE_LEF $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
setting EXTRACTOR        [list openroad -no_init -no_splash -threads $::THREADS]

# ---------------------------------------------------------------
# Stage databases
# ---------------------------------------------------------------

# The ECO sends its own routed database through the hand-off stage.
setting FINISH_INPUT     $::LAYOUT_DIR/4_route.odb
setting FINISH_OUTPUT    $::LAYOUT_DIR/final
setting VIEW_CORNER      slow
