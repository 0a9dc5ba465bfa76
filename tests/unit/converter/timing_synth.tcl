# ---------------------------------------------------------------
# timing_synth.tcl : converter alone to sky130hd cells, slow corner
# ---------------------------------------------------------------

yosys -import

set root    $::env(ROOT)
set build   $::env(BUILD)
set liberty $::env(LIBERTY)

# Read
read_liberty -lib $liberty
set handle [open $root/tests/unit/converter/converter.f]
foreach file [split [string trim [read $handle]]] {
    read_verilog $root/$file
}
close $handle

# Map
synth -top dom_converter -flatten
delete t:\$scopeinfo
dfflibmap -liberty $liberty -dont_use *lpflow*
abc -liberty $liberty -dont_use *lpflow* -D 13333
opt_clean
setundef -zero
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
opt_clean

# Write
tee -o $build/cells.txt stat -liberty $liberty
write_verilog -noattr $build/dom_converter_netlist.v
