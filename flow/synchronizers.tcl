# ---------------------------------------------------------------
# synchronizers.tcl : synchronizer instance paths from the RTL
# ---------------------------------------------------------------

# yosys -c flow/synchronizers.tcl with RTL_FILES and SYNCHRONIZER_LIST set.
# The flat netlist keeps instance paths but not module names, so the scan
# stitch reads the paths of sync_* and reset_sync* instances from here.
source [file join [file dirname [info script]] settings.tcl]

yosys read_liberty -lib $::SLOW_LIB $::SRAM_LIB
yosys read_slang --keep-hierarchy --top $::DESIGN {*}$::env(RTL_FILES)
yosys hierarchy -top $::DESIGN
yosys flatten
yosys tee -q -o $::env(SYNCHRONIZER_LIST) select -list \
    t:\$scopeinfo a:module=sync_* %i t:\$scopeinfo a:module=reset_sync* %i %u
