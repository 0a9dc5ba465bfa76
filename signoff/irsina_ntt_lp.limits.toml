# irsina_ntt_lp sign-off limits: the tile as a 75 MHz low-power part, from the specification

kind = "block"
kit = "sky130hd"
cells = 50000                  # twice the planned 25,000

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # supplies on met4 and met5

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# Clocks by mode

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333             # 75 MHz, the second stepping
uncertainty_ns = [0.05, 0.400] # hold 50 ps, setup 3%

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0               # 20 MHz scan shift on the core clock pin
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "core_clk"
modes = ["capture"]
period_ns = 50.0               # scan capture at the shift rate
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0               # 25 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 1.2]

# Port budgets by interface

[[timing.port]]
name = "load_*"
modes = ["func", "shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "store_*"
modes = ["func", "shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "rand_*"
modes = ["func", "shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift", "capture"]
input_pct = [0, 35]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift", "capture"]
output_pct = [0, 35]
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift", "capture"]
input_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift", "capture"]
output_pct = [0, 40]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Outline: the tile's, so that the low-power part drops into the same slot

[[goal]]
figure = "die_area_um2"
max = 5031200                  # 2744.36 x 1833.28 um die

# Setup margin at sign-off, the one that the 75 MHz revision holds

[[goal]]
figure = "setup_slack_ns"
min = 0.100

# Throughput

[[goal]]
figure = "bench_transform_cycles"
max = 300

# Power at tt on the workload run, the chip's budget for the tile

[[goal]]
figure = "power_mw"
max = 115.0
