# ---------------------------------------------------------------
# irsina_ntt_eco.toml : sign-off of the 75 MHz timing ECO
# ---------------------------------------------------------------

include  = ["signoff/irsina_ntt.limits.toml", "signoff/irsina_ntt_common.toml"]
name     = "irsina_ntt-eco"
design   = "designs/irsina_ntt_eco.json"
patience = 3

# Spare cells of the base layers, which make passes from the spare stage's
# report (-D spare_cells=N); they stand outside the disturbance's counts.
[vars]
spare_cells = "0"

[files]
synth = "build/synth/irsina_ntt.synth.v"
def   = "build/layout/eco.def"
gds   = "build/layout/eco.gds"

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

# The SRAM's LEF with a gate area on each input, as the router assumed it
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/layout/sky130_sram_1kbyte_1rw1r_32x256_8.antenna.lef"

# ---------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------

# The ECO only resizes cells and adds buffers on the base's routed database.
# Placement and the clock tree are not frozen whole: legalization may move
# a resized cell by a site, and the ECO may put a delay buffer in front of a
# leaf clock pin. Both count in the disturbance. Signals end at met4, so met5
# and via4 hold the grid alone and are frozen here; the ECO script compares
# the met4 straps, the macros and the clock root with the base and stops on
# any difference.
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "logic", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "timing ECO after netlist freeze: RTL, macros, pins, outline, grid and clock root unchanged"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irsina_ntt_func.sdc"]
vars = { CORE_PERIOD = "13.333" }

[[mode]]
name = "shift"
sdc  = ["constraints/irsina_ntt_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/irsina_ntt_capture.sdc"]

# ---------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------

# Both revisions keep the pin order as placed.
[[rebuilt]]
committed = "views/irsina_ntt.pins"
built     = "build/layout/eco.pins"

# ---------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------

# Logic instances resized, added or moved over the frozen netlist's logic
# instances, spares left out, at most 3% over all rounds.
[[goal]]
figure = "eco_disturbance_pct"
value  = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - $spare_cells - cells_added + cells_removed)"
max    = 3.0
