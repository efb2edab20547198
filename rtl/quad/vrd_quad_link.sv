// Request side of one CPU link: a head register and one spare on the ungated
// trunk, holding the kind and payload bits 23:0 (bits 31:24 are reserved).
// The running priority of a mask request's APR field is worked out on the
// way in, so the core's one-compare decision does not wait for it. Ready
// comes from a register, gated by the reset, and drops while a residency
// request waits or the core's switch is in progress. The spare is shown to
// the core too, which may apply an acknowledge there ahead of the head and
// marks it, so the head only finishes it.
module vrd_quad_link
  import vrd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic req_valid,
  input  logic [25:0] req_data,
  output logic req_ready,
  input  logic pop,
  input  logic block_next,
  input  logic mark,
  output logic head_valid,
  output logic [25:0] head_data,
  output logic [5:0] head_running,
  output logic [2:0] head_age,
  output logic head_early,
  output logic spare_valid,
  output logic [25:0] spare_data,
  output logic [2:0] spare_age,
  output logic spare_early,
  output logic residency_held
);

  localparam int ENTRY_W = 26 + 6;

  logic head_valid_q;
  logic spare_valid_q;
  logic [ENTRY_W-1:0] head_q;
  logic [ENTRY_W-1:0] spare_q;
  logic [ENTRY_W-1:0] incoming;
  logic [5:0] incoming_running;
  logic push;
  logic head_load;
  logic spare_load;
  logic head_valid_next;
  logic spare_valid_next;
  logic [1:0] residency_count;
  logic [1:0] residency_count_next;
  logic ready_q;
  logic push_residency;
  logic pop_residency;

  // Twice the running priority of the APR field: lowest set bit, or 16
  always_comb begin
    incoming_running = 6'd32;
    for (int level = 15; level >= 0; level--) begin
      if (req_data[8 + level])
        incoming_running = 6'(2 * level);
    end
  end

  assign incoming = {req_data, incoming_running};
  assign push = req_valid & req_ready;
  assign head_load = (~head_valid_q | pop) & (spare_valid_q | push);
  assign spare_load = push & ~(head_load & ~spare_valid_q);
  assign head_valid_next = head_load | (head_valid_q & ~pop);
  assign spare_valid_next = spare_load | (spare_valid_q & ~head_load);
  assign push_residency = push & (req_data[25:24] == REQ_RESIDENCY);
  assign pop_residency = pop & (head_q[ENTRY_W-1 -: 2] == REQ_RESIDENCY);
  assign residency_count_next = residency_count + 2'(push_residency) - 2'(pop_residency);

  // Head and spare
  logic head_clk;
  logic spare_clk;

  vrd_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  vrd_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= spare_valid_q ? spare_q : incoming;
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= incoming;
  end

  // Occupancy and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      residency_count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      spare_valid_q <= spare_valid_next;
      residency_count <= residency_count_next;
      ready_q <= ~(head_valid_next & spare_valid_next) & ~block_next & (residency_count_next == 2'd0);
    end
  end

  // The register still holds its last value in the first cycle of reset,
  // when a request taken would be lost
  assign req_ready = ready_q & rst_n;

  // Cycles since the request was captured, up to 7. A request that waited
  // in the spare keeps counting, so the scan can grant the core whose
  // request is oldest. An age of 3 and one of 4 must differ, because the
  // grant would otherwise take turns between requests of different
  // deadlines.
  logic [2:0] head_age_q;
  logic [2:0] spare_age_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_age_q <= 3'd0;
      spare_age_q <= 3'd0;
    end else begin
      if (head_load)
        head_age_q <= spare_valid_q ? spare_age_q + 3'(spare_age_q != 3'd7) : 3'd0;
      else if (head_valid_q)
        head_age_q <= head_age_q + 3'(head_age_q != 3'd7);
      if (spare_load)
        spare_age_q <= 3'd0;
      else if (spare_valid_q)
        spare_age_q <= spare_age_q + 3'(spare_age_q != 3'd7);
    end
  end

  // Marks, kept with the entry when the spare moves to the head
  logic head_early_q;
  logic spare_early_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_early_q <= 1'b0;
      spare_early_q <= 1'b0;
    end else begin
      if (head_load)
        head_early_q <= spare_valid_q & (spare_early_q | mark);
      if (spare_load)
        spare_early_q <= 1'b0;
      else
        spare_early_q <= spare_valid_q & ~head_load & (spare_early_q | mark);
    end
  end

  assign head_valid = head_valid_q;
  assign head_data = head_q[ENTRY_W-1:6];
  assign head_running = head_q[5:0];
  assign head_age = head_age_q;
  assign head_early = head_early_q;
  assign spare_valid = spare_valid_q;
  assign spare_data = spare_q[ENTRY_W-1:6];
  assign spare_age = spare_age_q;
  assign spare_early = spare_early_q;
  assign residency_held = residency_count != 2'd0;

endmodule
