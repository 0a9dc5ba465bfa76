# ---------------------------------------------------------------
# irsina_ntt.toml : sign-off configuration of the base revision
# ---------------------------------------------------------------

include = ["signoff/irsina_ntt.limits.toml", "signoff/irsina_ntt_common.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/synth/irsina_ntt.synth.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

# The SRAM's LEF with a gate area on each input, as the router assumed it
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/layout/sky130_sram_1kbyte_1rw1r_32x256_8.antenna.lef"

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
committed = "views/irsina_ntt.pins"
built     = "build/layout/final.pins"
