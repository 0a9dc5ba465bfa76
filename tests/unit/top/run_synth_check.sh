#!/bin/sh
# ---------------------------------------------------------------
# run_synth_check.sh : elaborate, map and time the top with open tools
# ---------------------------------------------------------------

# Usage, from the project root: tests/unit/top/run_synth_check.sh
# Maps to the slow corner, buffers and sizes without placement, then
# reports cells by unit and the worst stages at 13.333 ns.
set -e

BUILD=$PWD/build/unit_top/synth
KIT=$PDK_ROOT/sky130A/libs.ref
LIB=$KIT/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB=$KIT/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
FILES=${FILES:-rtl/files.f}
export TMPDIR=/tmp

mkdir -p $BUILD

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------

cat > $BUILD/synth.ys <<SCRIPT
read_liberty -lib $LIB
read_liberty -lib $SRAM_LIB
read_verilog -defer $(sed "s#^#$PWD/#" $FILES | tr '\n' ' ')
hierarchy -check -top irsina_ntt
synth -top irsina_ntt
dfflibmap -liberty $LIB -dont_use sky130_fd_sc_hd__lpflow_*
abc -liberty $LIB -dont_use sky130_fd_sc_hd__lpflow_* -dont_use sky130_fd_sc_hd__probe_* -D 13333
opt_clean
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
write_verilog -noattr $BUILD/netlist.v
SCRIPT

# Flattening the mapped netlist keeps instance paths in the cell names
cat > $BUILD/flatten.ys <<SCRIPT
read_liberty -lib $LIB
read_liberty -lib $SRAM_LIB
read_verilog $BUILD/netlist.v
hierarchy -top irsina_ntt
flatten
tee -q -o $BUILD/cells.txt select -list t:sky130_*
write_verilog -noattr $BUILD/flat.v
SCRIPT

yosys -q -l $BUILD/synth.log $BUILD/synth.ys
yosys -q $BUILD/flatten.ys

python3 - $BUILD/cells.txt <<'COUNT'
import collections
import re
import sys

units = collections.Counter()
for line in open(sys.argv[1]):
    name = line.strip().split("/", 1)[-1]
    unit = re.sub(r"\[\d+\]", "", name.split(".")[0]).lstrip("\\")
    units["top level" if unit.startswith("_") else unit] += 1
for unit, count in sorted(units.items(), key=lambda item: -item[1]):
    print("%7d  %s" % (count, unit))
print("%7d  total" % sum(units.values()))
COUNT

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------

cat > $BUILD/top.sdc <<'SCRIPT'
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_groups -asynchronous -group core_clk -group ring_clk
set_clock_uncertainty -setup 0.417 [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay  5.333 -clock core_clk [get_ports {load_valid load_data* store_ready}]
set_output_delay 5.333 -clock core_clk [get_ports {load_ready store_valid store_data*}]
set_input_delay  6.667 -clock core_clk [get_ports {rand_valid rand_data*}]
set_output_delay 6.667 -clock core_clk [get_ports {rand_ready}]
set_input_delay  14.0 -clock ring_clk [get_ports {ring_in_valid ring_in_data*}]
set_output_delay 14.0 -clock ring_clk [get_ports {ring_out_valid ring_out_data*}]
SCRIPT

# ---------------------------------------------------------------
# Buffering, sizing and timing
# ---------------------------------------------------------------

cat > $BUILD/timing.tcl <<SCRIPT
read_lef $KIT/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $KIT/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $KIT/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_liberty $LIB
read_liberty $SRAM_LIB
read_verilog $BUILD/flat.v
link_design irsina_ntt
read_sdc $BUILD/top.sdc
initialize_floorplan -die_area {0 0 2800 1900} -core_area {10 10 2790 1890} -site unithd
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}
puts "=== before sizing"
report_wns
repair_design
repair_timing -setup -skip_pin_swap
puts "=== after buffering and sizing"
report_wns
report_tns
report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 -format end > $BUILD/endpoints.txt
puts "=== bank read data to registers"
report_checks -from [get_pins {u_coef_share*.u_macro/dout1* u_twiddle*.u_macro/dout1*}] -format end
puts "=== to bank write pins"
report_checks -to [get_pins {u_coef_share*.u_macro/din0* u_coef_share*.u_macro/addr0* u_coef_share*.u_macro/csb0}] -format end
puts "=== to bank read pins"
report_checks -to [get_pins {u_coef_share*.u_macro/addr1* u_coef_share*.u_macro/csb1 u_twiddle*.u_macro/addr1*}] -format end
puts "=== ports"
report_checks -from [get_ports {rand_valid rand_data* load_valid load_data* store_ready}] -format end
report_checks -to [get_ports {rand_ready load_ready store_valid store_data*}] -format end
SCRIPT

openroad -no_splash -threads 2 -exit $BUILD/timing.tcl > $BUILD/timing.log 2>&1
awk '/^===|^wns|^tns/ { print; pick = 1; next } pick && /MET|VIOLATED/ { print "  " $0; pick = 0 }' $BUILD/timing.log

# Worst endpoint of each unit
python3 - $BUILD/endpoints.txt <<'WORST'
import re
import sys

worst = {}
group = None
for line in open(sys.argv[1]):
    heading = re.match(r"max_delay/setup group (\S+)", line)
    if heading:
        group = heading.group(1)
        continue
    row = re.match(r"(\S+) \((\S+)\)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)", line)
    if row and group == "core_clk":
        endpoint = row.group(1)
        unit = re.sub(r"\[\d+\]", "", endpoint.split("/")[0])
        unit = re.sub(r"\._\d+_$", "", unit)
        slack = float(row.group(3))
        if unit not in worst or slack < worst[unit][0]:
            worst[unit] = (slack, endpoint)
print("worst core_clk endpoint by unit (slack ns)")
for unit, (slack, endpoint) in sorted(worst.items(), key=lambda item: item[1][0])[:25]:
    print("%7.2f  %s" % (slack, endpoint))
WORST
