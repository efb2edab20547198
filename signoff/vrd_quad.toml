include = "signoff/vrd_quad.limits.toml"
design = "designs/vrd_quad.json"

# The audit of the routed quad's SDC (a reference pin on each of its 1,200
# port budgets) had not ended after the stock 60 minutes on a loaded machine
patience = 3

[files]
synth = "build/vrd_quad/1_synth.v"
odb = "build/vrd_quad/6_final.odb"
gds = "build/vrd_quad/6_final.gds"

# Line caches and tag store
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Engine's table SRAM, simulated beside this level in the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The quad alone, for the event queue rules that only its partition ports
# show (pairs of events for one line, one credit per event, the clean). The
# cluster's bench may not reach inside its dut, so these run on a bench of
# their own.
[[extra_bench]]
top = "vrd_quad_tb"
files = ["tb/quad/vrd_quad_tb.sv"]
plusargs = ["+test=queue +quad_id=0", "+test=queue +quad_id=1"]

# Directed runs of the top's bench that drive their pattern on every core
# of a quad: the acknowledge bound behind a busy link, the crossed re-offer,
# the link's ready with a repeated acknowledge (ack_repeat), a repeat behind
# a crossed acknowledge, and group changes around acknowledges. The quad's
# bench holds twelve runs already, so these form a second bench of the same
# top.
[[extra_bench]]
top = "vrd_cluster_tb"
files = [
  "rtl/engine/vrd_engine.sv",
  "rtl/engine/vrd_engine_axi.sv",
  "rtl/engine/vrd_engine_beat_ops.sv",
  "rtl/engine/vrd_engine_dispatch.sv",
  "rtl/engine/vrd_engine_event_queue.sv",
  "rtl/engine/vrd_engine_line_bus.sv",
  "rtl/engine/vrd_engine_merger.sv",
  "rtl/engine/vrd_engine_sgi_ops.sv",
  "rtl/engine/vrd_engine_switch.sv",
  "rtl/engine/vrd_engine_switch_fifo.sv",
  "rtl/engine/vrd_engine_table.sv",
  "rtl/cluster/vrd_cluster.sv",
  "rtl/cluster/vrd_cluster_counter.sv",
  "rtl/cluster/vrd_cluster_doorbell.sv",
  "rtl/cluster/vrd_cluster_line.sv",
  "rtl/cluster/vrd_cluster_registers.sv",
  "rtl/cluster/vrd_cluster_reset.sv",
  "rtl/cluster/vrd_cluster_response.sv",
  "rtl/cluster/vrd_cluster_ring.sv",
  "rtl/cluster/vrd_cluster_router.sv",
  "rtl/cluster/vrd_cluster_switch.sv",
  "rtl/cluster/vrd_cluster_table.sv",
  "tb/vrd_model_pkg.sv",
  "tb/vrd_tb_pkg.sv",
  "tb/vrd_tb_test_pkg.sv",
  "tb/vrd_tb_core.sv",
  "tb/vrd_tb_doorbell.sv",
  "tb/vrd_tb_events.sv",
  "tb/vrd_tb_memory.sv",
  "tb/vrd_tb_ring.sv",
  "tb/vrd_tb_scoreboard.sv",
  "tb/vrd_tb_tests.sv",
  "tb/vrd_cluster_tb.sv",
]
plusargs = ["+test=ack_bound_busy", "+test=crossed_reoffer +quad=0", "+test=ack_repeat", "+test=ack_repeat_crossed", "+test=ack_mask_scan"]

