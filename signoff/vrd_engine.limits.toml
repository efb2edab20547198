# Table engine partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram_256x64 = 1.0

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

# Outline at RTL freeze (114.912 x 127.44 um, engine utilization 52%)
[[goal]]
figure = "die_area_um2"
max = 14645
