# ---------------------------------------------------------------
# equiv.tcl : gatesyn reference and eqcheck job for a netlist
# ---------------------------------------------------------------

# gatesyn tools/equiv.tcl JOB_DIR FILE_LIST NETLIST STAGES_DIR [THREADS] [BUDGET_S] [TOP]
lassign $argv job_dir file_list netlist stages threads budget top
if {$threads eq ""} {
    set threads 4
}
if {$budget eq ""} {
    set budget 3600
}
if {$top eq ""} {
    set top irsina_ntt
}
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# eqcheck refuses inputs in its working folder, so they go one folder below.
file delete -force $job_dir/in $job_dir/job.yaml
file mkdir $job_dir/in
set_thread_count $threads

# ---------------------------------------------------------------
# Reference
# ---------------------------------------------------------------

read_liberty $cell_lib
read_liberty $sram_lib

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

# scan_out is tied low in the RTL and driven by the chains once they are
# stitched, so it is compared on neither side.
read_rtl -top $top {*}$files
remove_ports scan_out
write_reference -findings $job_dir/in/ref.findings $job_dir/in/ref.v

# ---------------------------------------------------------------
# Netlist copy without scan_out
# ---------------------------------------------------------------

set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp -indices "module\\s+$top\\s*\\(\[^)\]*\\)\\s*;" $text header]} {
    error "no module $top in $netlist"
}
set head [string range $text {*}$header]
regsub {,\s*scan_out(\s*\))} $head {\1} head
regsub {\mscan_out\s*,\s*} $head {} head
set text [string replace $text {*}$header $head]
if {![regsub {output\s+(\[\d+:\d+\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text]} {
    error "no output scan_out in $netlist"
}
set channel [open $job_dir/in/net.v w]
puts -nonewline $channel $text
close $channel

# ---------------------------------------------------------------
# Job
# ---------------------------------------------------------------

# Hints from synthesis guide the search; nothing in them is believed.
set hints {}
if {[file isdirectory $stages]} {
    file copy $stages $job_dir/in/stages
    set hints "\nhints: \['in/stages'\]"
}

# Two clocks: control_rule off, so glitches and crossings stay for the
# crossings check and the testbench. scan_en is held low, as in functional mode.
set channel [open $job_dir/job.yaml w]
puts $channel "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \['$cell_lib', '$sram_lib'\]
mode: replace
golden_x: free
coarse_cells: true
clock: \['core_clk', 'ring_clk'\]
constants: {scan_en: 0}
control_rule: off
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'$hints"
close $channel
