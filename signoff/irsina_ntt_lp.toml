# ---------------------------------------------------------------
# irsina_ntt_lp.toml : sign-off of the 75 MHz low-power part
# ---------------------------------------------------------------

include  = ["signoff/irsina_ntt_lp.limits.toml", "signoff/irsina_ntt_common.toml"]
name     = "irsina_ntt_lp"
design   = "$design_file"
patience = 3

[vars]
build       = "build/lp"
design_file = "designs/irsina_ntt_lp.json"

[files]
synth = "$build/synth/irsina_ntt.synth.v"
def   = "$build/layout/final.def"
gds   = "$build/layout/final.gds"

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

# The SRAM's LEF with a gate area on each input, as the router assumed it
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "$build/layout/sky130_sram_1kbyte_1rw1r_32x256_8.antenna.lef"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irsina_ntt_func.sdc"]
vars = { CORE_PERIOD = "13.333", CORE_SETUP_UNCERTAINTY = "0.400" }

[[mode]]
name = "shift"
sdc  = ["constraints/irsina_ntt_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/irsina_ntt_capture.sdc"]

# ---------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------

# The tile's pin order as placed, which a drop-in part keeps
[[rebuilt]]
committed = "views/irsina_ntt.pins"
built     = "$build/layout/final.pins"
