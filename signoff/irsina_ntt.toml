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
