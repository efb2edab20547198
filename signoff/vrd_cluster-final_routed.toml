# Final hardened partitions, by the views of their routed databases (make quad engine REVISION=final)
[[macro]]
name = "vrd_quad"
lef = "build/final/vrd_quad/vrd_quad.lef"
gds = "build/final/vrd_quad/6_final.gds"
lib = { slow = "build/final/vrd_quad/vrd_quad_slow.lib", typical = "build/final/vrd_quad/vrd_quad_typical.lib", fast = "build/final/vrd_quad/vrd_quad_fast.lib" }

[[macro]]
name = "vrd_engine"
lef = "build/final/vrd_engine/vrd_engine.lef"
gds = "build/final/vrd_engine/6_final.gds"
lib = { slow = "build/final/vrd_engine/vrd_engine_slow.lib", typical = "build/final/vrd_engine/vrd_engine_typical.lib", fast = "build/final/vrd_engine/vrd_engine_fast.lib" }

# Constant outputs of the partitions
# Each view gives a tied output a constant function and no arc, so the
# crossing check takes it as an asynchronous source into the top's output
# or the quads' line ports. They are the outputs that the partitions' own
# sign-off lists as constant, with the same reasons.
[[crossing]]
scheme = "static"
from = [
  "u_quad*.cpu_off_data[0]", "u_quad*.cpu_off_data[1]", "u_quad*.cpu_off_data[2]", "u_quad*.cpu_off_data[3]",
  "u_quad*.cpu_off_data[4]", "u_quad*.cpu_off_data[5]", "u_quad*.cpu_off_data[6]", "u_quad*.cpu_off_data[7]",
  "u_quad*.cpu_off_data[8]", "u_quad*.cpu_off_data[9]", "u_quad*.cpu_off_data[27]", "u_quad*.cpu_off_data[28]",
  "u_quad*.cpu_off_data[30]", "u_quad*.cpu_off_data[31]", "u_quad*.cpu_off_data[33]", "u_quad*.cpu_off_data[34]",
  "u_quad*.cpu_off_data[35]", "u_quad*.cpu_off_data[36]", "u_quad*.cpu_off_data[37]", "u_quad*.cpu_off_data[38]",
  "u_quad*.cpu_off_data[39]", "u_quad*.cpu_off_data[40]", "u_quad*.cpu_off_data[41]", "u_quad*.cpu_off_data[42]",
  "u_quad*.cpu_off_data[43]", "u_quad*.cpu_off_data[61]", "u_quad*.cpu_off_data[62]", "u_quad*.cpu_off_data[64]",
  "u_quad*.cpu_off_data[65]", "u_quad*.cpu_off_data[67]", "u_quad*.cpu_off_data[68]", "u_quad*.cpu_off_data[69]",
  "u_quad*.cpu_off_data[70]", "u_quad*.cpu_off_data[71]", "u_quad*.cpu_off_data[72]", "u_quad*.cpu_off_data[73]",
  "u_quad*.cpu_off_data[74]", "u_quad*.cpu_off_data[75]", "u_quad*.cpu_off_data[76]", "u_quad*.cpu_off_data[77]",
  "u_quad*.cpu_off_data[95]", "u_quad*.cpu_off_data[96]", "u_quad*.cpu_off_data[98]", "u_quad*.cpu_off_data[99]",
  "u_quad*.cpu_off_data[101]", "u_quad*.cpu_off_data[102]", "u_quad*.cpu_off_data[103]", "u_quad*.cpu_off_data[104]",
  "u_quad*.cpu_off_data[105]", "u_quad*.cpu_off_data[106]", "u_quad*.cpu_off_data[107]", "u_quad*.cpu_off_data[108]",
  "u_quad*.cpu_off_data[109]", "u_quad*.cpu_off_data[110]", "u_quad*.cpu_off_data[111]", "u_quad*.cpu_off_data[129]",
  "u_quad*.cpu_off_data[130]", "u_quad*.cpu_off_data[132]", "u_quad*.cpu_off_data[133]", "u_quad*.cpu_off_data[135]"
]
reason = "constant outputs of each quad (signoff/vrd_quad-final.toml): offer word bits 9:0 are zero and kind is 0 or 1, and the vLPI INTIDs that LINES = 32 holds and the SGI INTIDs 0 to 15 have INTID bits 11, 12, 14 and 15 at zero (interface, CPU links)"

[[crossing]]
scheme = "static"
from = [
  "u_engine.axi_awlen", "u_engine.axi_awsize", "u_engine.axi_awburst", "u_engine.axi_wlast",
  "u_engine.axi_arsize", "u_engine.axi_arburst", "u_engine.axi_arlen[7]", "u_engine.axi_arlen[6]",
  "u_engine.axi_arlen[5]", "u_engine.axi_arlen[4]", "u_engine.axi_arlen[3]", "u_engine.axi_araddr[0]",
  "u_engine.axi_araddr[1]", "u_engine.axi_araddr[2]", "u_engine.axi_araddr[3]", "u_engine.axi_araddr[4]",
  "u_engine.axi_araddr[7]", "u_engine.axi_araddr[10]", "u_engine.axi_awaddr[0]", "u_engine.axi_awaddr[1]",
  "u_engine.axi_awaddr[2]", "u_engine.axi_awaddr[3]", "u_engine.axi_awaddr[4]", "u_engine.axi_awaddr[7]",
  "u_engine.axi_awaddr[9]", "u_engine.axi_awaddr[10]", "u_engine.axi_awaddr[11]",
  "u_engine.line_index[5]"
]
reason = "constant outputs of the engine (signoff/vrd_engine-final.toml): one INCR burst of 32-byte beats, single-beat writes, reads of at most eight beats, fixed address bits at LINES = 32 with the SGI save beat at 0x900, and a line index of 32 lines and the SGI word's 64 in a 7-bit field"
