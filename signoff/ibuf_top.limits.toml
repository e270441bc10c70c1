# Top limits from the specification
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the estimate of 18,000 cells, as a ceiling
cells = 36000

# Static drop: the top's 2.5% share of 3%, at 1.25 times peak power, restated at the workload's own power
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# AXI clock, core clock divided by two
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

# Scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# MAC ingress
[[timing.port]]
name = "mac_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Uplink data out and credits in
[[timing.port]]
name = "up_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Egress pass-through bus
[[timing.port]]
name = "pt_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.61]

[[timing.port]]
name = "pt_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.45]

# AXI4-Lite, on the AXI clock's period
[[timing.port]]
name = "s_axi_*"
modes = ["func", "shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Scan ports
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Throughput: both uplinks saturated under the peak workload
[[goal]]
figure = "bench_uplink_words_per_cycle"
min = 1.98

# Latency of a packet at an empty queue, from its SOP word at slice ingress
[[goal]]
figure = "bench_empty_queue_latency_cycles"
max = 14
