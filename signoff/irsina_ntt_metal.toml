# ---------------------------------------------------------------
# irsina_ntt_metal.toml : sign-off of the metal-only change
# ---------------------------------------------------------------

include  = ["signoff/irsina_ntt.limits.toml", "signoff/irsina_ntt_common.toml"]
name     = "irsina_ntt-metal"
design   = "designs/irsina_ntt_metal.json"
patience = 3

# The patched copy's netlist: the sign-off proves the final netlist equal
# to it, and the RTL check reads the patched copy that the design names.
[files]
synth = "build/metal/synth/irsina_ntt.synth.v"
def   = "build/layout/metal.def"
gds   = "build/layout/metal.gds"

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

# The SRAM's LEF with a gate area on each input, as the router assumed it
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/layout/sky130_sram_1kbyte_1rw1r_32x256_8.antenna.lef"

# ---------------------------------------------------------------
# Frozen base layers
# ---------------------------------------------------------------

# The change rewires spare cells of the ECO revision's routed database in
# metal: every cell, fill included, stays where it was, and the met5 and
# via4 straps of the grid stay as they were.
[frozen]
start  = "build/layout/eco.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "metal-only functional change from spare cells on the 75 MHz database"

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
# Clock-domain crossings
# ---------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_load_engine.twiddles_loaded"]
reason = "the twiddles-loaded flag, a core_clk level, passes the ring node's two-flop synchronizer"

# ---------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------

# Every revision keeps the pin order as placed.
[[rebuilt]]
committed = "views/irsina_ntt.pins"
built     = "build/layout/metal.pins"
