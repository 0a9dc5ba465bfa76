# ---------------------------------------------------------------
# irsina_ntt.toml : sign-off configuration of the base revision
# ---------------------------------------------------------------

include = "signoff/irsina_ntt.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/irsina_ntt.synth.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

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

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"
