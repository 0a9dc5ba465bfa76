# ---------------------------------------------------------------
# irsina_ntt_b2.toml : sign-off of the derivative at 72 MHz
# ---------------------------------------------------------------

include = ["signoff/irsina_ntt_b2.limits.toml", "signoff/irsina_ntt_common.toml"]
name    = "irsina_ntt_b2"
design  = "designs/irsina_ntt_b2.json"
patience = 3

[files]
synth = "build/b2/synth/irsina_ntt_b2.synth.v"
def   = "build/b2/layout/final.def"
gds   = "build/b2/layout/final.gds"

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

# The SRAM's LEF with a gate area on each input, as the router assumed it
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/b2/layout/sky130_sram_1kbyte_1rw1r_32x256_8.antenna.lef"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irsina_ntt_func.sdc"]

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
committed = "views/irsina_ntt_b2.pins"
built     = "build/b2/layout/final.pins"