# Constant outputs, fixed by the offer word (interface, CPU links): in each
# core's 34 bits, 9:0 are zero, kind (33:32) is 0 or 1, and the INTIDs of
# the vLPIs that LINES = 32 holds leave INTID bits 11, 12, 14 and 15 at zero
[[allow]]
what = "constant_output"
names = [
  "cpu_off_data[0]", "cpu_off_data[1]", "cpu_off_data[2]", "cpu_off_data[3]", "cpu_off_data[4]", "cpu_off_data[5]",
  "cpu_off_data[6]", "cpu_off_data[7]", "cpu_off_data[8]", "cpu_off_data[9]", "cpu_off_data[27]", "cpu_off_data[28]",
  "cpu_off_data[30]", "cpu_off_data[31]", "cpu_off_data[33]", "cpu_off_data[34]", "cpu_off_data[35]", "cpu_off_data[36]",
  "cpu_off_data[37]", "cpu_off_data[38]", "cpu_off_data[39]", "cpu_off_data[40]", "cpu_off_data[41]", "cpu_off_data[42]",
  "cpu_off_data[43]", "cpu_off_data[61]", "cpu_off_data[62]", "cpu_off_data[64]", "cpu_off_data[65]", "cpu_off_data[67]",
  "cpu_off_data[68]", "cpu_off_data[69]", "cpu_off_data[70]", "cpu_off_data[71]", "cpu_off_data[72]", "cpu_off_data[73]",
  "cpu_off_data[74]", "cpu_off_data[75]", "cpu_off_data[76]", "cpu_off_data[77]", "cpu_off_data[95]", "cpu_off_data[96]",
  "cpu_off_data[98]", "cpu_off_data[99]", "cpu_off_data[101]", "cpu_off_data[102]", "cpu_off_data[103]", "cpu_off_data[104]",
  "cpu_off_data[105]", "cpu_off_data[106]", "cpu_off_data[107]", "cpu_off_data[108]", "cpu_off_data[109]", "cpu_off_data[110]",
  "cpu_off_data[111]", "cpu_off_data[129]", "cpu_off_data[130]", "cpu_off_data[132]", "cpu_off_data[133]", "cpu_off_data[135]"]
reason = "offer word bits 9:0 are zero and kind is 0 or 1 (interface, CPU links); the vLPI INTIDs that LINES = 32 holds have INTID bits 11, 12, 14 and 15 at zero"

# Unread inputs: payload bits 31:24 of each core's 34-bit request, which no
# request kind uses (interface, CPU links: acknowledge and end of interrupt
# carry an INTID in 15:0, mask uses 23:0, residency 8:0)
[[allow]]
what = "unread_input"
names = [
  "cpu_req_data[24]", "cpu_req_data[25]", "cpu_req_data[26]", "cpu_req_data[27]", "cpu_req_data[28]", "cpu_req_data[29]",
  "cpu_req_data[30]", "cpu_req_data[31]", "cpu_req_data[58]", "cpu_req_data[59]", "cpu_req_data[60]", "cpu_req_data[61]",
  "cpu_req_data[62]", "cpu_req_data[63]", "cpu_req_data[64]", "cpu_req_data[65]", "cpu_req_data[92]", "cpu_req_data[93]",
  "cpu_req_data[94]", "cpu_req_data[95]", "cpu_req_data[96]", "cpu_req_data[97]", "cpu_req_data[98]", "cpu_req_data[99]",
  "cpu_req_data[126]", "cpu_req_data[127]", "cpu_req_data[128]", "cpu_req_data[129]", "cpu_req_data[130]", "cpu_req_data[131]",
  "cpu_req_data[132]", "cpu_req_data[133]"
]
reason = "payload bits 31:24 of every request are unused by all four request kinds (interface, CPU links)"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vrd_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrd_quad.sdc"]

# Port budgets, derived from the top's in doc/constraints.rst
[[timing.port]]
name = ["cpu_*"]
modes = ["func"]
input_ns = [0.0, 0.615]
output_ns = [0.0, 0.615]

# The event, line and response chains keep 450 ps inside each quad
[[timing.port]]
name = ["west_*", "east_*"]
modes = ["func"]
input_ns = [0.0, 0.631]
output_ns = [0.0, 0.631]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
