# Ixia-SFP, the specification's limits
kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { "sky130_sram_1kbyte_1rw1r_32x256_8" = 3.0 }

[timing]
max_delay_ns = 12.5

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 50
uncertainty_ns = [0.05, 0.4]

# port budgets, functional mode
[[timing.port]]
name = ["tag_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["tlm_*", "srf_*"]
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

# drivers and loads, every mode
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# throughput
[[goal]]
figure = "bench_stall_cycles_per_frame"
max = 300

# outline, fixed at RTL freeze: die 2,739.30 x 1,814.24 um at 48% of the core
[[goal]]
figure = "die_area_um2"
max = 4970000
