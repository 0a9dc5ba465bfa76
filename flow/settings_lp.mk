# ---------------------------------------------------------------
# settings_lp.mk : settings of the 75 MHz low-power part
# ---------------------------------------------------------------

# Included by the Makefile for DESIGN_NAME=irsina_ntt_lp, ahead of the
# tile's defaults. The low-power part is the tile's module, irsina_ntt, under
# a level name of its own, and it is its own base: no ECO or metal revision.
LEVEL_ARGUMENT = DESIGN_NAME=irsina_ntt_lp
LEVEL_SETTINGS = flow/settings_lp.mk

# ---------------------------------------------------------------
# Sources, build folder and sign-off
# ---------------------------------------------------------------

BUILD       = build/lp
SYNTH_TOP   = irsina_ntt
RTL_LIST    = rtl_lp/files.f
DESIGN_JSON = designs/irsina_ntt_lp.json
BASE_CONFIG = signoff/irsina_ntt_lp.toml
ECO_CONFIG  =

# Its one revision, and the hand-off folder's title for it
LEVEL_REVISIONS    = base
HANDOFF_BASE_TITLE = 75 MHz low-power part

export DESIGN = irsina_ntt

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

# Synthesis and the layout stages read these through the functional and
# flow constraints, whose own defaults are the tile's 13.889 and 0.417 ns.
# The setup uncertainty is 3% of the period.
LEVEL_PERIOD            = 13.333
LEVEL_SETUP_UNCERTAINTY = 0.400
export CORE_PERIOD            = $(LEVEL_PERIOD)
export CORE_SETUP_UNCERTAINTY = $(LEVEL_SETUP_UNCERTAINTY)

# The environment carries no content into the stage stamps, so synthesis
# counts this file among its inputs.
SYNTH_SETTINGS = $(LEVEL_SETTINGS)
LAYOUT_PERIODS = $(CORE_PERIOD)

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------

# The tile's outline, so that the part drops into the same slot
CORE_WIDTH  = 2734.24
CORE_HEIGHT = 1822.40

# The tile's pins, the scan ports among them, where the tile has them
export SCAN_PIN_VIEW = views/irsina_ntt.pins

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------

# The test clock mux beside the root at the pins, as in the speed grade,
# whose units this part takes
export CLOCK_MUX_AT_PIN = 1

# The north band holds fourteen gates. Those of at most 60 flops (the mask
# reduction's, the twiddle data's and share 1's load capture) hang on a
# buffer of their own. The larger ones stay on the branch: behind the
# buffer the randomness entries' trees became the band's latest and took
# every other tree 0.14 ns later.
export CLOCK_GATE_DRIVER = 60

# The north and south bands' loads hang on a repeater at the channel's
# mouth on the band's side, and their roots stand halfway from their
# sinks' mean x towards the branch channel. On the layout of the mended
# RTL the north band's sinks lay further east: from the root at their mean
# x the north branch carried 0.205 pF over 1,080 um, and its far pins saw
# 0.28 ns at ss_100C_1v60 even on met3 and met4.
export CLOCK_OUTER_REPEATER    = 1
export CLOCK_OUTER_ROOT_PULL   = 0.5

# The outer bands' repeater adds a clkbuf_16 stage of about 0.15 ns to
# the flops' mean arrival, on which the gated SRAM clock pins land, so
# their estimate moves from 3.45 to 3.60 ns, the insertion bound of every
# sink. It was set after the first build with the repeater read 3.492 ns.
export CLOCK_MACRO_GATE_ESTIMATE = 3.60

# The routed clock slew repair works to 0.24 ns, so that the nets that it
# cannot change after the last routing keep some room under the 0.25 ns
# limit: a clock gate of the largest size was left at 0.2507 ns.
export CLOCK_SLEW_LIMIT = 0.24

# The clock slew repair may take a delay cell to the stronger cell of the
# same delay: placed apart, a clkdlybuf4s50_1 drove 72 um to the next cell
# of its chain at 0.266 ns.
export CLOCK_SLEW_SIZES = {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2} \
                          {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2} \
                          {sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2}

# The clock structure's nets keep the default spacing. Spaced at twice
# the met3 and met4 spacing (runs 27 to 29), on the mended layout they
# crowded the branch channel: routed again there, two repair nets went
# 3.5 mm round the macro row (1.9 ns at their loads), and in another build
# the balance left an SRAM clock pin at 4.23 ns. With the outer repeater
# and the pulled roots the default spacing holds every clock pin under
# 0.25 ns.

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------

# The placer leaves the netlist alone, the repairs change only failing
# paths and aim at the sign-off's 0.100 ns setup goal plus 0.050 ns for
# the flow's correlation with the sign-off, and the recovery stage after
# the tree gives the slack beyond its margin back to power.
export POWER_RECOVERY = 1
export SETUP_MARGIN   = 0.15

# Hold and slew repairs keep less in hand than the tile's 0.15 ns and 25%:
# every hold and repair buffer toggles with its data. The tile's routed
# hold came within 45 ps of the sign-off's (run 25's correlation table).
export HOLD_MARGIN = 0.10
export SLEW_MARGIN = 15

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------

export SPARE_CELLS = 1

# ---------------------------------------------------------------
# Benches and own checks
# ---------------------------------------------------------------

# The bench and the random starts run on the part's units at its period.
BENCH_LIST          = $(RTL_LIST)
RANDOM_START_DIR    = $(BUILD)/random_start
RANDOM_START_LEVELS = irsina_ntt:$(RTL_LIST):
