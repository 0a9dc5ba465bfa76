# ---------------------------------------------------------------
# settings_f80.mk : settings of the 80 MHz speed grade
# ---------------------------------------------------------------

# Included by the Makefile for DESIGN_NAME=irsina_ntt_f80, ahead of the
# tile's defaults. The speed grade is the tile's module, irsina_ntt, under
# a level name of its own, and it is its own base: no ECO or metal revision.
LEVEL_ARGUMENT = DESIGN_NAME=irsina_ntt_f80
LEVEL_SETTINGS = flow/settings_f80.mk

# ---------------------------------------------------------------
# Sources, build folder and sign-off
# ---------------------------------------------------------------

BUILD       = build/f80
SYNTH_TOP   = irsina_ntt
RTL_LIST    = rtl_f80/files.f
DESIGN_JSON = designs/irsina_ntt_f80.json
BASE_CONFIG = signoff/irsina_ntt_f80.toml
ECO_CONFIG  =

# Its one revision, and the hand-off folder's title for it
LEVEL_REVISIONS    = base
HANDOFF_BASE_TITLE = 80 MHz speed grade

export DESIGN = irsina_ntt

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

# Synthesis and the layout stages read these through the functional and
# flow constraints, whose own defaults are the tile's 13.889 and 0.417 ns.
# The setup uncertainty is 3% of the period.
LEVEL_PERIOD            = 12.5
LEVEL_SETUP_UNCERTAINTY = 0.375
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

# The speed grade's placement put the controller, and with it the test
# clock mux, about 880 um from the clock pins, where the tile's sat beside
# them: ring_clk's edge at the mux reached 0.68 ns at ss_100C_1v60 against
# the 0.25 ns clock-path limit. The mux goes beside the root at the pins,
# as in the derivative.
export CLOCK_MUX_AT_PIN = 1

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------

export SPARE_CELLS = 1

# ---------------------------------------------------------------
# Benches and own checks
# ---------------------------------------------------------------

# The bench and the random starts run on the speed grade's units at its
# period.
BENCH_LIST          = $(RTL_LIST)
RANDOM_START_DIR    = $(BUILD)/random_start
RANDOM_START_LEVELS = irsina_ntt:$(RTL_LIST):
