// Clean of one core after its start fence, and the tag store. Every line is
// read once, in order, and its pending bits go up the response chain when
// its tag is valid and names the outgoing vPE. A tag word is read by writing
// zeros to it, which returns the old word and leaves the lines without a
// valid tag until they are loaded again. Loads gather the four tags of a
// word and write it once.
module vrd_quad_clean
  import vrd_pkg::*;
#(
  parameter bit FINAL = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] fence_start,
  input  logic [3:0] fence_candidate,
  input  logic [4*7-1:0] outgoing_tags,
  input  logic [4*7-1:0] incoming_tags,
  input  logic [3:0] load_now,
  input  logic [6:0] load_index,
  input  logic [4*256-1:0] sram_rdata,
  input  logic [4*144-1:0] sgi_states,
  input  logic [2:0] queue_count,
  output logic idle,
  output logic [3:0] clean_read,
  output logic [5:0] clean_line,
  output logic [3:0] sgi_clear,
  output logic push_valid,
  output logic [1:0] push_core,
  output logic [2:0] push_kind,
  output logic [31:0] push_payload,
  output logic busy
);

  logic active_q;
  logic [1:0] core_q;
  logic [6:0] next_line_q;
  logic issue_done_q;
  logic inflight_q;
  logic [1:0] inflight_lane_q;
  logic inflight_first_q;
  logic [27:0] tag_word_q;
  logic [7:0] mismatch_q;
  logic candidate_q;
  logic [6:0] outgoing_q;

  logic [6:0] gather_q [3];
  logic tag_write_valid_q;
  logic [5:0] tag_write_address_q;
  logic [27:0] tag_write_data_q;

  // Start
  logic start;
  logic [1:0] start_core;

  assign start = fence_start != 4'd0;

  always_comb begin
    start_core = 2'd0;
    for (int core = 0; core < 4; core++) begin
      if (fence_start[core])
        start_core = 2'(core);
    end
  end

  // Issue one line read a cycle while the response queue has room
  logic room;
  logic needs_tag;
  logic issue;
  logic finish;

  assign room = ({1'b0, queue_count} + {3'd0, inflight_q}) <= 4'd3;
  assign needs_tag = next_line_q[1:0] == 2'd0;
  assign issue = active_q & ~issue_done_q & ~load_now[core_q] & room & (~needs_tag | ~tag_write_valid_q);

  for (genvar core = 0; core < 4; core++) begin : g_read
    assign clean_read[core] = issue & (core_q == 2'(core));
  end

  assign clean_line = next_line_q[5:0];

  // Tag store
  logic tag_enable;
  logic [5:0] tag_address;
  logic [27:0] tag_wdata;
  logic [27:0] tag_rdata;
  logic tag_clk;

  assign tag_enable = tag_write_valid_q | (issue & needs_tag);
  assign tag_address = tag_write_valid_q ? tag_write_address_q : {core_q, next_line_q[5:2]};
  assign tag_wdata = tag_write_valid_q ? tag_write_data_q : 28'd0;

  vrd_clock_gate u_tag_gate (
    .clk(clk),
    .enable(tag_enable),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  vrd_sram_64x28 u_tags (
    .clk(tag_clk),
    .enable(tag_enable),
    .write(1'b1),
    .address(tag_address),
    .write_data(tag_wdata),
    .read_data(tag_rdata)
  );

  // Response for the line read last cycle
  logic [27:0] word;
  logic [6:0] lane;
  logic owned;
  logic mismatch;
  logic [31:0] pending;

  assign word = inflight_first_q ? tag_rdata : tag_word_q;
  assign lane = word[inflight_lane_q*7 +: 7];
  assign owned = lane[6] & outgoing_q[6] & (lane[5:0] == outgoing_q[5:0]);
  assign mismatch = lane[6] & outgoing_q[6] & (lane[5:0] != outgoing_q[5:0]);
  for (genvar slot = 0; slot < 32; slot++) begin : g_pending
    assign pending[slot] = sram_rdata[core_q*256 + slot*8 + 2];
  end

  // The final revision sends the four SGI save messages between the last
  // line and the clean end, and clears the core's SGIs with the end
  if (FINAL) begin : g_sgi
    logic [2:0] step_q;
    logic save;
    logic [143:0] state;

    assign state = sgi_states[core_q*144 +: 144];
    assign save = active_q & issue_done_q & ~inflight_q & (step_q != 3'd4) & (queue_count != 3'd4);
    assign finish = active_q & issue_done_q & ~inflight_q & (step_q == 3'd4) & (queue_count != 3'd4);

    always_comb begin
      push_valid = 1'b0;
      push_kind = RSP_CLEAN_SKIP;
      push_payload = 32'd0;
      if (inflight_q) begin
        push_valid = 1'b1;
        push_kind = owned ? RSP_CLEAN_LINE : RSP_CLEAN_SKIP;
        push_payload = owned ? pending : 32'd0;
      end else if (save) begin
        push_valid = 1'b1;
        push_kind = RSP_SGI_SAVE;
        push_payload = state[step_q[1:0]*32 +: 32];
      end else if (finish) begin
        push_valid = 1'b1;
        push_kind = RSP_CLEAN_END;
        push_payload = {state[143:128], mismatch_q, 7'd0, candidate_q};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        step_q <= 3'd0;
      else if (start & ~active_q)
        step_q <= 3'd0;
      else if (save)
        step_q <= step_q + 3'd1;
    end

    for (genvar core = 0; core < 4; core++) begin : g_clear
      assign sgi_clear[core] = finish & (core_q == 2'(core));
    end
  end else begin : g_base
    assign finish = active_q & issue_done_q & ~inflight_q & (queue_count != 3'd4);

    always_comb begin
      push_valid = 1'b0;
      push_kind = RSP_CLEAN_SKIP;
      push_payload = 32'd0;
      if (inflight_q) begin
        push_valid = 1'b1;
        push_kind = owned ? RSP_CLEAN_LINE : RSP_CLEAN_SKIP;
        push_payload = owned ? pending : 32'd0;
      end else if (finish) begin
        push_valid = 1'b1;
        push_kind = RSP_CLEAN_END;
        push_payload = {16'd0, mismatch_q, 7'd0, candidate_q};
      end
    end

    assign sgi_clear = 4'd0;
  end

  assign push_core = core_q;

  // Sequencer
  // Its enable goes into the registers' own enables, not a wrapper gate,
  // because Yosys would put a second gate behind the wrapper.
  logic clean_enable;

  assign clean_enable = ~rst_n | start | active_q;

  always_ff @(posedge clk) begin
    if (clean_enable) begin
      if (!rst_n) begin
        active_q <= 1'b0;
        core_q <= 2'd0;
        next_line_q <= 7'd0;
        issue_done_q <= 1'b0;
        inflight_q <= 1'b0;
        inflight_lane_q <= 2'd0;
        inflight_first_q <= 1'b0;
        tag_word_q <= 28'd0;
        mismatch_q <= 8'd0;
        candidate_q <= 1'b0;
        outgoing_q <= 7'd0;
      end else if (start & ~active_q) begin
        active_q <= 1'b1;
        core_q <= start_core;
        next_line_q <= 7'd0;
        issue_done_q <= 1'b0;
        inflight_q <= 1'b0;
        mismatch_q <= 8'd0;
        candidate_q <= fence_candidate[start_core];
        outgoing_q <= outgoing_tags[start_core*7 +: 7];
      end else begin
        inflight_q <= issue;
        if (issue) begin
          inflight_lane_q <= next_line_q[1:0];
          inflight_first_q <= needs_tag;
          next_line_q <= next_line_q + 7'd1;
          if (next_line_q == 7'(LINES - 1))
            issue_done_q <= 1'b1;
        end
        if (inflight_q & inflight_first_q)
          tag_word_q <= tag_rdata;
        if (inflight_q & mismatch & (mismatch_q != 8'hff))
          mismatch_q <= mismatch_q + 8'd1;
        if (finish)
          active_q <= 1'b0;
      end
    end
  end

  // Tag gathering at load
  logic load_any;
  logic [1:0] load_core;
  logic [1:0] load_lane;
  logic load_last;
  logic [6:0] load_tag;
  logic [27:0] load_word;

  assign load_any = load_now != 4'd0;
  assign load_lane = load_index[1:0];
  assign load_last = (load_lane == 2'd3) | (load_index == 7'(LINES - 1));

  always_comb begin
    load_core = 2'd0;
    for (int core = 0; core < 4; core++) begin
      if (load_now[core])
        load_core = 2'(core);
    end
    load_tag = incoming_tags[load_core*7 +: 7];
    for (int position = 0; position < 4; position++) begin
      if (position < int'(load_lane))
        load_word[position*7 +: 7] = gather_q[position < 3 ? position : 0];
      else if (position == int'(load_lane))
        load_word[position*7 +: 7] = load_tag;
      else
        load_word[position*7 +: 7] = 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_valid_q <= 1'b0;
      tag_write_address_q <= 6'd0;
      tag_write_data_q <= 28'd0;
      for (int position = 0; position < 3; position++)
        gather_q[position] <= 7'd0;
    end else if (load_any) begin
      if (load_last) begin
        tag_write_valid_q <= 1'b1;
        tag_write_address_q <= {load_core, load_index[5:2]};
        tag_write_data_q <= load_word;
      end else begin
        tag_write_valid_q <= 1'b0;
        gather_q[load_lane] <= load_tag;
      end
    end else begin
      tag_write_valid_q <= 1'b0;
    end
  end

  assign idle = ~active_q;
  assign busy = active_q | tag_write_valid_q;

endmodule
