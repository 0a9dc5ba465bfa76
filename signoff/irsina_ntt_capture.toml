# ---------------------------------------------------------------
# irsina_ntt_capture.toml : timing of the scan capture mode
# ---------------------------------------------------------------

# The base layout with a third mode, scan capture, judged for slack,
# electrical limits and crossings only: the locked limits give no clock or
# port targets for a capture mode, so its sdc check cannot pass.
include  = ["signoff/irsina_ntt.limits.toml", "signoff/irsina_ntt_common.toml"]
name     = "irsina_ntt-capture"
design   = "design.json"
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
# Crossings in capture
# ---------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["core_rst_n", "ring_rst_n"]
reason = "in test mode the reset synchronizers are bypassed; the tester changes the resets only with test_mode, with the clocks stopped, and holds them released through shift and capture"
