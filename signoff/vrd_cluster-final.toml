# Cluster of the final revision: the base's configuration (vrd_cluster.toml)
# on build/final, with the final partitions' views
# The partitions' views by variant: routed (the default), placed for a top
# built on placed views, or rtl for an early run before the partitions are
# placed
include = ["signoff/vrd_cluster.limits.toml", "signoff/vrd_cluster-final_$views.toml"]

design = "designs/vrd_cluster-final.json"

[vars]
views = "routed"

[files]
synth = "build/final/vrd_cluster/1_synth.v"
odb = "build/final/vrd_cluster/6_final.odb"
gds = "build/final/vrd_cluster/6_final.gds"

# Directed runs of the faults mended after the first sign-off,
# ack_bound_busy for the acknowledge bound's busy patterns, and ack_repeat
# for the link's ready and a repeated acknowledge. The bench takes twelve
# runs at most, so they run as a second bench of the same top.
# The runs with +quad repeat the crossed-acknowledge runs on the other quads
# and cores.
[[extra_bench]]
top = "vrd_cluster_tb"
files = [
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
plusargs = ["+test=memory_order", "+test=switch_behind_merge", "+test=reset_entry", "+test=request_stream", "+test=group_enable_scan", "+test=no_vpe_offer", "+test=crossed_reoffer", "+test=crossed_ack_quad", "+test=ack_bound_busy", "+test=save_order", "+test=doorbell_once", "+test=ack_bound_busy +quad=0", "+test=ack_bound_busy +quad=2", "+test=ack_bound_busy +quad=3", "+test=crossed_ack_quad +quad=0", "+test=crossed_ack_quad +quad=2", "+test=crossed_reoffer +quad=0", "+test=crossed_reoffer +quad=1", "+test=crossed_reoffer +quad=2", "+test=crossed_reoffer +quad=3", "+test=ack_repeat"]

# SRAMs inside the partitions
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Constant outputs: doorbell bits 31:28 are zero (interface, Doorbells)
[[allow]]
what = "constant_output"
names = ["dbl_data[28]", "dbl_data[29]", "dbl_data[30]", "dbl_data[31]"]
reason = "dbl_data holds the doorbell ID in 15:0, the vPE in 23:16 and the home core in 27:24; bits 31:28 are zero (interface, Doorbells)"

# Unread inputs: event bits 63:36 are reserved. Bits 35:34 carry the SGI
# operation, which this revision reads.
[[allow]]
what = "unread_input"
names = [
  "evt_data[36]", "evt_data[37]", "evt_data[38]", "evt_data[39]",
  "evt_data[40]", "evt_data[41]", "evt_data[42]", "evt_data[43]", "evt_data[44]", "evt_data[45]",
  "evt_data[46]", "evt_data[47]", "evt_data[48]", "evt_data[49]", "evt_data[50]", "evt_data[51]",
  "evt_data[52]", "evt_data[53]", "evt_data[54]", "evt_data[55]", "evt_data[56]", "evt_data[57]",
  "evt_data[58]", "evt_data[59]", "evt_data[60]", "evt_data[61]", "evt_data[62]", "evt_data[63]"
]
reason = "evt_data bits 63:36 are reserved and zero (interface, evt_data)"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vrd_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrd_cluster.sdc"]

# Scan pins carry nothing in func and get a nominal budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Every pin is driven by a BUFx4 and sees 10 fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Reset pins
[[crossing]]
scheme = "reset"
from = ["mesh_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous at the pins, each into its own two-flop synchroniser"

# In shift the synchronisers' first stages take their scan inputs, so the
# resets reach no register and the shift mode has no crossing (the top's
# first full sign-off found none; an entry for them there matched nothing).

# Ring node
# Synthesis names a pointer or handshake register after whichever of its nets
# it keeps, so the synchronisers are named by their first stages.
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*sync.stage1*"]
reason = "Gray pointers of both ring FIFOs and the handshake levels between the ring and mesh halves, each into a vrd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_request_fifo.g_entry*", "u_ring.u_response_fifo.g_entry*"]
reason = "FIFO words, read across by the read pointer once the synchronised write pointer shows them"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Package bumps
# Copied from signoff/vrd_cluster.toml, since the final top has the base's die
# and power grid. make power-sources REVISION=final writes them anew with
# flow/power_sources.tcl from build/final/vrd_cluster/2_pdn.odb; edit the
# script, not these lines.
[power]
sources.VDD = [
  ["M9", 30.232, 25.0], ["M9", 73.432, 25.0], ["M9", 116.632, 25.0], ["M9", 181.432, 25.0], ["M9", 224.632, 25.0], ["M9", 267.832, 25.0], ["M9", 332.632, 25.0], ["M9", 375.832, 25.0], ["M9", 419.032, 25.0], ["M9", 483.832, 25.0], ["M9", 527.032, 25.0], ["M9", 570.232, 25.0],
  ["M9", 30.232, 75.0], ["M9", 73.432, 75.0], ["M9", 116.632, 75.0], ["M9", 181.432, 75.0], ["M9", 224.632, 75.0], ["M9", 267.832, 75.0], ["M9", 332.632, 75.0], ["M9", 375.832, 75.0], ["M9", 419.032, 75.0], ["M9", 483.832, 75.0], ["M9", 527.032, 75.0], ["M9", 570.232, 75.0],
  ["M9", 30.232, 125.0], ["M9", 73.432, 125.0], ["M9", 116.632, 125.0], ["M9", 181.432, 125.0], ["M9", 224.632, 125.0], ["M9", 267.832, 125.0], ["M9", 332.632, 125.0], ["M9", 375.832, 125.0], ["M9", 419.032, 125.0], ["M9", 483.832, 125.0], ["M9", 527.032, 125.0], ["M9", 570.232, 125.0],
  ["M9", 30.232, 175.0], ["M9", 73.432, 175.0], ["M9", 116.632, 175.0], ["M9", 181.432, 175.0], ["M9", 224.632, 175.0], ["M9", 267.832, 175.0], ["M9", 332.632, 175.0], ["M9", 375.832, 175.0], ["M9", 419.032, 175.0], ["M9", 483.832, 175.0], ["M9", 527.032, 175.0], ["M9", 570.232, 175.0],
  ["M9", 30.232, 225.0], ["M9", 73.432, 225.0], ["M9", 116.632, 225.0], ["M9", 181.432, 225.0], ["M9", 224.632, 225.0], ["M9", 267.832, 225.0], ["M9", 332.632, 225.0], ["M9", 375.832, 225.0], ["M9", 419.032, 225.0], ["M9", 483.832, 225.0], ["M9", 527.032, 225.0], ["M9", 570.232, 225.0],
  ["M9", 30.232, 275.0], ["M9", 73.432, 275.0], ["M9", 116.632, 275.0], ["M9", 181.432, 275.0], ["M9", 224.632, 275.0], ["M9", 267.832, 275.0], ["M9", 332.632, 275.0], ["M9", 375.832, 275.0], ["M9", 419.032, 275.0], ["M9", 483.832, 275.0], ["M9", 527.032, 275.0], ["M9", 570.232, 275.0],
]
sources.VSS = [
  ["M9", 48.632, 25.0], ["M9", 91.832, 25.0], ["M9", 156.632, 25.0], ["M9", 199.832, 25.0], ["M9", 243.032, 25.0], ["M9", 307.832, 25.0], ["M9", 351.032, 25.0], ["M9", 394.232, 25.0], ["M9", 459.032, 25.0], ["M9", 502.232, 25.0], ["M9", 545.432, 25.0], ["M9", 588.632, 25.0],
  ["M9", 48.632, 75.0], ["M9", 91.832, 75.0], ["M9", 156.632, 75.0], ["M9", 199.832, 75.0], ["M9", 243.032, 75.0], ["M9", 307.832, 75.0], ["M9", 351.032, 75.0], ["M9", 394.232, 75.0], ["M9", 459.032, 75.0], ["M9", 502.232, 75.0], ["M9", 545.432, 75.0], ["M9", 588.632, 75.0],
  ["M9", 48.632, 125.0], ["M9", 91.832, 125.0], ["M9", 156.632, 125.0], ["M9", 199.832, 125.0], ["M9", 243.032, 125.0], ["M9", 307.832, 125.0], ["M9", 351.032, 125.0], ["M9", 394.232, 125.0], ["M9", 459.032, 125.0], ["M9", 502.232, 125.0], ["M9", 545.432, 125.0], ["M9", 588.632, 125.0],
  ["M9", 48.632, 175.0], ["M9", 91.832, 175.0], ["M9", 156.632, 175.0], ["M9", 199.832, 175.0], ["M9", 243.032, 175.0], ["M9", 307.832, 175.0], ["M9", 351.032, 175.0], ["M9", 394.232, 175.0], ["M9", 459.032, 175.0], ["M9", 502.232, 175.0], ["M9", 545.432, 175.0], ["M9", 588.632, 175.0],
  ["M9", 48.632, 225.0], ["M9", 91.832, 225.0], ["M9", 156.632, 225.0], ["M9", 199.832, 225.0], ["M9", 243.032, 225.0], ["M9", 307.832, 225.0], ["M9", 351.032, 225.0], ["M9", 394.232, 225.0], ["M9", 459.032, 225.0], ["M9", 502.232, 225.0], ["M9", 545.432, 225.0], ["M9", 588.632, 225.0],
  ["M9", 48.632, 275.0], ["M9", 91.832, 275.0], ["M9", 156.632, 275.0], ["M9", 199.832, 275.0], ["M9", 243.032, 275.0], ["M9", 307.832, 275.0], ["M9", 351.032, 275.0], ["M9", 394.232, 275.0], ["M9", 459.032, 275.0], ["M9", 502.232, 275.0], ["M9", 545.432, 275.0], ["M9", 588.632, 275.0],
]
