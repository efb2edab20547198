# Engine of the final revision: the base's configuration (vrd_engine.toml) on
# build/final, with the SGI save beat's address bit and the SGI word's line
# index taken off the constant outputs
include = "signoff/vrd_engine.limits.toml"
design = "designs/vrd_engine-final.json"

[files]
synth = "build/final/vrd_engine/1_synth.v"
odb = "build/final/vrd_engine/6_final.odb"
gds = "build/final/vrd_engine/6_final.gds"

# Staging buffer and vPE table
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Quads' tag SRAM, simulated beside this level in the top's bench
[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Constant outputs and an unread input, which the AXI use and the vPE area's
# layout at LINES = 32 fix (interface, Memory)
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_wlast", "axi_arsize", "axi_arburst",
  "axi_arlen[7]", "axi_arlen[6]", "axi_arlen[5]", "axi_arlen[4]", "axi_arlen[3]",
  "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
  "axi_araddr[7]", "axi_araddr[10]",
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
  "axi_awaddr[7]", "axi_awaddr[9]", "axi_awaddr[10]", "axi_awaddr[11]",
  "line_index[5]"]
reason = "every transfer is one INCR burst of 32-byte beats (size 5, address bits 4:0 zero), writes are single beats (awlen 0, wlast 1) and reads at most eight (arlen bits 7:3 zero); writes go only to the pending beats at 0x800 to 0x87F of a vPE's area and to its SGI save beat at 0x900, and reads only to beats whose address bits 7 and 10 are zero at LINES = 32; line_index counts 32 lines and the SGI word's index 64 in a 7-bit field (interface, Virtual SGIs)"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "the engine counts the beats of each read burst itself from the arlen it issued, so the last flag is not needed"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vrd_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrd_engine.sdc"]

# Port budgets, derived from the top's in doc/constraints.rst
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.505]
output_ns = [0.0, 0.505]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.781]
output_ns = [0.0, 0.781]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.97]
output_ns = [0.0, 6.97]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
