# ---------------------------------------------------------------
# settings_b2.mk : settings of the two-butterfly derivative
# ---------------------------------------------------------------

# Included by the Makefile for DESIGN_NAME=irsina_ntt_b2, ahead of the
# tile's defaults. Layout settings are passed to the stage scripts in the
# environment, which flow/settings*.tcl read over their own values.
LEVEL_ARGUMENT = DESIGN_NAME=irsina_ntt_b2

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
# Clock tree
# ---------------------------------------------------------------

# The controller, and with it the test clock mux, is placed about 900 um
# from the clock pin, where the tile's sat beside it. The mux's entry
# inverter goes to the pin and drives the long wire at a clock buffer's
# strength.
export CLOCK_MUX_ENTRY_AT_PIN = 1
export CLOCK_MUX_ENTRY_CELL   = sky130_fd_sc_hd__clkinv_16

# ---------------------------------------------------------------
# Benches and own checks
# ---------------------------------------------------------------

BENCH_SIZE         = 2
LAT_WRITEBACK_CASE = tests/cases/lat_writeback_stages_b2.patch
