# ---------------------------------------------------------------
# synth.tcl : open-tool synthesis of the controller for a unit check
# ---------------------------------------------------------------

yosys -import

set root    $::env(ROOT)
set build   $::env(BUILD_DIR)
set liberty $::env(LIBERTY)

# ---------------------------------------------------------------
# Read
# ---------------------------------------------------------------

read_liberty -lib $liberty
foreach module {controller ring_node command_request status_copy status_hold sequencer reset_sync clock_mux sync_2ff} {
    read_verilog $root/rtl/$module.v
}
hierarchy -check -top controller

# ---------------------------------------------------------------
# Map
# ---------------------------------------------------------------

synth -top controller -flatten
# Low-power and probe cells are kept out, as in the platform's list
dfflibmap -liberty $liberty -dont_use *lpflow* -dont_use *probe*
abc -liberty $liberty -D 13333 -dont_use *lpflow* -dont_use *probe* -dont_use *_0
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
setundef -zero
splitnets -ports
opt_clean -purge

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

tee -o $build/cells.rpt stat -liberty $liberty
write_verilog -noattr -noexpr $build/controller.v
