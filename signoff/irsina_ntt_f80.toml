# ---------------------------------------------------------------
# irsina_ntt_f80.toml : sign-off of the 80 MHz speed grade
# ---------------------------------------------------------------

include  = ["signoff/irsina_ntt_f80.limits.toml", "signoff/irsina_ntt_common.toml"]
name     = "irsina_ntt_f80"
design   = "designs/irsina_ntt_f80.json"
patience = 3

[files]
synth = "build/f80/synth/irsina_ntt.synth.v"
def   = "build/f80/layout/final.def"
gds   = "build/f80/layout/final.gds"

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

# The SRAM's LEF with a gate area on each input, as the router assumed it
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/f80/layout/sky130_sram_1kbyte_1rw1r_32x256_8.antenna.lef"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irsina_ntt_func.sdc"]
vars = { CORE_PERIOD = "12.5", CORE_SETUP_UNCERTAINTY = "0.375" }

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
built     = "build/f80/layout/final.pins"
