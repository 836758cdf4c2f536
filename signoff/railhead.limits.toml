kind = "block"
kit = "sky130hd"

# Twice the planned 38,000 cells; with size_ratio 1.0 this is the ceiling on synthesis
cells = 76000

[limits]
ir_drop_pct = 3
size_ratio = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0, sky130_sram_1kbyte_1rw1r_8x1024_8 = 2.0 }

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = "hs_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "pm_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "event_in*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "deadline_miss*"
modes = ["func"]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# THROUGHPUT AND EVENT LATENCY
[[goal]]
figure = "bench_ipc_permille"
min = 1000

[[goal]]
figure = "bench_event_latency_cycles"
max = 9

# OUTLINE
# The least outline at 3.5:1 that the two-high macro stacks allow, kept at RTL freeze
# because it already gives more placeable area than the cells need at 45%
[[goal]]
figure = "die_area_um2"
max = 3609500
