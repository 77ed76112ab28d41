# Match finder: limits from the requirements

kind = "block"
kit = "ihp-sg13g2"

# planned size, twice the 53,192 cells synthesized at LANES = 8, the largest lane count
cells = 110000

# 3% at the cells, of which 2% is this block's and 1% the chip grid's
[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# clocks, by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# stream input, west edge
[[timing.port]]
name = ["s_*"]
modes = ["func"]
input_ns = [0.1, 3.2]
output_ns = [0.0, 3.2]

# token output, east edge
[[timing.port]]
name = ["m_*"]
modes = ["func"]
input_ns = [0.1, 4.0]
output_ns = [0.0, 4.0]

# APB3 and interrupt, south edge
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.1, 9.0]
output_ns = [0.0, 9.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# outline at RTL freeze: 1.6:1, 55% starting utilization with the macros, 2929.25 x 1830.78 um
[[goal]]
figure = "die_area_um2"
max = 5365000

# sustained throughput at LANES = 8
[[goal]]
figure = "bench_bytes_per_cycle"
min = 7.96

# every lost input cycle is a forced scrub slot
[[goal]]
figure = "unforced_stalls"
value = "bench_stall_cycles - bench_forced_slots"
max = 0

# standard-cell power in the sustained workload at the typical corner, release 1.1
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 50
