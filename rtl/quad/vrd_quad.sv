// Quad partition: line caches, summaries, scan and CPU links of four cores.
// Events and lines for this quad's cores go to the cores, the rest pass
// east one cycle later, and responses from the east merge ahead of our own.
// Everything except the input registers, the link registers and the reset
// stage runs behind one root clock gate that closes when the quad is idle.
module vrd_quad
  import vrd_pkg::*;
#(
  parameter string REVISION = vrd_pkg::REVISION
) (
  input  logic mesh_clk,
  input  logic mesh_rst_n,
  input  logic [1:0] quad_id,
  input  logic scan_en,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] scan_out,

  output logic [3:0] cpu_off_valid,
  input  logic [3:0] cpu_off_ready,
  output logic [4*LINK_W-1:0] cpu_off_data,
  input  logic [3:0] cpu_req_valid,
  output logic [3:0] cpu_req_ready,
  // Request payload bits 31:24 are reserved and not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*LINK_W-1:0] cpu_req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic west_evt_valid,
  input  logic [3:0] west_evt_core,
  input  logic [1:0] west_evt_kind,
  input  logic [6:0] west_evt_index,
  input  logic [4:0] west_evt_slot,
  input  logic [7:0] west_evt_config,

  input  logic west_line_valid,
  input  logic [3:0] west_line_core,
  input  logic [6:0] west_line_index,
  input  logic [1:0] west_line_kind,
  input  logic [255:0] west_line_data,

  output logic west_rsp_valid,
  output logic [3:0] west_rsp_core,
  output logic [2:0] west_rsp_kind,
  output logic [31:0] west_rsp_payload,
  output logic [7:0] west_rsp_credits,

  output logic east_evt_valid,
  output logic [3:0] east_evt_core,
  output logic [1:0] east_evt_kind,
  output logic [6:0] east_evt_index,
  output logic [4:0] east_evt_slot,
  output logic [7:0] east_evt_config,

  output logic east_line_valid,
  output logic [3:0] east_line_core,
  output logic [6:0] east_line_index,
  output logic [1:0] east_line_kind,
  output logic [255:0] east_line_data,

  input  logic east_rsp_valid,
  input  logic [3:0] east_rsp_core,
  input  logic [2:0] east_rsp_kind,
  input  logic [31:0] east_rsp_payload,
  input  logic [7:0] east_rsp_credits
);

  assign scan_out = 2'b00;

  // Reset stage and position. The position is a tie-off at the top, and we
  // register it so that the chain decode does not start at the channel pins.
  logic rst_n;
  logic [1:0] quad_id_q;

  always_ff @(posedge mesh_clk) begin
    rst_n <= mesh_rst_n;
    quad_id_q <= quad_id;
  end

  // The CPU links have a reset flop of their own, which also closes the link
  // pins in the first cycle of reset. rst_n reaches every flop of the quad,
  // and its buffer tree is kept off the link outputs, which have 466 ps
  // inside the quad.
  (* keep *) logic link_rst_n;

  always_ff @(posedge mesh_clk) begin
    link_rst_n <= mesh_rst_n;
  end

  // Event input register; the steering is decoded on the way in
  logic evt_east_q;
  logic [3:0] evt_push_q;
  logic [3:0] evt_core_q;
  logic [1:0] evt_kind_q;
  logic [6:0] evt_index_q;
  logic [4:0] evt_slot_q;
  logic [7:0] evt_config_q;
  logic evt_clk;

  vrd_clock_gate u_evt_gate (
    .clk(mesh_clk),
    .enable(west_evt_valid),
    .test_enable(scan_en),
    .gated_clk(evt_clk)
  );

  always_ff @(posedge evt_clk) begin
    evt_core_q <= west_evt_core;
    evt_kind_q <= west_evt_kind;
    evt_index_q <= west_evt_index;
    evt_slot_q <= west_evt_slot;
    evt_config_q <= west_evt_config;
  end

  // Line input register; the steering is decoded on the way in
  logic line_east_q;
  logic [3:0] line_core_hit_q;
  logic [3:0] line_load_q;
  logic [3:0] line_core_q;
  logic [6:0] line_index_q;
  logic [1:0] line_kind_q;
  logic [255:0] line_data_q;
  logic line_clk;

  vrd_clock_gate u_line_gate (
    .clk(mesh_clk),
    .enable(west_line_valid),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_core_q <= west_line_core;
    line_index_q <= west_line_index;
    line_kind_q <= west_line_kind;
    line_data_q <= west_line_data;
  end

  // Response input register
  logic rsp_valid_q;
  logic [3:0] rsp_core_q;
  logic [2:0] rsp_kind_q;
  logic [31:0] rsp_payload_q;
  logic [7:0] rsp_credits_q;
  logic rsp_clk;

  vrd_clock_gate u_rsp_gate (
    .clk(mesh_clk),
    .enable(east_rsp_valid),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_core_q <= east_rsp_core;
    rsp_kind_q <= east_rsp_kind;
    rsp_payload_q <= east_rsp_payload;
  end

  logic evt_own;
  logic line_own;
  logic line_load;

  assign evt_own = west_evt_core[3:2] == quad_id_q;
  assign line_own = west_line_core[3:2] == quad_id_q;
  assign line_load = (west_line_kind == LINE_LOAD) & (west_line_index < 7'(LINES));

  always_ff @(posedge mesh_clk) begin
    if (!rst_n) begin
      evt_east_q <= 1'b0;
      evt_push_q <= 4'd0;
      line_east_q <= 1'b0;
      line_core_hit_q <= 4'd0;
      line_load_q <= 4'd0;
      rsp_valid_q <= 1'b0;
      rsp_credits_q <= 8'd0;
    end else begin
      evt_east_q <= west_evt_valid & ~evt_own;
      line_east_q <= west_line_valid & ~line_own;
      for (int core = 0; core < 4; core++) begin
        evt_push_q[core] <= west_evt_valid & evt_own & (west_evt_core[1:0] == 2'(core));
        line_core_hit_q[core] <= west_line_valid & line_own & (west_line_core[1:0] == 2'(core));
        line_load_q[core] <= west_line_valid & line_own & (west_line_core[1:0] == 2'(core)) & line_load;
      end
      rsp_valid_q <= east_rsp_valid;
      rsp_credits_q <= east_rsp_credits;
    end
  end

  // Pass-through to the east quad
  assign east_evt_valid = evt_east_q;
  assign east_evt_core = evt_core_q;
  assign east_evt_kind = evt_kind_q;
  assign east_evt_index = evt_index_q;
  assign east_evt_slot = evt_slot_q;
  assign east_evt_config = evt_config_q;

  assign east_line_valid = line_east_q;
  assign east_line_core = line_core_q;
  assign east_line_index = line_index_q;
  assign east_line_kind = line_kind_q;
  assign east_line_data = line_data_q;

  // Link registers
  logic [3:0] head_valid;
  logic [4*26-1:0] head_data;
  logic [4*6-1:0] head_running;
  logic [4*3-1:0] head_age;
  logic [3:0] head_early;
  logic [3:0] spare_valid;
  logic [4*26-1:0] spare_data;
  logic [4*3-1:0] spare_age;
  logic [3:0] spare_early;
  logic [3:0] req_mark;
  logic [3:0] req_pop;
  logic [3:0] block_next;
  logic [3:0] residency_held;

  for (genvar core = 0; core < 4; core++) begin : g_link
    vrd_quad_link u_link (
      .clk(mesh_clk),
      .rst_n(link_rst_n),
      .scan_en(scan_en),
      .req_valid(cpu_req_valid[core]),
      .req_data({cpu_req_data[core*LINK_W+32 +: 2], cpu_req_data[core*LINK_W +: 24]}),
      .req_ready(cpu_req_ready[core]),
      .pop(req_pop[core]),
      .block_next(block_next[core]),
      .mark(req_mark[core]),
      .head_valid(head_valid[core]),
      .head_data(head_data[core*26 +: 26]),
      .head_running(head_running[core*6 +: 6]),
      .head_age(head_age[core*3 +: 3]),
      .head_early(head_early[core]),
      .spare_valid(spare_valid[core]),
      .spare_data(spare_data[core*26 +: 26]),
      .spare_age(spare_age[core*3 +: 3]),
      .spare_early(spare_early[core]),
      .residency_held(residency_held[core])
    );
  end

  // Root clock gate; its enable covers every source of work and the reset
  logic root_enable;
  logic root_clk;
  logic [3:0] core_busy;
  logic scan_busy;
  logic clean_busy;
  logic response_busy;

  assign root_enable = ~rst_n | (head_valid != 4'd0) | (evt_push_q != 4'd0) | (line_core_hit_q != 4'd0) | rsp_valid_q | (rsp_credits_q != 8'd0) | (core_busy != 4'd0) | scan_busy | clean_busy | response_busy;

  vrd_clock_gate u_root_gate (
    .clk(mesh_clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  // Cores
  logic [3:0] off_valid;
  logic [3:0] load_now;
  logic [3:0] credits;
  logic [3:0] clean_grant;
  logic [3:0] clean_read;
  logic [5:0] clean_line;
  logic clean_idle;
  logic [3:0] fence_request;
  logic [3:0] fence_candidate;
  logic [4*7-1:0] outgoing_tags;
  logic [4*7-1:0] incoming_tags;
  logic [3:0] res_valid;
  logic [4*9-1:0] res_payloads;
  logic [3:0] res_taken;
  logic [4*144-1:0] sgi_states;
  logic [3:0] sgi_clear;

  logic [3:0] scan_request;
  logic [3:0] scan_first;
  logic [4*3-1:0] scan_ages;
  logic [4*LINES*6-1:0] summaries;
  logic [7:0] group_enables;
  logic [4*256-1:0] sram_rdata;
  logic [3:0] grant_next;
  logic [3:0] tree_now;
  logic [3:0] read_now;
  logic [3:0] none_now;
  logic [5:0] read_line;
  logic [3:0] select_now;
  logic select_found;
  logic [5:0] select_line;
  logic [4:0] select_prio;
  logic select_match;
  logic [3:0] pick_now;
  logic pick_found;
  logic pick_match;
  logic [5:0] pick_line;
  logic [4:0] pick_prio;
  logic [4:0] pick_slot;
  logic pick_group;

  // One clean at a time, lowest core first
  always_comb begin
    clean_grant = 4'd0;
    for (int core = 3; core >= 0; core--) begin
      if (fence_request[core] && clean_idle)
        clean_grant = 4'(1 << core);
    end
  end

  for (genvar core = 0; core < 4; core++) begin : g_core
    assign load_now[core] = line_load_q[core];

    vrd_quad_core #(
      .FINAL(REVISION == "final")
    ) u_core (
      .clk(root_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .req_valid(head_valid[core]),
      .req_data(head_data[core*26 +: 26]),
      .req_running(head_running[core*6 +: 6]),
      .req_age(head_age[core*3 +: 3]),
      .req_early(head_early[core]),
      .spare_valid(spare_valid[core]),
      .spare_data(spare_data[core*26 +: 26]),
      .spare_age(spare_age[core*3 +: 3]),
      .spare_early(spare_early[core]),
      .spare_mark(req_mark[core]),
      .residency_held(residency_held[core]),
      .req_pop(req_pop[core]),
      .block_next(block_next[core]),
      .off_valid(off_valid[core]),
      .off_data(cpu_off_data[core*LINK_W +: LINK_W]),
      .off_ready(cpu_off_ready[core]),
      .evt_push(evt_push_q[core]),
      .evt_entry({evt_kind_q, evt_index_q, evt_slot_q, evt_config_q[7:3], evt_config_q[1:0]}),
      .credit(credits[core]),
      .line_valid(line_core_hit_q[core]),
      .line_load(line_load_q[core]),
      .line_kind(line_kind_q),
      .line_index(line_index_q[5:0]),
      .line_data(line_data_q),
      .sgi_state(sgi_states[core*144 +: 144]),
      .sgi_clear(sgi_clear[core]),
      .clean_grant(clean_grant[core]),
      .clean_read(clean_read[core]),
      .clean_line(clean_line),
      .fence_request(fence_request[core]),
      .fence_candidate(fence_candidate[core]),
      .outgoing_tag(outgoing_tags[core*7 +: 7]),
      .incoming_tag(incoming_tags[core*7 +: 7]),
      .res_valid(res_valid[core]),
      .res_payload(res_payloads[core*9 +: 9]),
      .res_taken(res_taken[core]),
      .scan_request(scan_request[core]),
      .scan_first(scan_first[core]),
      .scan_age(scan_ages[core*3 +: 3]),
      .summary_flat(summaries[core*LINES*6 +: LINES*6]),
      .group_enable(group_enables[core*2 +: 2]),
      .sram_rdata(sram_rdata[core*256 +: 256]),
      .grant_next(grant_next[core]),
      .tree_now(tree_now[core]),
      .read_now(read_now[core]),
      .none_now(none_now[core]),
      .read_line(read_line),
      .select_now(select_now[core]),
      .select_found(select_found),
      .select_line(select_line),
      .select_prio(select_prio),
      .select_match(select_match),
      .pick_now(pick_now[core]),
      .pick_found(pick_found),
      .pick_match(pick_match),
      .pick_line(pick_line),
      .pick_prio(pick_prio),
      .pick_slot(pick_slot),
      .pick_group(pick_group),
      .busy(core_busy[core])
    );
  end

  assign cpu_off_valid = off_valid & {4{link_rst_n}};

  // Shared scan
  vrd_quad_scan u_scan (
    .clk(root_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(scan_request),
    .first(scan_first),
    .ages(scan_ages),
    .summaries(summaries),
    .group_enables(group_enables),
    .sram_rdata(sram_rdata),
    .grant_next(grant_next),
    .tree_now(tree_now),
    .read_now(read_now),
    .none_now(none_now),
    .read_line(read_line),
    .select_now(select_now),
    .select_found(select_found),
    .select_line(select_line),
    .select_prio(select_prio),
    .select_match(select_match),
    .pick_now(pick_now),
    .pick_found(pick_found),
    .pick_match(pick_match),
    .pick_line(pick_line),
    .pick_prio(pick_prio),
    .pick_slot(pick_slot),
    .pick_group(pick_group),
    .busy(scan_busy)
  );

  // Clean and tag store
  logic push_valid;
  logic [1:0] push_core;
  logic [2:0] push_kind;
  logic [31:0] push_payload;
  logic [2:0] queue_count;

  vrd_quad_clean #(
    .FINAL(REVISION == "final")
  ) u_clean (
    .clk(root_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fence_start(clean_grant),
    .fence_candidate(fence_candidate),
    .outgoing_tags(outgoing_tags),
    .incoming_tags(incoming_tags),
    .load_now(load_now),
    .load_index(line_index_q),
    .sram_rdata(sram_rdata),
    .sgi_states(sgi_states),
    .queue_count(queue_count),
    .idle(clean_idle),
    .clean_read(clean_read),
    .clean_line(clean_line),
    .sgi_clear(sgi_clear),
    .push_valid(push_valid),
    .push_core(push_core),
    .push_kind(push_kind),
    .push_payload(push_payload),
    .busy(clean_busy)
  );

  // Responses toward the top
  vrd_quad_response u_response (
    .clk(root_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quad_id(quad_id_q),
    .east_valid(rsp_valid_q),
    .east_core(rsp_core_q),
    .east_kind(rsp_kind_q),
    .east_payload(rsp_payload_q),
    .east_credits(rsp_credits_q),
    .res_valid(res_valid),
    .res_payloads(res_payloads),
    .res_taken(res_taken),
    .push_valid(push_valid),
    .push_core(push_core),
    .push_kind(push_kind),
    .push_payload(push_payload),
    .credits(credits),
    .queue_count(queue_count),
    .west_valid(west_rsp_valid),
    .west_core(west_rsp_core),
    .west_kind(west_rsp_kind),
    .west_payload(west_rsp_payload),
    .west_credits(west_rsp_credits),
    .busy(response_busy)
  );

endmodule
