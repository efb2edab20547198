// Redistributor cluster: four quads, the table engine and the top logic.
// The top routes events to the cores' queues or the engine, runs one
// context switch at a time, steers the engine's line bus, drains doorbell
// requests to the east edge and serves the register ring.
module vrd_cluster
  import vrd_pkg::*;
#(
  // The partitions take the same revision from vrd_pkg (the
  // VRD_REVISION_FINAL define) rather than from an override here, so that
  // each is the design that its own sign-off reads.
  parameter string REVISION = vrd_pkg::REVISION
) (
  input  logic mesh_clk,
  input  logic ring_clk,
  input  logic mesh_rst_n,
  input  logic ring_rst_n,

  // CPU links
  output logic [CORES-1:0] cpu_off_valid,
  input  logic [CORES-1:0] cpu_off_ready,
  output logic [CORES*LINK_W-1:0] cpu_off_data,
  input  logic [CORES-1:0] cpu_req_valid,
  output logic [CORES-1:0] cpu_req_ready,
  input  logic [CORES*LINK_W-1:0] cpu_req_data,

  // Event port
  input  logic evt_valid,
  output logic evt_ready,
  input  logic [63:0] evt_data,

  // Memory
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [3:0] axi_awid,
  output logic [47:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0] axi_wstrb,
  output logic axi_wlast,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [3:0] axi_bid,
  input  logic [1:0] axi_bresp,
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [3:0] axi_arid,
  output logic [47:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [3:0] axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  // Doorbells
  output logic dbl_valid,
  input  logic dbl_ready,
  output logic [31:0] dbl_data,

  // Register ring
  input  logic ring_in_valid,
  input  logic [39:0] ring_in_data,
  output logic ring_out_valid,
  output logic [39:0] ring_out_data,

  // Test
  input  logic scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  localparam int QUAD_LINKS = 4;
  localparam int QUAD_BITS = QUAD_LINKS * LINK_W;

  // Resets
  logic [4:0] partition_rst_n;
  logic rst_n;
  logic ring_side_rst_n;

  // Gated region of the top logic
  logic region_clk;
  logic router_busy;
  logic switch_busy;
  logic response_busy;
  logic line_busy;
  logic doorbell_busy;
  logic table_busy;
  logic registers_busy;
  logic engine_pulse;
  logic region_enable;

  // Chains between the top and the quads
  logic north_evt_valid;
  chain_event_t north_evt;
  logic south_evt_valid;
  chain_event_t south_evt;

  logic north_line_valid;
  logic [3:0] north_line_core;
  logic [6:0] north_line_index;
  logic [1:0] north_line_kind;
  logic [255:0] north_line_data;
  logic south_line_valid;
  logic [3:0] south_line_core;
  logic [6:0] south_line_index;
  logic [1:0] south_line_kind;
  logic [255:0] south_line_data;

  logic north_rsp_valid;
  logic [3:0] north_rsp_core;
  logic [2:0] north_rsp_kind;
  logic [31:0] north_rsp_payload;
  logic [7:0] north_rsp_credits;
  logic south_rsp_valid;
  logic [3:0] south_rsp_core;
  logic [2:0] south_rsp_kind;
  logic [31:0] south_rsp_payload;
  logic [7:0] south_rsp_credits;

  // Quad to quad
  logic [1:0] pass_evt_valid;
  logic [3:0] pass_evt_core [2];
  logic [1:0] pass_evt_kind [2];
  logic [6:0] pass_evt_index [2];
  logic [4:0] pass_evt_slot [2];
  logic [7:0] pass_evt_config [2];
  logic [1:0] pass_line_valid;
  logic [3:0] pass_line_core [2];
  logic [6:0] pass_line_index [2];
  logic [1:0] pass_line_kind [2];
  logic [255:0] pass_line_data [2];
  logic [1:0] pass_rsp_valid;
  logic [3:0] pass_rsp_core [2];
  logic [2:0] pass_rsp_kind [2];
  logic [31:0] pass_rsp_payload [2];
  logic [7:0] pass_rsp_credits [2];

  // Engine control
  logic ctl_evt_valid;
  engine_event_t ctl_evt;
  logic ctl_evt_credit;
  logic ctl_sw_valid;
  logic [3:0] ctl_sw_core;
  logic ctl_sw_old_valid;
  logic [7:0] ctl_sw_old_vpe;
  logic ctl_sw_new_valid;
  logic [7:0] ctl_sw_new_vpe;
  logic ctl_sw_loaded;
  logic ctl_sw_done;
  logic ctl_dbl_valid;
  logic [7:0] ctl_dbl_vpe;
  logic ctl_tbl_req_valid;
  logic ctl_tbl_req_ready;
  logic ctl_tbl_req_write;
  logic [7:0] ctl_tbl_req_vpe;
  logic [63:0] ctl_tbl_req_data;
  logic ctl_tbl_rsp_valid;
  logic [63:0] ctl_tbl_rsp_data;
  logic [1:0] ctl_axi_error;
  logic ctl_drop;

  logic engine_line_valid;
  logic [3:0] engine_line_core;
  logic [6:0] engine_line_index;
  logic [1:0] engine_line_kind;
  logic [255:0] engine_line_data;
  logic engine_rsp_valid;
  logic [3:0] engine_rsp_core;
  logic [2:0] engine_rsp_kind;
  logic [31:0] engine_rsp_payload;

  // Between the top units
  logic [CORES-1:0] map_valid;
  logic [CORES-1:0] map_switching;
  logic [CORES*8-1:0] map_vpe;
  logic switch_loading;
  logic switch_new_valid;
  logic [7:0] switch_new_vpe;
  logic start_fence;
  logic [3:0] start_fence_core;
  logic [7:0] start_vpe;
  logic end_fence;
  logic [3:0] switch_core;
  logic switch_active;
  logic north_request;
  logic south_request;
  logic range_drop;
  logic [8:0] tag_errors;

  logic command_valid;
  logic command_write;
  logic [7:0] table_index;
  logic [63:0] table_data;
  logic command_busy;
  logic command_read_done;
  logic lookup_valid;
  logic [7:0] lookup_vpe;
  logic lookup_issued;
  logic lookup_done;
  logic [7:0] lookup_done_vpe;
  logic [63:0] table_response;

  logic ring_request_valid;
  logic [39:0] ring_request_data;
  logic ring_request_pop;
  logic ring_response_ready;
  logic ring_link_up;
  logic ring_response_push;
  logic [39:0] ring_response_data;
  logic ring_wake;

  // Resets
  vrd_cluster_reset u_reset (
    .mesh_clk(mesh_clk),
    .ring_clk(ring_clk),
    .mesh_rst_n(mesh_rst_n),
    .ring_rst_n(ring_rst_n),
    .table_ready(ctl_tbl_req_ready),
    .partition_rst_n(partition_rst_n),
    .top_rst_n(rst_n),
    .ring_side_rst_n(ring_side_rst_n)
  );

  // The region opens for reset as well, so the reset reaches every flop in
  // it, and for any pulse from the engine
  assign engine_pulse = ctl_evt_credit || ctl_sw_loaded || ctl_sw_done || ctl_dbl_valid
    || ctl_tbl_rsp_valid || ctl_axi_error != '0 || ctl_drop;
  assign region_enable = !rst_n || router_busy || switch_busy || response_busy || line_busy
    || doorbell_busy || table_busy || registers_busy || ring_wake || engine_pulse;

  vrd_clock_gate u_region_gate (
    .clk(mesh_clk),
    .enable(region_enable),
    .test_enable(scan_en),
    .gated_clk(region_clk)
  );

  // Event router
  vrd_cluster_router #(
    .FINAL(REVISION == "final")
  ) u_router (
    .mesh_clk(mesh_clk),
    .region_clk(region_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .map_valid(map_valid),
    .map_switching(map_switching),
    .map_vpe(map_vpe),
    .switch_loading(switch_loading),
    .switch_new_valid(switch_new_valid),
    .switch_new_vpe(switch_new_vpe),
    .start_fence(start_fence),
    .start_fence_core(start_fence_core),
    .start_vpe(start_vpe),
    .end_fence(end_fence),
    .switch_core(switch_core),
    .north_credits(north_rsp_credits),
    .south_credits(south_rsp_credits),
    .engine_credit(ctl_evt_credit),
    .north_valid(north_evt_valid),
    .north_event(north_evt),
    .south_valid(south_evt_valid),
    .south_event(south_evt),
    .engine_valid(ctl_evt_valid),
    .engine_event(ctl_evt),
    .range_drop(range_drop),
    .busy(router_busy)
  );

  // Switch control and residency map
  vrd_cluster_switch u_switch (
    .mesh_clk(mesh_clk),
    .region_clk(region_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .north_request(north_request),
    .north_core(north_rsp_core),
    .north_payload(north_rsp_payload[8:0]),
    .south_request(south_request),
    .south_core(south_rsp_core),
    .south_payload(south_rsp_payload[8:0]),
    .ctl_sw_valid(ctl_sw_valid),
    .ctl_sw_core(ctl_sw_core),
    .ctl_sw_old_valid(ctl_sw_old_valid),
    .ctl_sw_old_vpe(ctl_sw_old_vpe),
    .ctl_sw_new_valid(ctl_sw_new_valid),
    .ctl_sw_new_vpe(ctl_sw_new_vpe),
    .ctl_sw_loaded(ctl_sw_loaded),
    .ctl_sw_done(ctl_sw_done),
    .map_valid(map_valid),
    .map_switching(map_switching),
    .map_vpe(map_vpe),
    .switch_loading(switch_loading),
    .switch_new_valid(switch_new_valid),
    .switch_new_vpe(switch_new_vpe),
    .start_fence(start_fence),
    .start_fence_core(start_fence_core),
    .start_vpe(start_vpe),
    .end_fence(end_fence),
    .switch_core(switch_core),
    .switch_active(switch_active),
    .busy(switch_busy)
  );

  // Response merge
  vrd_cluster_response u_response (
    .mesh_clk(mesh_clk),
    .region_clk(region_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .north_valid(north_rsp_valid),
    .north_core(north_rsp_core),
    .north_kind(north_rsp_kind),
    .north_payload(north_rsp_payload),
    .south_valid(south_rsp_valid),
    .south_core(south_rsp_core),
    .south_kind(south_rsp_kind),
    .south_payload(south_rsp_payload),
    .rsp_valid(engine_rsp_valid),
    .rsp_core(engine_rsp_core),
    .rsp_kind(engine_rsp_kind),
    .rsp_payload(engine_rsp_payload),
    .north_request(north_request),
    .south_request(south_request),
    .tag_errors(tag_errors),
    .busy(response_busy)
  );

  // Line bus steering
  vrd_cluster_line u_line (
    .mesh_clk(mesh_clk),
    .region_clk(region_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .line_valid(engine_line_valid),
    .line_core(engine_line_core),
    .line_index(engine_line_index),
    .line_kind(engine_line_kind),
    .line_data(engine_line_data),
    .north_valid(north_line_valid),
    .north_core(north_line_core),
    .north_index(north_line_index),
    .north_kind(north_line_kind),
    .north_data(north_line_data),
    .south_valid(south_line_valid),
    .south_core(south_line_core),
    .south_index(south_line_index),
    .south_kind(south_line_kind),
    .south_data(south_line_data),
    .busy(line_busy)
  );

  // Doorbell path
  vrd_cluster_doorbell u_doorbell (
    .mesh_clk(mesh_clk),
    .region_clk(region_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ctl_dbl_valid(ctl_dbl_valid),
    .ctl_dbl_vpe(ctl_dbl_vpe),
    .lookup_valid(lookup_valid),
    .lookup_vpe(lookup_vpe),
    .lookup_issued(lookup_issued),
    .lookup_done(lookup_done),
    .lookup_done_vpe(lookup_done_vpe),
    .lookup_entry(table_response),
    .dbl_valid(dbl_valid),
    .dbl_ready(dbl_ready),
    .dbl_data(dbl_data),
    .busy(doorbell_busy)
  );

  // vPE table port
  vrd_cluster_table u_table (
    .mesh_clk(mesh_clk),
    .region_clk(region_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_vpe(table_index),
    .command_data(table_data),
    .command_busy(command_busy),
    .command_read_done(command_read_done),
    .lookup_valid(lookup_valid),
    .lookup_vpe(lookup_vpe),
    .lookup_issued(lookup_issued),
    .lookup_done(lookup_done),
    .lookup_done_vpe(lookup_done_vpe),
    .response_data(table_response),
    .ctl_tbl_req_valid(ctl_tbl_req_valid),
    .ctl_tbl_req_ready(ctl_tbl_req_ready),
    .ctl_tbl_req_write(ctl_tbl_req_write),
    .ctl_tbl_req_vpe(ctl_tbl_req_vpe),
    .ctl_tbl_req_data(ctl_tbl_req_data),
    .ctl_tbl_rsp_valid(ctl_tbl_rsp_valid),
    .ctl_tbl_rsp_data(ctl_tbl_rsp_data),
    .busy(table_busy)
  );

  // Register ring
  vrd_cluster_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_side_rst_n),
    .mesh_clk(mesh_clk),
    .mesh_rst_n(rst_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request_valid(ring_request_valid),
    .request_data(ring_request_data),
    .request_pop(ring_request_pop),
    .response_ready(ring_response_ready),
    .response_push(ring_response_push),
    .response_data(ring_response_data),
    .link_up(ring_link_up),
    .mesh_wake(ring_wake)
  );

  vrd_cluster_registers #(
    .FINAL(REVISION == "final")
  ) u_registers (
    .mesh_clk(mesh_clk),
    .region_clk(region_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .link_up(ring_link_up),
    .request_valid(ring_request_valid),
    .request_data(ring_request_data),
    .request_pop(ring_request_pop),
    .response_ready(ring_response_ready),
    .response_push(ring_response_push),
    .response_data(ring_response_data),
    .range_drop(range_drop),
    .engine_drop(ctl_drop),
    .tag_errors(tag_errors),
    .axi_error(ctl_axi_error),
    .resident(map_valid & ~map_switching),
    .switch_active(switch_active),
    .command_valid(command_valid),
    .command_write(command_write),
    .table_index(table_index),
    .table_data(table_data),
    .command_busy(command_busy),
    .command_read_done(command_read_done),
    .command_read_data(table_response),
    .busy(registers_busy)
  );

  // Quads; Q0 and Q2 head the north and south chains
  vrd_quad u_quad0 (
    .mesh_clk(mesh_clk),
    .mesh_rst_n(partition_rst_n[0]),
    .quad_id(2'd0),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .cpu_off_valid(cpu_off_valid[0 +: QUAD_LINKS]),
    .cpu_off_ready(cpu_off_ready[0 +: QUAD_LINKS]),
    .cpu_off_data(cpu_off_data[0 +: QUAD_BITS]),
    .cpu_req_valid(cpu_req_valid[0 +: QUAD_LINKS]),
    .cpu_req_ready(cpu_req_ready[0 +: QUAD_LINKS]),
    .cpu_req_data(cpu_req_data[0 +: QUAD_BITS]),
    .west_evt_valid(north_evt_valid),
    .west_evt_core(north_evt.core),
    .west_evt_kind(north_evt.kind),
    .west_evt_index(north_evt.index),
    .west_evt_slot(north_evt.slot),
    .west_evt_config(north_evt.config_byte),
    .west_line_valid(north_line_valid),
    .west_line_core(north_line_core),
    .west_line_index(north_line_index),
    .west_line_kind(north_line_kind),
    .west_line_data(north_line_data),
    .west_rsp_valid(north_rsp_valid),
    .west_rsp_core(north_rsp_core),
    .west_rsp_kind(north_rsp_kind),
    .west_rsp_payload(north_rsp_payload),
    .west_rsp_credits(north_rsp_credits),
    .east_evt_valid(pass_evt_valid[0]),
    .east_evt_core(pass_evt_core[0]),
    .east_evt_kind(pass_evt_kind[0]),
    .east_evt_index(pass_evt_index[0]),
    .east_evt_slot(pass_evt_slot[0]),
    .east_evt_config(pass_evt_config[0]),
    .east_line_valid(pass_line_valid[0]),
    .east_line_core(pass_line_core[0]),
    .east_line_index(pass_line_index[0]),
    .east_line_kind(pass_line_kind[0]),
    .east_line_data(pass_line_data[0]),
    .east_rsp_valid(pass_rsp_valid[0]),
    .east_rsp_core(pass_rsp_core[0]),
    .east_rsp_kind(pass_rsp_kind[0]),
    .east_rsp_payload(pass_rsp_payload[0]),
    .east_rsp_credits(pass_rsp_credits[0])
  );

  vrd_quad u_quad1 (
    .mesh_clk(mesh_clk),
    .mesh_rst_n(partition_rst_n[1]),
    .quad_id(2'd1),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .cpu_off_valid(cpu_off_valid[QUAD_LINKS +: QUAD_LINKS]),
    .cpu_off_ready(cpu_off_ready[QUAD_LINKS +: QUAD_LINKS]),
    .cpu_off_data(cpu_off_data[QUAD_BITS +: QUAD_BITS]),
    .cpu_req_valid(cpu_req_valid[QUAD_LINKS +: QUAD_LINKS]),
    .cpu_req_ready(cpu_req_ready[QUAD_LINKS +: QUAD_LINKS]),
    .cpu_req_data(cpu_req_data[QUAD_BITS +: QUAD_BITS]),
    .west_evt_valid(pass_evt_valid[0]),
    .west_evt_core(pass_evt_core[0]),
    .west_evt_kind(pass_evt_kind[0]),
    .west_evt_index(pass_evt_index[0]),
    .west_evt_slot(pass_evt_slot[0]),
    .west_evt_config(pass_evt_config[0]),
    .west_line_valid(pass_line_valid[0]),
    .west_line_core(pass_line_core[0]),
    .west_line_index(pass_line_index[0]),
    .west_line_kind(pass_line_kind[0]),
    .west_line_data(pass_line_data[0]),
    .west_rsp_valid(pass_rsp_valid[0]),
    .west_rsp_core(pass_rsp_core[0]),
    .west_rsp_kind(pass_rsp_kind[0]),
    .west_rsp_payload(pass_rsp_payload[0]),
    .west_rsp_credits(pass_rsp_credits[0]),
    .east_evt_valid(),
    .east_evt_core(),
    .east_evt_kind(),
    .east_evt_index(),
    .east_evt_slot(),
    .east_evt_config(),
    .east_line_valid(),
    .east_line_core(),
    .east_line_index(),
    .east_line_kind(),
    .east_line_data(),
    .east_rsp_valid(1'b0),
    .east_rsp_core(4'd0),
    .east_rsp_kind(3'd0),
    .east_rsp_payload(32'd0),
    .east_rsp_credits(8'd0)
  );

  vrd_quad u_quad2 (
    .mesh_clk(mesh_clk),
    .mesh_rst_n(partition_rst_n[2]),
    .quad_id(2'd2),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .cpu_off_valid(cpu_off_valid[2*QUAD_LINKS +: QUAD_LINKS]),
    .cpu_off_ready(cpu_off_ready[2*QUAD_LINKS +: QUAD_LINKS]),
    .cpu_off_data(cpu_off_data[2*QUAD_BITS +: QUAD_BITS]),
    .cpu_req_valid(cpu_req_valid[2*QUAD_LINKS +: QUAD_LINKS]),
    .cpu_req_ready(cpu_req_ready[2*QUAD_LINKS +: QUAD_LINKS]),
    .cpu_req_data(cpu_req_data[2*QUAD_BITS +: QUAD_BITS]),
    .west_evt_valid(south_evt_valid),
    .west_evt_core(south_evt.core),
    .west_evt_kind(south_evt.kind),
    .west_evt_index(south_evt.index),
    .west_evt_slot(south_evt.slot),
    .west_evt_config(south_evt.config_byte),
    .west_line_valid(south_line_valid),
    .west_line_core(south_line_core),
    .west_line_index(south_line_index),
    .west_line_kind(south_line_kind),
    .west_line_data(south_line_data),
    .west_rsp_valid(south_rsp_valid),
    .west_rsp_core(south_rsp_core),
    .west_rsp_kind(south_rsp_kind),
    .west_rsp_payload(south_rsp_payload),
    .west_rsp_credits(south_rsp_credits),
    .east_evt_valid(pass_evt_valid[1]),
    .east_evt_core(pass_evt_core[1]),
    .east_evt_kind(pass_evt_kind[1]),
    .east_evt_index(pass_evt_index[1]),
    .east_evt_slot(pass_evt_slot[1]),
    .east_evt_config(pass_evt_config[1]),
    .east_line_valid(pass_line_valid[1]),
    .east_line_core(pass_line_core[1]),
    .east_line_index(pass_line_index[1]),
    .east_line_kind(pass_line_kind[1]),
    .east_line_data(pass_line_data[1]),
    .east_rsp_valid(pass_rsp_valid[1]),
    .east_rsp_core(pass_rsp_core[1]),
    .east_rsp_kind(pass_rsp_kind[1]),
    .east_rsp_payload(pass_rsp_payload[1]),
    .east_rsp_credits(pass_rsp_credits[1])
  );

  vrd_quad u_quad3 (
    .mesh_clk(mesh_clk),
    .mesh_rst_n(partition_rst_n[3]),
    .quad_id(2'd3),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .cpu_off_valid(cpu_off_valid[3*QUAD_LINKS +: QUAD_LINKS]),
    .cpu_off_ready(cpu_off_ready[3*QUAD_LINKS +: QUAD_LINKS]),
    .cpu_off_data(cpu_off_data[3*QUAD_BITS +: QUAD_BITS]),
    .cpu_req_valid(cpu_req_valid[3*QUAD_LINKS +: QUAD_LINKS]),
    .cpu_req_ready(cpu_req_ready[3*QUAD_LINKS +: QUAD_LINKS]),
    .cpu_req_data(cpu_req_data[3*QUAD_BITS +: QUAD_BITS]),
    .west_evt_valid(pass_evt_valid[1]),
    .west_evt_core(pass_evt_core[1]),
    .west_evt_kind(pass_evt_kind[1]),
    .west_evt_index(pass_evt_index[1]),
    .west_evt_slot(pass_evt_slot[1]),
    .west_evt_config(pass_evt_config[1]),
    .west_line_valid(pass_line_valid[1]),
    .west_line_core(pass_line_core[1]),
    .west_line_index(pass_line_index[1]),
    .west_line_kind(pass_line_kind[1]),
    .west_line_data(pass_line_data[1]),
    .west_rsp_valid(pass_rsp_valid[1]),
    .west_rsp_core(pass_rsp_core[1]),
    .west_rsp_kind(pass_rsp_kind[1]),
    .west_rsp_payload(pass_rsp_payload[1]),
    .west_rsp_credits(pass_rsp_credits[1]),
    .east_evt_valid(),
    .east_evt_core(),
    .east_evt_kind(),
    .east_evt_index(),
    .east_evt_slot(),
    .east_evt_config(),
    .east_line_valid(),
    .east_line_core(),
    .east_line_index(),
    .east_line_kind(),
    .east_line_data(),
    .east_rsp_valid(1'b0),
    .east_rsp_core(4'd0),
    .east_rsp_kind(3'd0),
    .east_rsp_payload(32'd0),
    .east_rsp_credits(8'd0)
  );

  // Table engine
  vrd_engine u_engine (
    .mesh_clk(mesh_clk),
    .mesh_rst_n(partition_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .line_valid(engine_line_valid),
    .line_core(engine_line_core),
    .line_index(engine_line_index),
    .line_kind(engine_line_kind),
    .line_data(engine_line_data),
    .rsp_valid(engine_rsp_valid),
    .rsp_core(engine_rsp_core),
    .rsp_kind(engine_rsp_kind),
    .rsp_payload(engine_rsp_payload),
    .ctl_evt_valid(ctl_evt_valid),
    .ctl_evt_vpe(ctl_evt.vpe),
    .ctl_evt_kind(ctl_evt.kind),
    .ctl_evt_index(ctl_evt.index),
    .ctl_evt_slot(ctl_evt.slot),
    .ctl_evt_config(ctl_evt.config_byte),
    .ctl_evt_credit(ctl_evt_credit),
    .ctl_sw_valid(ctl_sw_valid),
    .ctl_sw_core(ctl_sw_core),
    .ctl_sw_old_valid(ctl_sw_old_valid),
    .ctl_sw_old_vpe(ctl_sw_old_vpe),
    .ctl_sw_new_valid(ctl_sw_new_valid),
    .ctl_sw_new_vpe(ctl_sw_new_vpe),
    .ctl_sw_loaded(ctl_sw_loaded),
    .ctl_sw_done(ctl_sw_done),
    .ctl_dbl_valid(ctl_dbl_valid),
    .ctl_dbl_vpe(ctl_dbl_vpe),
    .ctl_tbl_req_valid(ctl_tbl_req_valid),
    .ctl_tbl_req_ready(ctl_tbl_req_ready),
    .ctl_tbl_req_write(ctl_tbl_req_write),
    .ctl_tbl_req_vpe(ctl_tbl_req_vpe),
    .ctl_tbl_req_data(ctl_tbl_req_data),
    .ctl_tbl_rsp_valid(ctl_tbl_rsp_valid),
    .ctl_tbl_rsp_data(ctl_tbl_rsp_data),
    .ctl_axi_error(ctl_axi_error),
    .ctl_drop(ctl_drop)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[11:10] = 2'b0;

endmodule
