# ---------------------------------------------------------------
# synth.tcl : gatesyn synthesis of irsina_ntt at the slow corner
# ---------------------------------------------------------------

# gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC [THREADS] [TOP]
lassign $argv out_dir file_list sdc threads top
if {$threads eq ""} {
    set threads 4
}
if {$top eq ""} {
    set top irsina_ntt
}
set kit      $::env(PDK_ROOT)/sky130A/libs.ref

file mkdir $out_dir
set_thread_count $threads

# ---------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------

# The first Liberty file sets the units, so the SRAM's comes last.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

# Flops only of the kinds whose scan twins the floorplan step swaps in
# (dfrtp, dfxtp, dfstp); no latches, enable flops, tristates or delay cells.
set_dont_use {
    sky130_fd_sc_hd__dfbbn_*  sky130_fd_sc_hd__dfbbp_*  sky130_fd_sc_hd__dfrbp_*
    sky130_fd_sc_hd__dfrtn_*  sky130_fd_sc_hd__dfsbp_*  sky130_fd_sc_hd__dfxbp_*
    sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*    sky130_fd_sc_hd__dlx*     sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__ebufn_*  sky130_fd_sc_hd__einv*    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__probe*   sky130_fd_sc_hd__macro_sparecell*
}

# ---------------------------------------------------------------
# Registers and hierarchy
# ---------------------------------------------------------------

# Registers keep their RTL names, their polarity and their count, so the
# equivalence check pairs them and the DOM converter's glitch registers are
# neither merged nor moved. No retiming and no inferred clock gates.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_retiming -off
set_clock_gating -off

# Sources from the file list, one path a line
set files {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match //* $line]} {
        continue
    }
    lappend files $line
}
close $channel

# The top's own instances are the units: their borders are kept so cells
# can be counted by unit, and so are the converter's dom_* gadgets.
set modules {}
foreach file $files {
    set channel [open $file]
    foreach {match name} [regexp -all -inline {\mmodule\s+(\w+)} [read $channel]] {
        lappend modules $name
    }
    close $channel
}
set top_file [lsearch -inline -glob $files *$top.v]
set channel [open $top_file]
set top_text [read $channel]
close $channel
set units {}
foreach module [lsort -unique $modules] {
    if {$module ne $top && [regexp -line "^\\s*$module\\s*(#|\\w+\\s*\\()" $top_text]} {
        lappend units $module
    }
}
puts "units kept: $units"
set_keep_hierarchy {*}$units dom_*

read_rtl -top $top {*}$files
link_design $top

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, an always-enabled one too, and all of them
# must reach the netlist.
set gate_filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"
set gates_read  [get_cells -hierarchical -filter $gate_filter]
set_dont_touch $gates_read

# ---------------------------------------------------------------
# Build
# ---------------------------------------------------------------

synthesize -stages $out_dir/stages
report_results
set gates_built [llength [get_cells -filter $gate_filter]]
if {$gates_built != [llength $gates_read]} {
    error "[llength $gates_read] clock gates in the RTL, $gates_built in the netlist"
}
puts "clock gates: $gates_built"
report_cell_usage -flat

# ---------------------------------------------------------------
# Cell count by unit
# ---------------------------------------------------------------

# Cells inside a kept unit are named UNIT/...; the rest is the top's glue.
set counts    {}
set registers {}
set macros    {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set slash [string first / $name]
    if {$slash < 0} {
        set unit "(top)"
    } else {
        set unit [string range $name 0 $slash-1]
    }
    set reference [get_property $cell ref_name]
    dict incr counts $unit
    if {[regexp {__(df|sdf)} $reference]} {
        dict incr registers $unit
    }
    if {[get_property $cell is_macro]} {
        dict incr macros $unit
    }
}
set channel [open $out_dir/cells_by_unit.txt w]
puts $channel [format "%-40s %8s %8s %6s" unit cells flops macros]
set total 0
foreach unit [lsort [dict keys $counts]] {
    set flops       0
    set macro_count 0
    if {[dict exists $registers $unit]} {
        set flops [dict get $registers $unit]
    }
    if {[dict exists $macros $unit]} {
        set macro_count [dict get $macros $unit]
    }
    puts $channel [format "%-40s %8d %8d %6d" $unit [dict get $counts $unit] $flops $macro_count]
    incr total [dict get $counts $unit]
}
puts $channel [format "%-40s %8d" total $total]
close $channel

# ---------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------

# The layout, the equivalence check and sign-off read one flat netlist.
write_netlist -flat $out_dir/$top.synth.v
