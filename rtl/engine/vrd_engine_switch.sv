// Switch sequencer, one context switch at a time. The clean collects the
// quad's pending bits into a store of beats and writes each beat once it is
// full, with the merger's operations for the outgoing vPE folded in. The load
// reads the incoming vPE's tables in groups of one pending beat and eight
// configuration beats and assembles each line on the fly for the line bus,
// taking the pending beat from the store when the vPE stays on the core. Once
// every line is out and every write is answered, the switch forwards the
// events it could not fold into lines and sends LINE_DONE.
module vrd_engine_switch
  import vrd_pkg::*;
#(
  parameter int OPS = 4,
  parameter int BEAT_W = LINE_W - 3,
  parameter bit FINAL = 1'b0
) (
  input  logic clk,
  input  logic clk_trunk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic ctl_sw_valid,
  input  logic [3:0] ctl_sw_core,
  input  logic ctl_sw_old_valid,
  input  logic [7:0] ctl_sw_old_vpe,
  input  logic ctl_sw_new_valid,
  input  logic [7:0] ctl_sw_new_vpe,
  output logic ctl_sw_loaded,
  output logic ctl_sw_done,

  input  logic rsp_valid,
  input  logic [3:0] rsp_core,
  input  logic [2:0] rsp_kind,
  input  logic [31:0] rsp_payload,

  // Dispatcher
  input  logic fence,
  input  logic dispatch_busy,
  input  logic [7:0] dispatch_vpe,
  output logic events,
  output logic new_valid,
  output logic [7:0] new_vpe,

  // vPE table
  output logic table_req_valid,
  output logic [7:0] table_req_vpe,
  output logic table_req_clear_sent,
  output logic table_req_doorbell,
  input  logic table_req_ready,
  input  logic table_rsp_valid,
  input  vpe_entry_t table_rsp_entry,

  // Pending merger
  output logic absorb_find,
  output logic [7:0] absorb_vpe,
  output logic [BEAT_W-1:0] absorb_beat,
  output logic absorb_take,
  output logic [7:0] absorb_lines,
  input  logic [OPS-1:0] absorb_op_valid,
  input  logic [OPS-1:0] absorb_op_set,
  input  logic [OPS-1:0][7:0] absorb_op_position,
  output logic [BEAT_W-1:0] capture_beat,
  input  logic [2*OPS-1:0] capture_op_valid,
  input  logic [2*OPS-1:0] capture_op_set,
  input  logic [2*OPS-1:0][7:0] capture_op_position,
  output logic absorb_sgi,
  input  logic [OPS-1:0] absorb_op_pending,
  input  logic [OPS-1:0] absorb_op_config_valid,
  input  logic [OPS-1:0][6:0] absorb_op_config,
  output logic capture_sgi,
  input  logic [2*OPS-1:0] capture_op_pending,
  input  logic [2*OPS-1:0] capture_op_config_valid,
  input  logic [2*OPS-1:0][6:0] capture_op_config,
  output logic old_active,
  output logic [7:0] old_vpe,
  output logic [(1<<BEAT_W)-1:0] old_blocked,
  output logic new_active,
  output logic release_new,
  input  logic merger_new_busy,
  input  logic [(1<<BEAT_W)-1:0] merger_new_writing,
  input  logic [(1<<BEAT_W)-1:0][2:0] merger_new_writing_tracker,
  output logic old_sgi_blocked,
  input  logic merger_new_writing_sgi,
  input  logic [2:0] merger_new_writing_sgi_tracker,

  // Merger copies in the staging SRAM
  output logic fill_read,
  output logic [5:0] fill_row,
  input  logic fill_grant,
  input  logic [255:0] staged_data,

  // AXI
  output logic load_read_valid,
  output logic [47:0] load_read_address,
  output logic [7:0] load_read_length,
  input  logic load_read_ready,
  output logic clean_write_valid,
  output logic [47:0] clean_write_address,
  output logic [255:0] clean_write_data,
  output logic [31:0] clean_write_strobe,
  input  logic clean_write_ready,
  input  logic r_valid,
  input  logic [3:0] r_id,
  input  logic [255:0] r_data,
  input  logic b_valid,
  input  logic [3:0] b_id,

  // Switch event FIFO
  output logic [255:0] apply_line,
  input  logic [255:0] applied_line,
  input  logic fifo_empty,
  input  logic fifo_head_applied,
  input  engine_event_t fifo_head_event,
  output logic fifo_pop,

  // Line bus
  output logic bus_start,
  output logic [3:0] core,
  output logic [LINE_W:0] clean_count,
  output logic next_valid,
  output logic [LINE_W-1:0] next_index,
  output logic [LINE_W-1:0] bus_next_index,
  output logic fresh_valid,
  output logic [LINE_W-1:0] fresh_index,
  output logic [255:0] fresh_data,
  output logic next_sgi,
  output logic fresh_sgi,
  output logic clean_ended,
  output logic event_valid,
  output chain_event_t event_data,
  input  logic event_taken,
  output logic done_valid,
  input  logic done_taken,
  input  logic all_sent,

  output logic wake,
  output logic busy
);

  localparam int BEATS = LINES / 8;
  localparam int AR_W = BEAT_W + 2;
  localparam int READ_STEPS = 2 * BEATS + int'(FINAL);

  // Switch request register; its fields hold for the whole switch because a
  // new request comes only after ctl_sw_done
  logic start;
  logic request_clk;
  logic old_valid;

  always_ff @(posedge clk_trunk) begin
    if (!rst_n)
      start <= 1'b0;
    else
      start <= ctl_sw_valid;
  end

  vrd_clock_gate u_request_gate (
    .clk(clk_trunk),
    .enable(ctl_sw_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    core <= ctl_sw_core;
    old_valid <= ctl_sw_old_valid;
    old_vpe <= ctl_sw_old_vpe;
    new_valid <= ctl_sw_new_valid;
    new_vpe <= ctl_sw_new_vpe;
  end

  // Response register
  logic rsp_in_valid;
  logic [3:0] rsp_in_core;
  logic [2:0] rsp_in_kind;
  logic [31:0] rsp_in_payload;
  logic rsp_clk;

  always_ff @(posedge clk_trunk) begin
    if (!rst_n)
      rsp_in_valid <= 1'b0;
    else
      rsp_in_valid <= rsp_valid;
  end

  vrd_clock_gate u_rsp_gate (
    .clk(clk_trunk),
    .enable(rsp_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_in_core <= rsp_core;
    rsp_in_kind <= rsp_kind;
    rsp_in_payload <= rsp_payload;
  end

  // SGI beat of the final revision; constants in the base revision
  logic hold_sgi;
  logic sgi_hold_start;
  logic sgi_saved;
  logic outstanding_sgi;
  logic sgi_ring;
  logic [255:0] sgi_write_data;
  logic read_sgi_step;
  logic sgi_skip;
  logic sgi_held;
  logic sgi_fill;
  logic [5:0] sgi_fill_row;
  logic fill_sgi;
  logic sgi_phase;
  logic sgi_take;
  logic [255:0] sgi_word;

  // Switch state
  logic active;
  logic loaded;
  logic fence_seen;
  logic same_vpe;

  assign same_vpe = old_valid && new_valid && old_vpe == new_vpe;
  assign events = active && !fence_seen;
  assign bus_start = start;

  // Table steps: the new entry first (it clears doorbell sent), then the old
  // one, then the old vPE's doorbell after the clean. The new entry waits for
  // a dispatcher lookup of the same vPE that began before the switch, so its
  // doorbell-sent bit is not set again after the load cleared it.
  logic need_new;
  logic need_old;
  logic need_doorbell;
  logic table_wait;
  logic table_for_new;
  logic new_blocked;
  logic [35:0] new_base;
  logic [35:0] old_base;
  logic new_base_valid;
  logic old_base_valid;
  logic new_entry_valid;
  logic old_entry_valid;
  logic clean_end;

  assign new_blocked = dispatch_busy && dispatch_vpe == new_vpe;
  assign table_req_valid = active && !table_wait && ((need_new && !new_blocked) || need_old || need_doorbell);
  assign table_req_vpe = (need_new && !new_blocked) ? new_vpe : old_vpe;
  assign table_req_clear_sent = need_new && !new_blocked;
  assign table_req_doorbell = !(need_new && !new_blocked) && !need_old;

  // Clean response of this switch's core
  logic clean_line;
  logic clean_take;
  logic [2:0] clean_slot;
  logic [BEAT_W-1:0] clean_beat;

  assign clean_line = rsp_in_kind == RSP_CLEAN_LINE;
  assign clean_take = active && rsp_in_valid && rsp_in_core == core
                      && (clean_line || rsp_in_kind == RSP_CLEAN_SKIP)
                      && clean_count != (LINE_W+1)'(LINES);
  assign clean_slot = clean_count[2:0];
  assign clean_beat = clean_count[LINE_W-1:3];

  // Beat store: the clean's pending bits, a row of 256 bits per pending beat
  // and a 32-bit segment per line. Every outgoing beat stays here until the
  // next switch, so a clean write held up at the AXI pins never loses the
  // beats behind it, and a switch back to the same vPE loads from here.
  logic [255:0] store [BEATS];
  logic [7:0] store_lines [BEATS];
  logic fill_write;
  logic [BEAT_W-1:0] fill_beat;

  for (genvar b = 0; b < BEATS; b++) begin : g_store
    logic [7:0] lines;

    for (genvar j = 0; j < 8; j++) begin : g_segment
      logic segment_clk;
      logic [31:0] segment;

      logic fill_here;

      assign fill_here = fill_write && !fill_sgi && fill_beat == BEAT_W'(b);

      vrd_clock_gate u_gate (
        .clk(clk),
        .enable((clean_take && clean_beat == BEAT_W'(b) && clean_slot == 3'(j)) || fill_here || !rst_n),
        .test_enable(scan_en),
        .gated_clk(segment_clk)
      );

      always_ff @(posedge segment_clk) begin
        if (fill_here)
          segment <= staged_data[32*j +: 32];
        else
          segment <= clean_line ? rsp_in_payload : 32'd0;
      end

      assign store[b][32*j +: 32] = segment;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || start)
        lines <= '0;
      else if (clean_take && clean_beat == BEAT_W'(b))
        lines[clean_slot] <= clean_line && old_valid;
    end

    assign store_lines[b] = lines;
  end

  // Clean writes, one full beat at a time in beat order. The merger finds its
  // entry for the beat in the first cycle and gives up the operations for the
  // cleaned lines in the second, and the write goes out from the third with
  // those operations applied on the way. From the second cycle on, merger
  // reads of the beat wait for the write response.
  logic hold_valid;
  logic [1:0] hold_step;
  logic [BEAT_W:0] hold_next;
  logic [BEAT_W-1:0] hold_beat;
  logic [7:0] hold_lines;
  logic [BEAT_W:0] beats_cleaned;
  logic hold_start;
  logic holds_done;
  logic [OPS-1:0] taken_op_valid;
  logic [OPS-1:0] taken_op_set;
  logic [OPS-1:0][7:0] taken_op_position;
  logic taken_clk;
  logic [BEATS-1:0] passed;
  logic [BEATS-1:0] outstanding;
  logic [BEATS-1:0] outstanding_set;
  logic [BEATS-1:0] response_clear;

  assign beats_cleaned = clean_count[LINE_W:3];
  assign hold_start = active && old_valid && old_base_valid && !hold_valid && hold_next != beats_cleaned;
  assign holds_done = !old_valid || (hold_next == (BEAT_W+1)'(BEATS) && sgi_saved);
  assign absorb_find = hold_valid && hold_step == 2'd0;
  assign absorb_take = hold_valid && hold_step == 2'd1;

  assign absorb_vpe = old_vpe;
  assign absorb_beat = hold_beat;
  assign absorb_lines = hold_lines;

  vrd_clock_gate u_taken_gate (
    .clk(clk),
    .enable(absorb_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    taken_op_valid <= absorb_op_valid;
    taken_op_set <= absorb_op_set;
    taken_op_position <= absorb_op_position;
  end

  logic [255:0] pending_write_data;

  vrd_engine_beat_ops #(
    .OPS(OPS)
  ) u_absorb (
    .beat_in(store[hold_beat]),
    .op_valid(taken_op_valid),
    .op_set(taken_op_set),
    .op_position(taken_op_position),
    .line_mask(hold_lines),
    .beat_out(pending_write_data)
  );

  assign clean_write_valid = hold_valid && hold_step == 2'd2 && old_base_valid;
  assign clean_write_data = hold_sgi ? sgi_write_data : pending_write_data;
  assign clean_write_address = hold_sgi ? {old_base, AREA_SGI} : {old_base, 4'h8, 3'(hold_beat), 5'd0};

  always_comb begin
    for (int j = 0; j < 8; j++)
      clean_write_strobe[4*j +: 4] = {4{hold_lines[j]}};
  end

  // Clean writes use ID 0 and answer in order, lowest beat first
  always_comb begin
    response_clear = '0;
    for (int b = BEATS - 1; b >= 0; b--) begin
      if (outstanding[b])
        response_clear = BEATS'(1) << b;
    end
    if (!(b_valid && b_id == 4'd0))
      response_clear = '0;
  end

  assign outstanding_set = (absorb_take && !hold_sgi && hold_lines != '0) ? BEATS'(1) << hold_beat : '0;

  always_comb begin
    old_blocked = '1;
    old_blocked[BEATS-1:0] = ~passed | outstanding;
  end

  assign old_active = active && old_valid;
  assign new_active = active && new_valid && !loaded;

  // Forwarded beats. When the core goes back to the vPE it holds, a beat whose
  // eight lines were all cleaned, with no merger operations, stands in for the
  // read of that pending beat, which would otherwise have to wait for the
  // clean write's response.
  logic [BEATS-1:0] forward_ready;
  logic forward_mark;

  assign forward_mark = absorb_take && !hold_sgi && same_vpe && hold_lines == 8'hff && absorb_op_valid == '0;

  // Load reads: even steps read pending beat g, odd steps its configuration.
  // A pending read waits for a merger write to that beat that was issued
  // before the switch, and in a switch to the same vPE it is skipped for a
  // forwarded beat.
  logic [AR_W-1:0] read_step;
  logic [BEAT_W-1:0] read_group;
  logic read_pending_step;
  logic read_live;
  logic read_held;
  logic read_skip;
  logic [BEATS-1:0] group_forwarded;

  assign read_group = read_step[BEAT_W:1];
  assign read_pending_step = !read_step[0];
  assign read_live = active && new_valid && new_base_valid && read_step != AR_W'(READ_STEPS);
  assign read_skip = read_live && (read_sgi_step ? sgi_skip
                                                 : read_pending_step && (same_vpe ? forward_ready[read_group] : fill_write));
  assign read_held = read_sgi_step ? sgi_held
                                   : read_pending_step && (same_vpe ? (!passed[read_group] || outstanding[read_group])
                                                                    : merger_new_writing[read_group]);
  assign load_read_valid = read_live && new_entry_valid && !read_held && !read_skip;

  // A vPE whose table entry is not valid has no memory area. Its load reads
  // nothing and takes zero beats (nothing enabled or pending) at one a cycle.
  logic read_zero;
  logic [6:0] zero_left;
  logic zero_beat;
  logic [255:0] load_word;

  assign read_zero = read_live && !new_entry_valid && !read_held && !read_skip;
  assign zero_beat = zero_left != '0;
  assign load_word = zero_beat ? 256'd0 : r_data;

  assign load_read_address = read_sgi_step ? {new_base, AREA_SGI}
                                           : read_pending_step ? {new_base, 4'h8, 3'(read_group), 5'd0}
                                                               : {new_base, 1'b0, 3'(read_group), 8'd0};
  assign load_read_length = read_pending_step ? 8'd0 : 8'd7;

  // A merger write of a pending beat of the new vPE that went out before the
  // switch can still be unanswered when the load reaches that beat. The
  // beat is then copied from the merger's row of the staging SRAM into the
  // beat store, once the clean has written its own beat from there, and the
  // group is forwarded with the merger's operations applied again, which
  // leaves the merged bits as they are.
  logic [BEATS-1:0] store_free;
  logic [BEATS-1:0] group_merged;

  for (genvar b = 0; b < BEATS; b++) begin : g_free
    assign store_free[b] = passed[b] && !(hold_valid && hold_beat == BEAT_W'(b));
  end

  assign fill_read = read_live && !same_vpe && !fill_write
                     && (read_sgi_step ? sgi_fill
                                       : read_pending_step && merger_new_writing[read_group] && store_free[read_group]);
  assign fill_row = read_sgi_step ? sgi_fill_row : {3'b111, merger_new_writing_tracker[read_group]};

  // Load data: a pending beat, then eight configuration beats (one per line).
  // A forwarded group takes its pending beat from the beat store, either
  // with the last line of the group before or, if it was not known by then,
  // in a later cycle before its first configuration beat can arrive.
  logic load_data;
  logic [3:0] phase;
  logic [BEAT_W-1:0] group;
  logic [BEAT_W-1:0] next_group;
  logic [2:0] line_in_group;
  logic [255:0] pending_beat;
  logic [2*OPS-1:0] group_op_valid;
  logic [2*OPS-1:0] group_op_set;
  logic [2*OPS-1:0][7:0] group_op_position;
  logic pending_take;
  logic line_take;
  logic group_end;
  logic forward_take;
  logic forward_chain;
  logic [BEAT_W-1:0] forward_group;
  logic pending_enable;
  logic [31:0] line_pending;
  logic [255:0] assembled;

  logic load_arrival;

  assign load_arrival = active && new_valid && ((r_valid && r_id == 4'd0) || zero_beat);
  assign load_data = load_arrival && !sgi_phase;
  assign next_group = group + 1'b1;
  assign pending_take = load_data && phase == 4'd0;
  assign line_take = load_data && phase != 4'd0;
  assign group_end = line_take && phase == 4'd8;
  assign forward_take = active && new_valid && phase == 4'd0 && group_forwarded[group] && !sgi_phase;
  assign forward_chain = group_end && group_forwarded[next_group];
  assign forward_group = forward_chain ? next_group : group;
  // The merger's operations of a forwarded group are looked up with the
  // last line of the group before it
  assign capture_beat = phase == 4'd8 ? next_group : group;
  assign line_pending = pending_beat[31:0];

  // The pending beat shifts down by a line for every configuration beat, so
  // the current line's bits are always at the bottom
  assign pending_enable = pending_take || line_take || forward_take || !rst_n;

  always_ff @(posedge clk) begin
    if (pending_enable) begin
      if (pending_take) begin
        pending_beat <= load_word;
        group_op_valid <= capture_op_valid;
        group_op_set <= capture_op_set;
        group_op_position <= capture_op_position;
      end else if (forward_take || forward_chain) begin
        pending_beat <= store[forward_group];
        group_op_valid <= group_merged[forward_group] ? capture_op_valid : '0;
        group_op_set <= capture_op_set;
        group_op_position <= capture_op_position;
      end else begin
        pending_beat <= {32'd0, pending_beat[255:32]};
      end
    end
  end

  // Line assembly in two stages: configuration bytes with bit 2 from the
  // pending beat and the merger's operations, then the switch FIFO's events
  always_comb begin
    for (int s = 0; s < 32; s++) begin
      assembled[8*s +: 8] = {load_word[8*s+3 +: 5], line_pending[s], load_word[8*s +: 2]};
    end
    for (int k = 0; k < 2 * OPS; k++) begin
      if (group_op_valid[k] && group_op_position[k][7:5] == line_in_group)
        assembled[8*group_op_position[k][4:0] + 2] = group_op_set[k];
    end
  end

  logic built_valid;
  logic [LINE_W-1:0] built_index;
  logic [255:0] built_line;
  logic built_clk;

  vrd_clock_gate u_built_gate (
    .clk(clk),
    .enable(line_take || sgi_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(built_clk)
  );

  always_ff @(posedge built_clk) begin
    built_index <= LINE_W'({group, line_in_group});
    built_line <= sgi_take ? sgi_word : assembled;
  end

  assign next_valid = line_take || sgi_take;
  assign next_sgi = sgi_take;
  assign next_index = LINE_W'({group, line_in_group});
  assign apply_line = built_line;
  assign bus_next_index = built_index;

  logic fresh_clk;

  vrd_clock_gate u_fresh_gate (
    .clk(clk),
    .enable(built_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    fresh_index <= built_index;
    fresh_data <= applied_line;
  end

  // End of the switch
  logic loaded_now;
  logic forwarding;

  assign loaded_now = active && !loaded && clean_end && holds_done && !hold_valid && outstanding == '0 && !outstanding_sgi
                      && (!new_valid || all_sent) && !merger_new_busy
                      && !need_new && !need_old && !need_doorbell && !table_wait;
  // A switch that loads no vPE frees no merger entry. Its new_vpe field
  // names no load and the merger does not hold that vPE's reads, so a
  // release could free an entry in the cycle its read goes out, and a later
  // event for the beat would then write it twice under two IDs.
  assign release_new = loaded_now && new_valid;
  assign forwarding = loaded && !fifo_empty;
  assign fifo_pop = forwarding && (fifo_head_applied || event_taken);
  assign event_valid = forwarding && !fifo_head_applied;
  assign event_data.core = core;
  assign event_data.kind = fifo_head_event.kind;
  assign event_data.index = fifo_head_event.index;
  assign event_data.slot = fifo_head_event.slot;
  assign event_data.config_byte = fifo_head_event.config_byte;
  assign done_valid = active && loaded && fence_seen && fifo_empty;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      loaded <= 1'b0;
      fence_seen <= 1'b0;
      need_new <= 1'b0;
      need_old <= 1'b0;
      need_doorbell <= 1'b0;
      table_wait <= 1'b0;
      table_for_new <= 1'b0;
      new_base_valid <= 1'b0;
      old_base_valid <= 1'b0;
      new_base <= '0;
      old_base <= '0;
      new_entry_valid <= 1'b0;
      old_entry_valid <= 1'b0;
      clean_count <= '0;
      clean_end <= 1'b0;
      hold_valid <= 1'b0;
      hold_step <= 2'd0;
      hold_next <= '0;
      hold_beat <= '0;
      hold_lines <= '0;
      passed <= '0;
      outstanding <= '0;
      forward_ready <= '0;
      group_forwarded <= '0;
      group_merged <= '0;
      fill_write <= 1'b0;
      fill_beat <= '0;
      read_step <= '0;
      zero_left <= '0;
      phase <= '0;
      group <= '0;
      line_in_group <= '0;
    end else if (start) begin
      active <= 1'b1;
      loaded <= 1'b0;
      fence_seen <= 1'b0;
      need_new <= new_valid;
      need_old <= old_valid;
      need_doorbell <= 1'b0;
      new_base_valid <= 1'b0;
      old_base_valid <= 1'b0;
      clean_count <= '0;
      clean_end <= 1'b0;
      hold_next <= '0;
      passed <= '0;
      outstanding <= '0;
      forward_ready <= '0;
      group_forwarded <= '0;
      group_merged <= '0;
      fill_write <= 1'b0;
      read_step <= '0;
      zero_left <= '0;
      phase <= '0;
      group <= '0;
      line_in_group <= '0;
    end else begin
      // Table
      if (table_req_valid && table_req_ready) begin
        table_wait <= 1'b1;
        table_for_new <= table_req_clear_sent;
        if (table_req_clear_sent)
          need_new <= 1'b0;
        else if (need_old)
          need_old <= 1'b0;
        else
          need_doorbell <= 1'b0;
      end
      if (table_rsp_valid) begin
        table_wait <= 1'b0;
        if (table_for_new) begin
          new_base <= table_rsp_entry.base;
          new_base_valid <= 1'b1;
          new_entry_valid <= table_rsp_entry.valid;
        end else begin
          old_base <= table_rsp_entry.base;
          old_base_valid <= 1'b1;
          old_entry_valid <= table_rsp_entry.valid;
        end
      end

      // Clean
      if (clean_take)
        clean_count <= clean_count + 1'b1;
      if (active && rsp_in_valid && rsp_in_core == core && rsp_in_kind == RSP_CLEAN_END && !clean_end) begin
        clean_end <= 1'b1;
        need_doorbell <= rsp_in_payload[0] && old_valid && !(new_valid && same_vpe);
      end
      if (sgi_ring)
        need_doorbell <= 1'b1;

      // Clean writes
      if (hold_start) begin
        hold_valid <= 1'b1;
        hold_step <= 2'd0;
        hold_next <= hold_next + 1'b1;
        hold_beat <= BEAT_W'(hold_next);
        hold_lines <= old_entry_valid ? store_lines[BEAT_W'(hold_next)] : 8'd0;
      end else if (sgi_hold_start) begin
        hold_valid <= 1'b1;
        hold_step <= 2'd0;
        hold_beat <= '0;
        hold_lines <= old_entry_valid ? 8'hff : 8'd0;
      end else if (absorb_find) begin
        hold_step <= 2'd1;
      end else if (absorb_take) begin
        hold_step <= 2'd2;
        if (!hold_sgi)
          passed[hold_beat] <= 1'b1;
        if (hold_lines == '0)
          hold_valid <= 1'b0;
      end else if (clean_write_valid && clean_write_ready) begin
        hold_valid <= 1'b0;
      end
      if (!old_valid && clean_take && clean_slot == 3'd7)
        passed[clean_beat] <= 1'b1;
      // A beat's absorb step can meet the response of an earlier beat, so
      // its bit is set in the same assignment that clears the answered one
      outstanding <= (outstanding & ~response_clear) | outstanding_set;

      if (forward_mark)
        forward_ready[hold_beat] <= 1'b1;

      // Load
      if ((load_read_valid && load_read_ready) || read_skip || read_zero)
        read_step <= read_step + 1'b1;
      zero_left <= zero_left - 7'(zero_beat) + (read_zero ? (read_pending_step ? 7'd1 : 7'd8) : 7'd0);
      fill_write <= fill_grant;
      if (fill_grant)
        fill_beat <= read_group;
      if (read_skip && !read_sgi_step) begin
        group_forwarded[read_group] <= 1'b1;
        group_merged[read_group] <= !same_vpe;
      end
      if (forward_take || forward_chain) begin
        group_forwarded[forward_group] <= 1'b0;
        group_merged[forward_group] <= 1'b0;
      end
      if (load_data) begin
        if (group_end) begin
          phase <= forward_chain ? 4'd1 : 4'd0;
          group <= next_group;
        end else begin
          phase <= phase + 1'b1;
        end
        line_in_group <= line_take ? line_in_group + 1'b1 : 3'd0;
      end else if (forward_take) begin
        phase <= 4'd1;
        line_in_group <= 3'd0;
      end

      // End
      if (loaded_now)
        loaded <= 1'b1;
      if (fence && active)
        fence_seen <= 1'b1;
      if (done_taken) begin
        active <= 1'b0;
        loaded <= 1'b0;
        fence_seen <= 1'b0;
      end
    end
  end

  // Pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      built_valid <= 1'b0;
      fresh_valid <= 1'b0;
      ctl_sw_loaded <= 1'b0;
      ctl_sw_done <= 1'b0;
    end else begin
      built_valid <= line_take || sgi_take;
      fresh_valid <= built_valid;
      ctl_sw_loaded <= loaded_now;
      ctl_sw_done <= done_taken;
    end
  end

  // SGI beat of the final revision. The save messages and the active bits
  // of RSP_CLEAN_END fill a store of 144 bits, which is written at 0x900 after
  // the last pending beat, with the outgoing vPE's SGI operations applied. The
  // load reads the incoming beat after the last configuration group (or takes
  // the store or a merger copy instead) and passes it down the line pipeline
  // with index 64, after every line.
  if (FINAL) begin : g_sgi
    logic [143:0] sgi_store;
    logic [1:0] save_count;
    logic save_take;
    logic end_take;
    logic fill_here;
    logic sgi_passed;
    logic sgi_forwarded;
    logic sgi_taken;
    logic sgi_raised;
    logic [OPS-1:0] taken_op_pending;
    logic [OPS-1:0] taken_op_config_valid;
    logic [OPS-1:0][6:0] taken_op_config;
    logic [OPS-1:0][3:0] taken_op_number;
    logic [2*OPS-1:0][3:0] capture_op_number;
    logic [255:0] sgi_source;
    logic [255:0] sgi_applied;
    logic unused_raised;

    assign save_take = active && rsp_in_valid && rsp_in_core == core && rsp_in_kind == RSP_SGI_SAVE;
    assign end_take = active && rsp_in_valid && rsp_in_core == core && rsp_in_kind == RSP_CLEAN_END && !clean_end;
    assign fill_here = fill_write && fill_sgi;

    // Store: four save messages and the active bits, or a merger copy
    for (genvar k = 0; k < 4; k++) begin : g_segment
      logic segment_clk;
      logic [31:0] segment;

      vrd_clock_gate u_gate (
        .clk(clk),
        .enable((save_take && save_count == 2'(k)) || fill_here || !rst_n),
        .test_enable(scan_en),
        .gated_clk(segment_clk)
      );

      always_ff @(posedge segment_clk) begin
        segment <= fill_here ? staged_data[32*k +: 32] : rsp_in_payload;
      end

      assign sgi_store[32*k +: 32] = segment;
    end

    logic active_clk;
    logic [15:0] active_bits;

    vrd_clock_gate u_active_gate (
      .clk(clk),
      .enable(end_take || fill_here || !rst_n),
      .test_enable(scan_en),
      .gated_clk(active_clk)
    );

    always_ff @(posedge active_clk) begin
      active_bits <= fill_here ? staged_data[143:128] : rsp_in_payload[31:16];
    end

    assign sgi_store[143:128] = active_bits;

    // Save write, the clean's last, once RSP_CLEAN_END is in
    assign sgi_hold_start = active && old_valid && old_base_valid && !hold_valid && !sgi_saved
                            && hold_next == (BEAT_W+1)'(BEATS) && clean_end;
    assign absorb_sgi = hold_sgi;

    always_ff @(posedge taken_clk) begin
      taken_op_pending <= absorb_op_pending;
      taken_op_config_valid <= absorb_op_config_valid;
      taken_op_config <= absorb_op_config;
    end

    for (genvar k = 0; k < OPS; k++) begin : g_taken
      assign taken_op_number[k] = taken_op_position[k][3:0];
    end

    vrd_engine_sgi_ops #(
      .OPS(OPS)
    ) u_sgi_absorb (
      .beat_in({112'd0, sgi_store}),
      .op_valid(taken_op_valid),
      .op_pending(taken_op_pending),
      .op_set(taken_op_set),
      .op_number(taken_op_number),
      .op_config_valid(taken_op_config_valid),
      .op_config(taken_op_config),
      .enable(1'b1),
      .beat_out(sgi_write_data),
      .raised(sgi_raised)
    );

    // An absorbed operation that makes an SGI pending and enabled asks for
    // the old vPE's doorbell, as a merge would
    assign sgi_ring = hold_sgi && clean_write_valid && clean_write_ready && sgi_raised && !(new_valid && same_vpe);
    assign old_sgi_blocked = !sgi_passed || outstanding_sgi;

    // Load step after the last configuration group
    assign read_sgi_step = read_step == AR_W'(2 * BEATS);
    assign sgi_skip = same_vpe ? sgi_passed && new_entry_valid : fill_here;
    assign sgi_held = same_vpe ? !sgi_passed : merger_new_writing_sgi;
    assign sgi_fill = merger_new_writing_sgi && sgi_passed && !(hold_valid && hold_sgi);
    assign sgi_fill_row = {3'b111, merger_new_writing_sgi_tracker};

    // The SGI word follows the last line through the assembly stages
    for (genvar k = 0; k < 2 * OPS; k++) begin : g_capture
      assign capture_op_number[k] = capture_op_position[k][3:0];
    end

    assign capture_sgi = sgi_phase;
    assign sgi_take = sgi_phase && !sgi_taken && (load_arrival || sgi_forwarded);
    assign sgi_source = sgi_forwarded ? {112'd0, sgi_store} : load_word;

    vrd_engine_sgi_ops #(
      .OPS(2 * OPS)
    ) u_sgi_load (
      .beat_in(sgi_source),
      .op_valid(capture_op_valid),
      .op_pending(capture_op_pending),
      .op_set(capture_op_set),
      .op_number(capture_op_number),
      .op_config_valid(capture_op_config_valid),
      .op_config(capture_op_config),
      .enable(1'b1),
      .beat_out(sgi_applied),
      .raised(unused_raised)
    );

    assign sgi_word = {112'd0, sgi_applied[143:0]};

    logic built_sgi;

    always_ff @(posedge built_clk) begin
      built_sgi <= sgi_take;
    end

    always_ff @(posedge fresh_clk) begin
      fresh_sgi <= built_sgi;
    end

    // Control
    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        save_count <= '0;
        hold_sgi <= 1'b0;
        sgi_saved <= 1'b0;
        sgi_passed <= 1'b0;
        outstanding_sgi <= 1'b0;
        fill_sgi <= 1'b0;
        sgi_forwarded <= 1'b0;
        sgi_phase <= 1'b0;
        sgi_taken <= 1'b0;
      end else begin
        if (save_take)
          save_count <= save_count + 1'b1;

        if (sgi_hold_start) begin
          hold_sgi <= 1'b1;
          sgi_saved <= 1'b1;
        end else if (hold_sgi && ((absorb_take && hold_lines == '0) || (clean_write_valid && clean_write_ready))) begin
          hold_sgi <= 1'b0;
        end
        if ((absorb_take && hold_sgi) || (end_take && !old_valid))
          sgi_passed <= 1'b1;
        if (absorb_take && hold_sgi && hold_lines != '0)
          outstanding_sgi <= 1'b1;
        else if (b_valid && b_id == 4'd0 && outstanding == '0)
          outstanding_sgi <= 1'b0;

        fill_sgi <= fill_grant && read_sgi_step;
        if (read_skip && read_sgi_step)
          sgi_forwarded <= 1'b1;
        if (group_end && group == BEAT_W'(BEATS - 1))
          sgi_phase <= 1'b1;
        if (sgi_take)
          sgi_taken <= 1'b1;
      end
    end

    assign clean_ended = clean_end;
  end else begin : g_base
    assign hold_sgi = 1'b0;
    assign sgi_hold_start = 1'b0;
    assign sgi_saved = 1'b1;
    assign outstanding_sgi = 1'b0;
    assign sgi_ring = 1'b0;
    assign sgi_write_data = '0;
    assign read_sgi_step = 1'b0;
    assign sgi_skip = 1'b0;
    assign sgi_held = 1'b0;
    assign sgi_fill = 1'b0;
    assign sgi_fill_row = '0;
    assign fill_sgi = 1'b0;
    assign sgi_phase = 1'b0;
    assign sgi_take = 1'b0;
    assign sgi_word = '0;
    assign absorb_sgi = 1'b0;
    assign capture_sgi = 1'b0;
    assign old_sgi_blocked = 1'b0;
    assign fresh_sgi = 1'b0;
    assign clean_ended = 1'b0;
  end

  assign wake = start | rsp_in_valid;
  assign busy = active | ctl_sw_loaded | ctl_sw_done | built_valid | fresh_valid;

endmodule
