# Dalaman-NRU B-step limits: the A-step's, with the hold uncertainty and the transition limit of the industrial-temperature step
kind = "block"
kit = "sky130hd"
cells = 160000                  # ceiling: twice the planned 80,000 cells

[limits]
ir_drop_pct = 3                 # static drop per rail, 5 mW per macro

[timing]
max_slew_ns = 0.8               # max transition on every net, clocks included
max_delay_ns = 9.259            # crossings and asynchronous inputs: one core period

# Core and ring clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.259               # 108 MHz
uncertainty_ns = [0.06, 0.28]   # hold, setup

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0                # 25 MHz, asynchronous to clk
uncertainty_ns = [0.06, 0.28]

# Scan shift and capture run every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.28]

# Port budgets by interface, functional mode
[[timing.port]]
name = "name_*"                 # name lanes, west edge
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "result_*"               # results, east edge
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "export_*"               # export buffer, north edge
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ring_*"                 # register ring, south edge, on ring_clk
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Test modes: every port is driven and sampled by the tester at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[routing]
top_layer = "met4"              # no signal on met5
top_supply_layer = "met5"       # met5 carries only supply straps in the chip grid's pattern

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# Workload figures printed by the testbench
[[goal]]
figure = "bench_throughput_pct"
min = 98.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

# Outline fixed at RTL freeze: 3,175.38 x 2,117.12 um (3:2), which gives 55% utilization on the area open to cells
[[goal]]
figure = "die_area_um2"
min = 6722000
max = 6723400
