# irsina_ntt_b2 sign-off limits, from the specification: the tile at
# NUM_BUTTERFLIES = 2, with the targets of irsina_ntt and a 600-cycle transform

kind = "block"
kit = "sky130hd"
cells = 36000                  # twice the planned 18,000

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
period_ns = 13.889             # 72 MHz base
uncertainty_ns = [0.05, 0.417] # hold 50 ps, setup 3%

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

# Outline, fixed at the derivative's RTL freeze from 45% utilization

[[goal]]
figure = "die_area_um2"
max = 4838210                  # 2691.00 x 1797.92 um die

# Throughput

[[goal]]
figure = "bench_transform_cycles"
max = 600                      # at NUM_BUTTERFLIES = 2
