# Final hardened partitions before they are placed: no LEF or Liberty yet, so an
# early run takes their ports from the RTL and judges no paths through them
[[macro]]
name = "vrd_quad"
gds = "build/final/vrd_quad/6_final.gds"

[[macro]]
name = "vrd_engine"
gds = "build/final/vrd_engine/6_final.gds"
