# ---------------------------------------------------------------
# settings_b2.mk : settings of the two-butterfly derivative
# ---------------------------------------------------------------

# Included by the Makefile for DESIGN_NAME=irsina_ntt_b2, ahead of the
# tile's defaults. Layout settings are passed to the stage scripts in the
# environment, which flow/settings*.tcl read over their own values.
LEVEL_ARGUMENT = DESIGN_NAME=irsina_ntt_b2
LEVEL_SETTINGS = flow/settings_b2.mk

# ---------------------------------------------------------------
# Sources, build folder and sign-off
# ---------------------------------------------------------------

BUILD       = build/b2
SYNTH_TOP   = irsina_ntt_b2
RTL_LIST    = rtl/files_b2.f
DESIGN_JSON = designs/irsina_ntt_b2.json
BASE_CONFIG = signoff/irsina_ntt_b2.toml
ECO_CONFIG  = signoff/irsina_ntt_b2_eco.toml

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------

# Outline fixed at the derivative's RTL freeze from its netlist with scan
# twins (45.00% utilization at 1.5:1)
CORE_WIDTH  = 2680.88
CORE_HEIGHT = 1787.04

export DESIGN = irsina_ntt_b2


# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------

# The derivative takes no spare cells: its databases stay release 1.2's.
export SPARE_CELLS = 0

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------

# The controller, and with it the test clock mux, is placed about 900 um
# from the clock pins, where the tile's sat beside them. The long wires
# from the pins slowed core_clk's edge at the pin to 0.81 ns and ring_clk's
# at the mux to 0.51 ns, so the mux is moved beside the root at the pins.
export CLOCK_MUX_AT_PIN = 1

# The north band's sinks centre 460 um east of the branch channel, and the
# routed branch reached 0.266 ns at the band root against the limit of
# 0.25 ns. The outer roots stand halfway between.
export CLOCK_OUTER_ROOT_PULL = 0.25

# ---------------------------------------------------------------
# Benches and own checks
# ---------------------------------------------------------------

BENCH_SIZE         = 2
LAT_WRITEBACK_CASE = tests/cases/lat_writeback_stages_b2.patch
