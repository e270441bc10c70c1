# Slice limits from the specification
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 23,000 cells, as a ceiling
cells = 46000

# Static drop: the slice's 0.5% share of 3%, at 1.25 times peak power, restated at the workload's own power
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR, each macro accessed every cycle
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# Core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Throughput: one word written and one read per cycle on 64-byte packets
[[goal]]
figure = "bench_write_words_per_cycle"
min = 0.99

[[goal]]
figure = "bench_read_words_per_cycle"
min = 0.99

# Egress bus: exactly two cycles through a slice
[[goal]]
figure = "bench_passthrough_cycles"
min = 2
max = 2

# Outline at RTL freeze: 54% utilization of the cell, tap and macro area (19,877 um2),
# within one point, with the die's ring
[[goal]]
figure = "die_area_um2"
max = 38600
