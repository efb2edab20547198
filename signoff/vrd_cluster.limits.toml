# Cluster top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "mesh_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode
[[timing.port]]
name = ["cpu_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["axi_*", "dbl_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Port budgets in scan shift, at 100 MHz
[[timing.port]]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput, from the workload and the other bench runs
[[goal]]
figure = "bench_event_rate_pct"
min = 100

[[goal]]
figure = "bench_max_core_event_interval"
max = 4

[[goal]]
figure = "bench_max_ack_to_offer_cycles"
max = 9

[[goal]]
figure = "bench_max_switch_cycles"
max = 150

# Outline at RTL freeze (606.336 x 281.472 um, about 2:1, channels at most 12 um)
[[goal]]
figure = "die_area_um2"
max = 170667
