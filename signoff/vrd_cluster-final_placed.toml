# Final hardened partitions, by the views of their placed databases (make
# placed-views REVISION=final), for a top that starts before the partitions are routed
[[macro]]
name = "vrd_quad"
lef = "build/final/placed/vrd_quad/vrd_quad.lef"
gds = "build/final/vrd_quad/6_final.gds"
lib = { slow = "build/final/placed/vrd_quad/vrd_quad_slow.lib", typical = "build/final/placed/vrd_quad/vrd_quad_typical.lib", fast = "build/final/placed/vrd_quad/vrd_quad_fast.lib" }

[[macro]]
name = "vrd_engine"
lef = "build/final/placed/vrd_engine/vrd_engine.lef"
gds = "build/final/vrd_engine/6_final.gds"
lib = { slow = "build/final/placed/vrd_engine/vrd_engine_slow.lib", typical = "build/final/placed/vrd_engine/vrd_engine_typical.lib", fast = "build/final/placed/vrd_engine/vrd_engine_fast.lib" }
