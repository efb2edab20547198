# Quad partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram7_64x28 = 0.4

[[timing.clock]]
name = "mesh_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mesh_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze (225.936 x 129.6 um, quad utilization 50%)
[[goal]]
figure = "die_area_um2"
max = 29282
