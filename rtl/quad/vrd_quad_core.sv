// State of one core in the quad: its line SRAM and summaries, event queue,
// read-modify-write stage, row buffer, held candidate, offer register and the
// mirror of its priority context. The shared scan reads the summaries and the
// rows through the scan ports. The row buffer holds the offered line, so an
// acknowledge of the offer is applied and written back without a read, and
// end of interrupt or mask requests re-decide the offer from the held
// candidate.
module vrd_quad_core
  import vrd_pkg::*;
#(
  parameter bit FINAL = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Requests from the link register
  input  logic req_valid,
  input  logic [25:0] req_data,
  input  logic [5:0] req_running,
  input  logic [2:0] req_age,
  input  logic req_early,
  input  logic spare_valid,
  input  logic [25:0] spare_data,
  input  logic [2:0] spare_age,
  input  logic spare_early,
  output logic spare_mark,
  input  logic residency_held,
  output logic req_pop,
  output logic block_next,

  // Offers
  output logic off_valid,
  output logic [LINK_W-1:0] off_data,
  input  logic off_ready,

  // Routed events
  input  logic evt_push,
  input  logic [20:0] evt_entry,
  output logic credit,

  // Line bus, already steered to this core
  input  logic line_valid,
  input  logic line_load,
  input  logic [1:0] line_kind,
  input  logic [5:0] line_index,
  input  logic [255:0] line_data,

  // SGI save at the clean
  output logic [143:0] sgi_state,
  input  logic sgi_clear,

  // Clean engine
  input  logic clean_grant,
  input  logic clean_read,
  input  logic [5:0] clean_line,
  output logic fence_request,
  output logic fence_candidate,
  output logic [6:0] outgoing_tag,
  output logic [6:0] incoming_tag,

  // Residency response
  output logic res_valid,
  output logic [8:0] res_payload,
  input  logic res_taken,

  // Shared scan
  output logic scan_request,
  output logic scan_first,
  output logic [2:0] scan_age,
  output logic [LINES*6-1:0] summary_flat,
  output logic [1:0] group_enable,
  output logic [255:0] sram_rdata,
  input  logic grant_next,
  input  logic tree_now,
  input  logic read_now,
  input  logic none_now,
  input  logic [5:0] read_line,
  input  logic select_now,
  input  logic select_found,
  input  logic [5:0] select_line,
  input  logic [4:0] select_prio,
  input  logic select_match,
  input  logic pick_now,
  input  logic pick_found,
  input  logic pick_match,
  input  logic [5:0] pick_line,
  input  logic [4:0] pick_prio,
  input  logic [4:0] pick_slot,
  input  logic pick_group,

  output logic busy
);

  // Mirror of the priority context
  logic [4:0] mask_q;
  logic [1:0] group_enable_q;
  logic [15:0] apr_q;
  logic [5:0] threshold_q;
  logic [5:0] running_q;
  logic [5:0] eoi_threshold_q;
  logic ack_applied_q;
  logic [5:0] running_next;
  logic [5:0] request_threshold;
  logic [4:0] mask_next;
  logic [1:0] group_enable_next;
  logic [15:0] apr_next;
  logic [5:0] threshold_next;

  // Switch state
  logic switching_q;
  logic blocked_q;
  logic [6:0] incoming_tag_q;
  logic [6:0] outgoing_tag_q;
  logic res_valid_q;
  logic [8:0] res_payload_q;

  // Held candidate and scan bookkeeping
  logic held_valid_q;
  logic [5:0] held_line_q;
  logic [4:0] held_slot_q;
  logic [4:0] held_prio_q;
  logic held_group_q;
  logic rescan_q;
  logic ack_scan_q;
  logic decide_q;
  logic void_q;
  logic [1:0] scan_groups_q;
  logic group_scan;
  logic owed_q;
  logic mask_hold;

  logic refresh;

  // Standing offer and offer register
  logic standing_valid_q;
  logic [5:0] standing_line_q;
  logic [4:0] standing_slot_q;
  logic off_valid_q;
  logic [LINK_W-1:0] off_data_q;

  // Row buffer
  logic [255:0] row_data_q;
  logic [5:0] row_line_q;
  logic row_valid_q;
  logic write_back_q;
  logic write_back_now;

  // Summary stage
  logic staged_valid_q;
  logic staged_event_q;
  logic staged_ack_q;
  logic [5:0] staged_line_q;
  logic [255:0] staged_row_q;

  // Read-modify-write stage
  logic modify_valid_q;
  logic modify_ack_q;
  logic [1:0] modify_kind_q;
  logic [5:0] modify_line_q;
  logic [4:0] modify_slot_q;
  logic [6:0] modify_config_q;
  logic pair_valid_q;
  logic [1:0] pair_kind_q;
  logic [4:0] pair_slot_q;
  logic [6:0] pair_config_q;

  // Crossed acknowledge and line-bus event, each waiting for the stage
  logic cross_valid_q;
  logic [5:0] cross_line_q;
  logic [4:0] cross_slot_q;
  logic bus_event_valid_q;
  logic [1:0] bus_event_kind_q;
  logic [5:0] bus_event_line_q;
  logic [4:0] bus_event_slot_q;
  logic [6:0] bus_event_config_q;

  // Summaries
  logic summary_write;
  logic [5:0] summary_line;
  logic [12:0] summary_value;
  logic [12:0] summary_d;
  logic summary_all;
  logic [LINES-1:0] summary_found;

  // Request decode
  logic [1:0] req_kind;
  logic [23:0] req_payload;
  logic [15:0] ack_intid;
  logic [5:0] ack_line;
  logic [4:0] ack_slot;
  logic ack_in_window;
  logic ack_on_row;
  logic is_ack;
  logic is_eoi;
  logic is_mask;
  logic is_residency;

  assign req_kind = req_data[25:24];
  assign req_payload = req_data[23:0];
  assign ack_intid = req_payload[15:0];
  assign ack_line = ack_intid[10:5];
  assign ack_slot = ack_intid[4:0];
  assign ack_in_window = (ack_intid[15:11] == 5'b00100) & ({1'b0, ack_line} < 7'(LINES));
  assign ack_on_row = row_valid_q & (row_line_q == ack_line);

  logic [5:0] spare_line;
  logic [4:0] spare_slot;
  logic [4:0] row_slot;
  logic spare_cross;

  assign spare_line = spare_data[10:5];
  assign spare_slot = spare_data[4:0];
  assign spare_cross = spare_valid & (spare_data[25:24] == REQ_ACK) & ~(row_valid_q & (row_line_q == spare_line));
  assign row_slot = ack_early ? spare_slot : ack_slot;
  assign is_ack = req_valid & (req_kind == REQ_ACK) & ~req_early;
  assign is_eoi = req_valid & (req_kind == REQ_EOI);
  assign is_mask = req_valid & (req_kind == REQ_MASK);
  assign is_residency = req_valid & (req_kind == REQ_RESIDENCY);

  // Scan occupancy
  logic read_stage;
  logic scan_busy;
  logic held_known;
  logic ack_busy;
  logic cross_pending;

  assign read_stage = read_now | none_now;
  assign scan_busy = tree_now | read_stage | select_now | pick_now;
  assign held_known = ~rescan_q & ~scan_busy & ~staged_ack_q;
  assign ack_busy = tree_now | read_stage;
  assign cross_pending = cross_valid_q | (modify_valid_q & modify_ack_q);

  // Request processing. An acknowledge of the line in the row buffer is
  // applied in its first cycle, except in the tree or read cycle of the
  // core's own scan. The tree may already have chosen the acknowledged line,
  // whose SRAM copy is only written back later. In those cycles and in the
  // select cycle one that names neither the standing offer nor the held
  // candidate takes the crossed way instead and leaves the link. In the tree
  // or read cycle one whose vLPI an acknowledge has already cleared in the
  // row buffer, a repeated one, only sets its APR bit. The crossed way would
  // wait for the port, which a held crossed write and the write-back can
  // fill until the pick, and hold the link and the requests behind it. An
  // acknowledge of another line (a crossed one) takes a read-modify-write of
  // its own and waits only while an earlier one waits to start, so neither
  // kind waits for the other. An acknowledge in the select cycle takes the
  // row buffer from the select, and the pick behind it is dropped and
  // scanned again a cycle later.
  // An end of interrupt, a restoring mask request or a residency request
  // waits behind a crossed acknowledge until its read-modify-write has set
  // the APR bit, which keeps the APR in request order. A mask request that
  // restores nothing commutes with an APR bit, so it never waits for one,
  // and only its decision does. In the final revision the other requests
  // except acknowledges of vLPIs also wait for a cycle in which a queued SGI
  // event takes its turn, and again a mask request that restores nothing
  // only has its decision wait.
  //
  // An acknowledge of the standing offer that sits in the link's spare
  // behind a waiting request is applied to the row buffer at once and asks
  // for its scan. The link marks it, and when it reaches the head it only
  // sets its APR bit, in request order. No offer is decided while a marked
  // acknowledge is in the link, since the scan has seen its clear but the
  // mirror has not seen its APR bit.
  logic sgi_turn;
  logic resident;
  logic ack_drop;
  logic ack_fast;
  logic ack_early;
  logic ack_row;
  logic ack_tail;
  logic mirror_owed;
  logic ack_cross;
  logic ack_standing;
  logic ack_on_standing;
  logic eoi_do;
  logic mask_do;
  logic residency_do;
  logic mirror_change;
  logic group_change;
  logic [4:0] mask_field;
  logic [1:0] group_field;
  logic restore_field;
  logic [15:0] apr_field;

  // A core with no vPE drops every acknowledge. Its SRAM still holds the
  // lines of the vPE that it ran before (a switch to none loads nothing, and
  // a mesh reset keeps the SRAMs), and a write of such a row would bring its
  // summary back into the scan. An acknowledge of an SGI would leave an
  // active bit for the next clean to save.
  assign resident = incoming_tag_q[6];

  assign eoi_do = is_eoi & ~cross_pending & ~sgi_turn;
  assign mask_do = is_mask & ~(restore_field & (cross_pending | ack_applied_q | sgi_turn)) & ~(mask_hold & (group_field != group_enable_q));
  assign residency_do = is_residency & ~cross_pending & ~ack_applied_q & ~sgi_turn & ~switching_q & ~res_valid_q;
  assign mirror_change = eoi_do | mask_do | residency_do;
  assign {apr_field, restore_field, group_field, mask_field} = req_payload;
  assign group_change = mask_do & (group_field != group_enable_q);
  // A group change joins a scan of the core in its tree cycle. During the
  // read, select or pick it asks for a new scan only when it enables a group
  // that the scan did not use, and otherwise leaves the choice to the pick.
  assign group_scan = group_change & ~tree_now & (~(read_stage | select_now | pick_now) | ((group_field & ~scan_groups_q) != 2'b00));

  // A group change waits in the link from the read cycle of a scan that an
  // acknowledge of the standing offer asked for until that scan's pick is
  // decided. Applied in between, it would void the pick, and the rescan
  // would come too late for the acknowledge. The hold is made from
  // registers alone, since the link's ready follows the pop.
  assign mask_hold = owed_q & (read_stage | select_now | (pick_now & ~ack_select_q) | ~(tree_now | rescan_q));

  // Line bus
  logic [1:0] bus_event_kind;
  logic [6:0] bus_event_index;
  logic [4:0] bus_event_slot;
  logic [6:0] bus_event_config;
  logic load_now;
  logic bus_event_in;
  logic line_done;

  assign {bus_event_kind, bus_event_index, bus_event_slot} = line_data[21:8];
  assign bus_event_config = {line_data[7:3], line_data[1:0]};
  assign load_now = line_load;
  assign bus_event_in = line_valid & (line_kind == LINE_EVENT) & (bus_event_kind != CHAIN_FENCE) & (bus_event_index < 7'(LINES));
  assign line_done = line_valid & (line_kind == LINE_DONE) & switching_q;

  // Modify unit, shared by loads, the read-modify-write stage and acknowledges
  logic modify_now;
  logic modify_on_row;
  logic [255:0] base_row;
  logic [255:0] modified_row;
  logic op_valid;
  logic [1:0] op_kind;
  logic [4:0] op_slot;
  logic [6:0] op_config;
  logic best_found;
  logic [4:0] best_prio;
  logic [4:0] best_slot;
  logic best_group;

  // An acknowledge takes the modify unit ahead of a write, which waits a
  // cycle. Nothing else uses the port in that cycle, so the row that the
  // stage read stays on the SRAM's output.
  assign modify_now = modify_valid_q & ~load_now & ~ack_row;
  assign modify_on_row = modify_valid_q & row_valid_q & (row_line_q == modify_line_q);

  always_comb begin
    base_row = sram_rdata;
    op_valid = 1'b0;
    op_kind = modify_kind_q;
    op_slot = modify_slot_q;
    op_config = modify_config_q;
    if (load_now) begin
      base_row = line_data;
    end else if (ack_row) begin
      base_row = row_data_q;
      op_valid = 1'b1;
      op_kind = CHAIN_CLEAR;
      op_slot = row_slot;
      op_config = 7'd0;
    end else if (modify_valid_q) begin
      op_valid = 1'b1;
      if (modify_on_row)
        base_row = row_data_q;
    end
  end

  // Two events for one line share a read-modify-write; the second is applied
  // on top of the first
  logic pair_now;
  logic [4:0] op_prio;
  logic op_group;
  logic op_enable;
  logic [4:0] pair_prio;
  logic pair_group;
  logic pair_enable;

  assign pair_now = modify_now & pair_valid_q & ~select_now;
  assign {op_prio, op_group, op_enable} = op_config;
  assign {pair_prio, pair_group, pair_enable} = pair_config_q;

  for (genvar index = 0; index < 32; index++) begin : g_modify
    vlpi_t old_entry;
    vlpi_t first_entry;
    vlpi_t new_entry;
    assign old_entry = base_row[index*8 +: 8];
    always_comb begin
      first_entry = old_entry;
      if (op_valid && (op_slot == 5'(index))) begin
        case (op_kind)
          CHAIN_SET: first_entry.pending = 1'b1;
          CHAIN_CLEAR: first_entry.pending = 1'b0;
          CHAIN_CONFIGURE: begin
            first_entry.prio = op_prio;
            first_entry.group = op_group;
            first_entry.enable = op_enable;
          end
          default: first_entry = old_entry;
        endcase
      end
      new_entry = first_entry;
      if (pair_now && (pair_slot_q == 5'(index))) begin
        case (pair_kind_q)
          CHAIN_SET: new_entry.pending = 1'b1;
          CHAIN_CLEAR: new_entry.pending = 1'b0;
          CHAIN_CONFIGURE: begin
            new_entry.prio = pair_prio;
            new_entry.group = pair_group;
            new_entry.enable = pair_enable;
          end
          default: new_entry = first_entry;
        endcase
      end
    end
    assign modified_row[index*8 +: 8] = new_entry;
  end


  // Summary stage: every row the modify unit makes for a load, an event or
  // an acknowledge is registered, and its best vLPIs are found in the next
  // cycle, which keeps the 32-way minimum away from the SRAM read. The
  // select's row is registered too, so a select that does not match its
  // summary corrects it from that row without another read.
  logic staged_load;
  logic staged_clk;

  assign staged_load = load_now | modify_now | ack_row | select_now;

  vrd_clock_gate u_staged_gate (
    .clk(clk),
    .enable(staged_load),
    .test_enable(scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_row_q <= modified_row;
    if (load_now)
      staged_line_q <= line_index;
    else if (modify_now)
      staged_line_q <= modify_line_q;
    else if (ack_row)
      staged_line_q <= row_line_q;
    else
      staged_line_q <= select_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid_q <= 1'b0;
      staged_event_q <= 1'b0;
      staged_ack_q <= 1'b0;
    end else begin
      staged_valid_q <= load_now | modify_now | ack_row | refresh;
      staged_event_q <= modify_now;
      staged_ack_q <= modify_now & modify_ack_q;
    end
  end

  // Each group's best goes to the line's summary. The best of the enabled
  // groups, under the enables the mirror holds from the next cycle on, is
  // the candidate for an event's take.
  logic [1:0] row_found;
  logic [9:0] row_prio;
  logic row_order;

  vrd_quad_row_best u_best (
    .row(staged_row_q),
    .group_enable(group_enable_next),
    .group_found(row_found),
    .group_prio(row_prio),
    .found(best_found),
    .prio(best_prio),
    .slot(best_slot),
    .group(best_group)
  );

  assign row_order = row_prio[4:0] <= row_prio[9:5];

  // Event sources: crossed acknowledge, line-bus event, then the queue
  logic head_valid;
  logic [20:0] head_entry;
  logic second_valid;
  logic [20:0] second_entry;
  logic [1:0] second_kind;
  logic [6:0] second_index;
  logic [4:0] second_slot;
  logic [6:0] second_config;
  logic pair_start;
  logic [1:0] credit_owed_q;
  logic [1:0] credit_total;
  logic queue_not_empty;
  logic [$clog2(CORE_EVT_DEPTH):0] queue_used;
  logic [$clog2(CORE_EVT_DEPTH):0] held_events_q;
  logic [1:0] head_kind;
  logic [6:0] head_index;
  logic [4:0] head_slot;
  logic [6:0] head_config;
  logic head_usable;
  logic head_fence;
  logic head_drop;
  logic head_event;
  logic quiescent;
  logic fence_pop;
  logic ack_waiting;
  logic modify_allowed;
  logic cross_allowed;
  logic cross_start;
  logic modify_start;
  logic from_cross;
  logic from_request;
  logic from_bus;
  logic from_queue;
  logic queue_pop;
  logic event_pop;

  assign {head_kind, head_index, head_slot, head_config} = head_entry;
  assign {second_kind, second_index, second_slot, second_config} = second_entry;
  assign head_usable = head_valid & ~blocked_q;
  assign head_fence = head_usable & (head_kind == CHAIN_FENCE);

  assign quiescent = ~write_back_q & ~modify_valid_q & ~staged_valid_q & ~cross_valid_q & ~bus_event_valid_q & ~scan_busy & ~scan_request;
  assign fence_pop = head_fence & quiescent & clean_grant;

  // The stage reads in one cycle and writes in the next, so it never starts
  // next to a reserved scan read or ahead of an acknowledge write-back. A
  // crossed acknowledge reads in its own cycle when the stage is free, else
  // from cross_valid_q ahead of everything else. Events yield to a waiting
  // acknowledge, except in the cycle that the acknowledge is applied to the
  // row buffer, which leaves the port free, and to a crossed one in the
  // link's spare, which may read in the next cycle.
  //
  // A crossed read also goes ahead of an acknowledge write-back, but not in
  // a select cycle that reloads the row buffer. No scan of the core is
  // granted in that cycle unless an acknowledge of the row buffer masks its
  // line in the next tree cycle, so no scan reads that line before the
  // write-back, which follows the read-modify-write's write.
  assign cross_allowed = ~modify_valid_q & ~load_now & ~clean_read & ~tree_now & ~read_stage & ~(write_back_q & select_now & ~ack_row);
  assign modify_allowed = cross_allowed & ~write_back_q;
  assign from_cross = cross_valid_q;
  assign from_request = ack_cross;
  assign from_bus = ~cross_valid_q & ~ack_cross & bus_event_valid_q;
  assign from_queue = ~cross_valid_q & ~ack_cross & ~bus_event_valid_q & head_event;
  assign cross_start = cross_allowed & (from_cross | from_request);
  assign modify_start = cross_start | (modify_allowed & (from_bus | from_queue) & ~(ack_waiting & ~ack_fast) & ~spare_cross);
  assign pair_start = modify_start & from_queue & second_valid & (second_kind != CHAIN_FENCE) & (second_index == head_index);

  vrd_quad_event_queue #(
    .WIDTH(21)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(evt_push),
    .push_data(evt_entry),
    .pop(queue_pop),
    .pop_second(pair_start),
    .head_valid(head_valid),
    .head_data(head_entry),
    .second_valid(second_valid),
    .second_data(second_entry),
    .not_empty(queue_not_empty),
    .used(queue_used)
  );

  // One credit pulse a cycle; the second event of a pair is credited later
  assign queue_pop = event_pop | fence_pop;
  assign credit_total = 2'(queue_pop) + 2'(pair_start) + credit_owed_q;
  assign credit = credit_total != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_owed_q <= 2'd0;
    else
      credit_owed_q <= credit_total - 2'(credit);
  end

  // Events that the queue held through the end of a switch, which may have
  // been accepted tens of cycles before LINE_DONE. No scan of the core is
  // granted before the last of them leaves the queue, so its write falls in
  // the tree cycle at the earliest, and the link takes no request while
  // more than two are left, which keeps a restore's offer within 9 cycles.
  // Fences are left out of the count, since fence_pop depends on the scan
  // request, and none is queued before the link takes a request.
  logic [1:0] event_pops;
  logic [$clog2(CORE_EVT_DEPTH):0] held_events_next;

  assign event_pops = 2'(event_pop) + 2'(pair_start);

  always_comb begin
    if (line_done)
      held_events_next = queue_used;
    else if (held_events_q > ($clog2(CORE_EVT_DEPTH)+1)'(event_pops))
      held_events_next = held_events_q - ($clog2(CORE_EVT_DEPTH)+1)'(event_pops);
    else
      held_events_next = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_events_q <= '0;
    else
      held_events_q <= held_events_next;
  end

  // Best of the staged row, registered for the event's take in the next
  // cycle and for a scan whose tree or read cycle the summary write met
  logic best_clk;
  logic best_found_q;
  logic [4:0] best_prio_q;
  logic [4:0] best_slot_q;
  logic best_group_q;
  logic [5:0] best_line_q;
  logic event_ready_q;

  vrd_clock_gate u_best_gate (
    .clk(clk),
    .enable(staged_valid_q),
    .test_enable(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_found_q <= best_found;
    best_prio_q <= best_prio;
    best_slot_q <= best_slot;
    best_group_q <= best_group;
    best_line_q <= staged_line_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_ready_q <= 1'b0;
    else
      event_ready_q <= staged_event_q;
  end

  // Take of a read-modify-write's best against the held candidate, one
  // cycle after the summary stage. A take that meets an acknowledge or a
  // mirror change leaves the choice to a rescan. Whether the best's line is
  // in the row buffer is compared in the take cycle, because an earlier
  // take can move the buffer after the event was staged.
  logic best_on_row;
  logic row_not_worse;
  logic beats_held;
  logic event_check;
  logic event_better;
  logic event_hazard;
  logic event_blocked;
  logic event_take;
  logic event_rescan;

  assign best_on_row = row_valid_q & (row_line_q == best_line_q);
  assign row_not_worse = best_found_q & (~held_valid_q | (best_prio_q < held_prio_q) | ((best_prio_q == held_prio_q) & (best_slot_q <= held_slot_q)));
  assign beats_held = best_found_q & (~held_valid_q | (best_prio_q < held_prio_q) | ((best_prio_q == held_prio_q) & (best_line_q < held_line_q)));
  assign event_check = event_ready_q & held_known;
  assign event_better = best_on_row ? row_not_worse : beats_held;
  assign event_hazard = (cross_valid_q & (cross_line_q == best_line_q)) | (modify_valid_q & modify_ack_q & (modify_line_q == best_line_q)) | (ack_waiting & (ack_line == best_line_q));
  assign event_blocked = ack_row | mirror_owed | write_back_q | event_hazard | group_change | ack_applied_q | residency_do | switching_q;
  assign event_take = event_check & ~event_blocked & event_better;
  assign event_rescan = event_check & ((event_blocked & event_better) | (best_on_row & held_valid_q & ~row_not_worse));

  // Race of a summary write with the core's own scan. The tree masks the
  // line whose summary is written in its cycle and the line that an event
  // writes to the SRAM in its cycle, whose summary follows in the read
  // cycle. The registered best of that line is compared with the tree's
  // choice in the select cycle and the better one is taken, so the scan
  // need not run again. An acknowledge and the event read in its cycle race
  // one scan together, so the first write's best is kept aside when its
  // line is in the row buffer. Any other second write voids the scan.
  logic race_q;
  logic first_load;
  logic first_clk;
  logic first_valid_q;
  logic first_found_q;
  logic [4:0] first_prio_q;
  logic [4:0] first_slot_q;
  logic first_group_q;
  logic [5:0] first_line_q;
  logic first_use;
  logic first_better;
  logic race_found;
  logic [4:0] race_prio;
  logic [5:0] race_line;
  logic race_wins;
  logic race_wins_q;
  logic race_first_q;
  logic race_void;
  logic select_rescan;

  assign first_load = read_stage & staged_valid_q & race_q;
  assign race_void = first_load & ~(row_valid_q & (row_line_q == best_line_q)) & (best_line_q != staged_line_q);

  vrd_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_load),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_found_q <= best_found_q;
    first_prio_q <= best_prio_q;
    first_slot_q <= best_slot_q;
    first_group_q <= best_group_q;
    first_line_q <= best_line_q;
  end

  // A second write on the same line supersedes the first
  assign first_use = first_valid_q & first_found_q & (first_line_q != best_line_q);
  assign first_better = first_use & (~best_found_q | (first_prio_q < best_prio_q) | ((first_prio_q == best_prio_q) & (first_line_q < best_line_q)));
  assign race_found = race_q & (best_found_q | first_use);
  assign race_prio = first_better ? first_prio_q : best_prio_q;
  assign race_line = first_better ? first_line_q : best_line_q;
  assign race_wins = race_found & (~select_found | (race_prio < select_prio) | ((race_prio == select_prio) & (race_line <= select_line)));

  // A select that neither matches nor loses to a raced write asks for the
  // rescan at once, a cycle ahead of its pick
  assign select_rescan = select_now & select_found & ~select_match & ~race_wins;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      race_q <= 1'b0;
      first_valid_q <= 1'b0;
      race_wins_q <= 1'b0;
      race_first_q <= 1'b0;
    end else begin
      if (tree_now) begin
        race_q <= staged_valid_q;
        first_valid_q <= 1'b0;
      end else begin
        race_q <= (race_q | (read_stage & staged_valid_q)) & ~pick_now;
        first_valid_q <= (first_valid_q | first_load) & ~pick_now;
      end
      race_wins_q <= select_now & race_wins;
      race_first_q <= select_now & first_better;
    end
  end

  // SRAM port: load, clean, scan read, stage write, acknowledge write, stage
  // read
  logic sram_enable;
  logic sram_write;
  logic [5:0] sram_address;
  logic [255:0] sram_wdata;
  logic sram_clk;
  logic [5:0] start_line;

  assign start_line = from_cross ? cross_line_q : (from_request ? ack_line : (from_bus ? bus_event_line_q : head_index[5:0]));

  always_comb begin
    sram_write = 1'b0;
    sram_address = start_line;
    if (load_now) begin
      sram_write = 1'b1;
      sram_address = line_index;
    end else if (clean_read) begin
      sram_address = clean_line;
    end else if (read_now) begin
      sram_address = read_line;
    end else if (modify_now) begin
      sram_write = 1'b1;
      sram_address = modify_line_q;
    end else if (write_back_now) begin
      sram_write = 1'b1;
      sram_address = row_line_q;
    end
  end

  assign sram_wdata = write_back_now ? row_data_q : modified_row;
  assign sram_enable = load_now | clean_read | read_now | modify_now | write_back_now | modify_start;

  // Acknowledge write-back. An acknowledge changes only the row buffer, and
  // the row is written back in the first cycle that the port has free, ahead
  // of new events, and after a write that an acknowledge has held, whose row
  // is on the SRAM's output. Until then the row buffer is the only current
  // copy, so an event on its line is modified from the buffer, and the
  // buffer is not moved to another line before the write. This leaves the
  // acknowledge's own cycle to an event's read. A crossed read may go first.
  assign write_back_now = write_back_q & ~load_now & ~clean_read & ~read_now & ~modify_valid_q & ~cross_start;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_back_q <= 1'b0;
    else
      write_back_q <= ack_row | (write_back_q & ~write_back_now);
  end

  vrd_clock_gate u_sram_gate (
    .clk(clk),
    .enable(sram_enable),
    .test_enable(scan_en),
    .gated_clk(sram_clk)
  );

  vrd_sram_64x256 u_sram (
    .clk(sram_clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_wdata),
    .read_data(sram_rdata)
  );

  // Mirror update. An acknowledge sets one APR bit, and its level is read
  // from the row buffer (kept in early_level_q for a marked one) or from the
  // read-modify-write's row. A marked acknowledge can meet a crossed one's
  // write, so the two bits are ORed. The thresholds follow the new APR one
  // cycle later. An end of interrupt or mask request in that cycle takes its
  // thresholds from the new APR, and its decision waits a cycle. The other
  // requests load or clear the mirror, and every outcome is worked out from
  // registers before the request is known.
  logic [15:0] apr_taken;
  logic [15:0] apr_request;
  logic [15:0] apr_cleared;
  logic apr_from_ack;
  logic [3:0] ack_level;
  logic [3:0] cross_level;
  logic [5:0] applied_running;
  logic [5:0] cleared_running;
  logic [5:0] twice_cleared_running;
  logic [5:0] field_cleared_running;
  logic [5:0] eoi_threshold_next;

  assign ack_level = row_data_q[row_slot*8+4 +: 4];
  assign cross_level = sram_rdata[modify_slot_q*8+4 +: 4];
  assign apr_cleared = apr_q & (apr_q - 16'd1);

  always_comb begin
    mask_next = mask_q;
    group_enable_next = group_enable_q;
    apr_request = apr_q;
    if (residency_do) begin
      mask_next = 5'd0;
      group_enable_next = 2'b00;
      apr_request = 16'd0;
    end else if (mask_do) begin
      mask_next = mask_field;
      group_enable_next = group_field;
      if (restore_field)
        apr_request = apr_field;
    end else if (eoi_do) begin
      apr_request = apr_cleared;
    end
  end

  assign apr_next = apr_from_ack ? apr_taken : apr_request;

  // Threshold: min(mask, 2 x running priority), compared against priority.
  // The thresholds after an end of interrupt and for a mask request are
  // ready before the request arrives, so its decision is one compare.
  function automatic logic [5:0] running_of(input logic [15:0] apr);
    logic [5:0] running;
    running = 6'd32;
    for (int level = 15; level >= 0; level--) begin
      if (apr[level])
        running = 6'(2 * level);
    end
    return running;
  endfunction

  function automatic logic [5:0] threshold_of(input logic [4:0] mask, input logic [5:0] running);
    return ({1'b0, mask} < running) ? {1'b0, mask} : running;
  endfunction

  assign applied_running = running_of(apr_q);
  assign cleared_running = running_of(apr_cleared);
  assign twice_cleared_running = running_of(apr_cleared & (apr_cleared - 16'd1));
  assign field_cleared_running = running_of(apr_field & (apr_field - 16'd1));

  always_comb begin
    running_next = running_q;
    threshold_next = threshold_q;
    eoi_threshold_next = eoi_threshold_q;
    if (ack_applied_q) begin
      running_next = eoi_do ? cleared_running : applied_running;
      threshold_next = threshold_of(mask_next, eoi_do ? cleared_running : applied_running);
      eoi_threshold_next = threshold_of(mask_next, eoi_do ? twice_cleared_running : cleared_running);
    end else if (residency_do) begin
      running_next = 6'd32;
      threshold_next = 6'd0;
      eoi_threshold_next = 6'd0;
    end else if (mask_do) begin
      running_next = restore_field ? req_running : running_q;
      threshold_next = request_threshold;
      eoi_threshold_next = threshold_of(mask_field, restore_field ? field_cleared_running : cleared_running);
    end else if (eoi_do) begin
      running_next = cleared_running;
      threshold_next = eoi_threshold_q;
      eoi_threshold_next = threshold_of(mask_q, twice_cleared_running);
    end
  end

  always_comb begin
    logic [5:0] running;
    running = restore_field ? req_running : running_q;
    request_threshold = eoi_threshold_q;
    if (mask_do)
      request_threshold = threshold_of(mask_field, running);
  end

  // Offer decision: the scan's pick, an event's take, a request's new
  // mirror with the held candidate, or a decision left pending by a busy
  // offer register
  logic pick_hazard;
  logic pick_ok;
  logic pick_take;
  logic pick_empty;
  logic pick_rescan;
  logic mirror_busy;
  logic pick_held;
  logic request_held;
  logic request_wait;
  logic ack_select_q;
  logic [5:0] pick_candidate_line;
  logic [4:0] pick_candidate_slot;
  logic pick_candidate_group;
  logic pick_covered;
  logic request_decide;
  logic pending_decide;
  logic held_hazard;
  logic decide_now;
  logic candidate_valid;
  logic [5:0] candidate_line;
  logic [4:0] candidate_slot;
  logic [4:0] candidate_prio;
  logic candidate_group;
  logic [5:0] candidate_threshold;
  logic offerable;
  logic same_as_standing;
  logic load_offer;
  logic load_withdraw;
  logic decision_done;
  logic none_left;
  logic [LINK_W-1:0] offer_word;
  logic [LINK_W-1:0] withdraw_word;
  logic sgi_owed;

  // A pick behind an acknowledge applied in its select cycle is dropped by
  // ack_applied_q. It needs no rescan, because the acknowledge has asked for
  // a scan of its own.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ack_select_q <= 1'b0;
    else
      ack_select_q <= ack_row & select_now;
  end

  // A pick whose candidate is the vLPI of an acknowledge not yet written to
  // the lines may still see it pending, so it is dropped and the core scans
  // again. Another vLPI of that line is still the best.
  assign pick_candidate_line = race_wins_q ? (race_first_q ? first_line_q : best_line_q) : pick_line;
  assign pick_candidate_slot = race_wins_q ? (race_first_q ? first_slot_q : best_slot_q) : pick_slot;
  assign pick_hazard = (cross_valid_q & (cross_line_q == pick_candidate_line) & (cross_slot_q == pick_candidate_slot))
                     | (modify_valid_q & modify_ack_q & (modify_line_q == pick_candidate_line) & (modify_slot_q == pick_candidate_slot))
                     | (ack_waiting & (ack_line == pick_candidate_line) & (ack_slot == pick_candidate_slot));
  // The scan works under the enables of its tree. Its pick stands when no
  // group has been enabled since and the candidate's group still is, which
  // keeps it the best. A scan of the core in its tree cycle covers a pick
  // that fails only this, so no rescan is asked for then.
  assign pick_candidate_group = race_wins_q ? (race_first_q ? first_group_q : best_group_q) : pick_group;
  assign pick_covered = (group_enable_next & ~scan_groups_q) == 2'b00;
  assign pick_ok = pick_now & ~void_q & pick_covered & ~pick_hazard & ~ack_select_q;
  assign pick_take = pick_ok & (race_wins_q | pick_match) & group_enable_next[pick_candidate_group];
  assign pick_empty = pick_ok & ~race_wins_q & ~pick_found;
  assign pick_rescan = pick_now & ~pick_take & ~pick_empty & ~ack_select_q & ~(tree_now & ~void_q & ~pick_hazard);
  assign mirror_busy = apr_from_ack | ack_applied_q | mirror_owed;
  assign request_wait = mirror_busy | cross_pending | sgi_turn;
  assign pick_held = (pick_take | pick_empty) & mirror_busy;
  // A pending decision waits for an acknowledge of the held candidate that
  // is not yet written to the lines. It goes ahead of any other crossed
  // acknowledge, as a pick does, so that a core sending requests in most
  // cycles cannot hold it.
  assign held_hazard = (cross_valid_q & (cross_line_q == held_line_q) & (cross_slot_q == held_slot_q))
                     | (modify_valid_q & modify_ack_q & (modify_line_q == held_line_q) & (modify_slot_q == held_slot_q))
                     | (ack_waiting & (ack_line == held_line_q) & (ack_slot == held_slot_q)) | (ack_early & spare_on_held);
  assign pending_decide = decide_q & held_known & ~(req_pop & ~ack_cross) & ~held_hazard & ~mirror_busy;
  assign decide_now = ((pick_take | pick_empty) & ~mirror_busy) | event_take | request_decide | pending_decide;

  // A rescan is given up once no group is enabled. The enables are the ones
  // that this cycle's request leaves, so a request that enables a group in
  // the cycle after one that disabled both keeps the rescan that it asks for.
  assign none_left = rescan_q & (group_enable_next == 2'b00) & ~scan_busy & ~switching_q;

  always_comb begin
    candidate_valid = held_valid_q & ~residency_do;
    candidate_line = held_line_q;
    candidate_slot = held_slot_q;
    candidate_prio = held_prio_q;
    candidate_group = held_group_q;
    if (pick_now) begin
      candidate_valid = pick_take;
      candidate_line = pick_line;
      candidate_slot = pick_slot;
      candidate_prio = pick_prio;
      candidate_group = pick_group;
    end
    if (pick_now ? race_wins_q : event_take) begin
      candidate_valid = pick_take | event_take;
      candidate_line = best_line_q;
      candidate_slot = best_slot_q;
      candidate_prio = best_prio_q;
      candidate_group = best_group_q;
    end
    if (pick_now & race_wins_q & race_first_q) begin
      candidate_line = first_line_q;
      candidate_slot = first_slot_q;
      candidate_prio = first_prio_q;
      candidate_group = first_group_q;
    end
  end

  assign candidate_threshold = mirror_change ? request_threshold : threshold_q;
  // Nothing is offered once a residency request sits in the link, even
  // behind other requests, because the core's switch has begun at its pin.
  // A decision then can only withdraw.
  assign decision_done = decide_now & ~off_valid_q;

  // Row buffer, loaded through the modify unit. The select cycle loads the
  // tree's row, or the staged row when a raced write wins, and keeps its own
  // row when the raced write on its line wins. An event that
  // takes the offer from another line moves the row buffer to its line from
  // the summary stage, or from the modify unit when an event on that line
  // is written in the same cycle.
  logic select_load;
  logic row_load;
  logic row_from_staged;
  logic row_clk;

  assign select_load = select_now & ~ack_row;
  assign row_load = (select_load & (race_wins ? ~first_better : select_found)) | ack_row | (modify_on_row & modify_now) | (event_take & ~best_on_row);
  assign row_from_staged = (select_load & race_wins) | (event_take & ~best_on_row & ~(modify_now & (modify_line_q == best_line_q)));

  vrd_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (row_from_staged)
      row_data_q <= staged_row_q;
    else
      row_data_q <= modified_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      row_line_q <= 6'd0;
    end else begin
      if (fence_pop) begin
        row_valid_q <= 1'b0;
      end else if (select_load & race_wins) begin
        if (~first_better) begin
          row_valid_q <= 1'b1;
          row_line_q <= best_line_q;
        end
      end else if (select_load & select_found) begin
        row_valid_q <= 1'b1;
        row_line_q <= select_line;
      end else if (event_take & ~best_on_row) begin
        row_valid_q <= 1'b1;
        row_line_q <= best_line_q;
      end
    end
  end

  // Slot that an acknowledge has cleared in the row buffer, until anything
  // else loads the buffer
  logic cleared_valid_q;
  logic [4:0] cleared_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cleared_valid_q <= 1'b0;
    else
      cleared_valid_q <= ack_row | (cleared_valid_q & ~row_load & ~fence_pop);
  end

  always_ff @(posedge clk) begin
    if (ack_row)
      cleared_slot_q <= row_slot;
  end

  assign ack_cleared = cleared_valid_q & (cleared_slot_q == ack_slot);

  // Read-modify-write stage
  logic modify_clk;

  vrd_clock_gate u_modify_gate (
    .clk(clk),
    .enable(modify_start),
    .test_enable(scan_en),
    .gated_clk(modify_clk)
  );

  always_ff @(posedge modify_clk) begin
    modify_ack_q <= from_cross | from_request;
    if (from_cross) begin
      modify_kind_q <= CHAIN_CLEAR;
      modify_line_q <= cross_line_q;
      modify_slot_q <= cross_slot_q;
      modify_config_q <= 7'd0;
    end else if (from_request) begin
      modify_kind_q <= CHAIN_CLEAR;
      modify_line_q <= ack_line;
      modify_slot_q <= ack_slot;
      modify_config_q <= 7'd0;
    end else if (from_bus) begin
      modify_kind_q <= bus_event_kind_q;
      modify_line_q <= bus_event_line_q;
      modify_slot_q <= bus_event_slot_q;
      modify_config_q <= bus_event_config_q;
    end else begin
      modify_kind_q <= head_kind;
      modify_line_q <= head_index[5:0];
      modify_slot_q <= head_slot;
      modify_config_q <= head_config;
    end
    pair_valid_q <= pair_start;
    pair_kind_q <= second_kind;
    pair_slot_q <= second_slot;
    pair_config_q <= second_config;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_valid_q <= 1'b0;
      cross_valid_q <= 1'b0;
      bus_event_valid_q <= 1'b0;
    end else begin
      modify_valid_q <= modify_start | (modify_valid_q & ack_row);
      if (ack_cross & ~cross_allowed) begin
        cross_valid_q <= 1'b1;
        cross_line_q <= ack_line;
        cross_slot_q <= ack_slot;
      end else if (modify_start & from_cross) begin
        cross_valid_q <= 1'b0;
      end
      if (bus_event_in) begin
        bus_event_valid_q <= 1'b1;
        bus_event_kind_q <= bus_event_kind;
        bus_event_line_q <= bus_event_index[5:0];
        bus_event_slot_q <= bus_event_slot;
        bus_event_config_q <= bus_event_config;
      end else if (modify_start & from_bus) begin
        bus_event_valid_q <= 1'b0;
      end
    end
  end

  // Mirror, switch and response registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= 5'd0;
      group_enable_q <= 2'b00;
      apr_q <= 16'd0;
      threshold_q <= 6'd0;
      running_q <= 6'd32;
      eoi_threshold_q <= 6'd0;
      ack_applied_q <= 1'b0;
      switching_q <= 1'b0;
      blocked_q <= 1'b0;
      incoming_tag_q <= 7'd0;
      outgoing_tag_q <= 7'd0;
      res_valid_q <= 1'b0;
      res_payload_q <= 9'd0;
    end else begin
      mask_q <= mask_next;
      group_enable_q <= group_enable_next;
      apr_q <= apr_next;
      threshold_q <= threshold_next;
      running_q <= running_next;
      eoi_threshold_q <= eoi_threshold_next;
      ack_applied_q <= apr_from_ack;
      if (residency_do | fence_pop)
        switching_q <= 1'b1;
      else if (line_done)
        switching_q <= 1'b0;
      if (fence_pop)
        blocked_q <= 1'b1;
      else if (line_done)
        blocked_q <= 1'b0;
      if (residency_do) begin
        outgoing_tag_q <= incoming_tag_q;
        incoming_tag_q <= {req_payload[8], req_payload[5:0]};
        res_valid_q <= 1'b1;
        res_payload_q <= req_payload[8:0];
      end else if (res_taken) begin
        res_valid_q <= 1'b0;
      end
    end
  end

  // Standing offer: the last offer or withdraw that the core has taken,
  // since only a taken message can be acknowledged. An acknowledge names the
  // standing offer only when the core had taken nothing newer when it sent
  // it, so no take since its transfer, which its age counts back to. An
  // acknowledge older than the takes kept here counts as crossed. At worst a
  // withdraw of the offer that it acknowledged then follows. The takes keep
  // the core busy, since a gated clock would leave an old take in them.
  offer_t taken;
  logic off_taken;
  logic [2:0] taken_q;
  logic ack_current;
  logic ack_on_held;
  logic ack_aside;
  logic ack_cleared;
  logic ack_spent;
  logic ack_repeat;
  logic ack_scan;
  logic held_acked;
  logic spare_on_held;

  assign taken = off_data_q;
  assign off_taken = off_valid_q & off_ready;

  always_comb begin
    case (req_age)
      3'd0: ack_current = ~taken_q[0];
      3'd1: ack_current = ~|taken_q[1:0];
      3'd2: ack_current = ~|taken_q[2:0];
      default: ack_current = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      taken_q <= 3'd0;
    else
      taken_q <= {taken_q[1:0], off_taken};
  end

  // An acknowledge of the standing offer or of the held candidate asks for a
  // scan. Any other acknowledge names a vLPI that is neither, so clearing it
  // changes no candidate, and only the decision with its new APR bit is owed.
  // A scan for it would hold the acknowledges behind it for its tree and
  // read cycles. One applied in a select cycle drops the pick, whose rescan
  // is asked a cycle later, so that an acknowledge of the standing offer
  // right behind it joins that scan instead of waiting for its tree.
  // The held candidate is cleared by its own acknowledge. A second
  // acknowledge of that vLPI would otherwise count as one of the held
  // candidate and drop the pick of the first one's scan.
  assign ack_on_held = held_valid_q & (held_line_q == ack_line) & (held_slot_q == ack_slot);
  assign ack_aside = ack_on_row & (ack_busy | select_now) & ~ack_on_standing & ~ack_on_held;
  assign ack_spent = ack_aside & ack_busy & ack_cleared;
  assign spare_on_held = held_valid_q & (held_line_q == spare_line) & (held_slot_q == spare_slot);
  assign held_acked = ((ack_fast | ack_cross) & ack_on_held) | (ack_early & spare_on_held);
  assign ack_scan = (ack_fast & (ack_on_standing | ack_on_held)) | ack_early | (ack_cross & (ack_on_standing | ack_on_held));

  // Acknowledge of the standing offer in the link's spare. It is not applied
  // early behind a residency or restoring mask request. A group change ahead
  // of it is not held then, because the offer that it names was taken after
  // any acknowledge that could hold it.
  logic spare_current;
  logic spare_on_standing;
  logic spare_ack;
  logic head_holds;
  logic ack_early_head;
  logic [3:0] early_level_q;
  logic [3:0] tail_level;

  always_comb begin
    case (spare_age)
      3'd0: spare_current = ~taken_q[0];
      3'd1: spare_current = ~|taken_q[1:0];
      3'd2: spare_current = ~|taken_q[2:0];
      default: spare_current = 1'b0;
    endcase
  end

  assign spare_ack = spare_valid & ~spare_early & (spare_data[25:24] == REQ_ACK) & (spare_data[15:11] == 5'b00100)
                   & row_valid_q & (row_line_q == spare_line) & spare_current & spare_on_standing;
  assign head_holds = req_early | ack_fast | is_residency | (is_mask & restore_field);
  assign ack_early = spare_ack & ~head_holds & ~ack_busy & resident & ~switching_q;
  assign ack_early_head = req_valid & req_early;
  assign ack_row = ack_fast | ack_early;
  assign ack_tail = ack_fast | ack_repeat | ack_early_head;
  assign mirror_owed = ack_early_head | (spare_valid & spare_early);
  assign tail_level = ack_early_head ? early_level_q : ack_level;
  assign spare_mark = ack_early;

  always_ff @(posedge clk) begin
    if (ack_early)
      early_level_q <= ack_level;
  end

  // Held candidate, scan bookkeeping
  logic rescan_set;
  logic rescan_clear;

  assign rescan_set = ack_scan | (ack_row & select_now) | event_rescan | select_rescan | pick_rescan | group_scan | line_done;
  assign rescan_clear = grant_next | fence_pop | residency_do | none_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
      held_line_q <= 6'd0;
      held_slot_q <= 5'd0;
      held_prio_q <= 5'd0;
      held_group_q <= 1'b0;
      rescan_q <= 1'b0;
      decide_q <= 1'b0;
      void_q <= 1'b0;
      owed_q <= 1'b0;
      scan_groups_q <= 2'b00;
      standing_valid_q <= 1'b0;
      standing_line_q <= 6'd0;
      standing_slot_q <= 5'd0;
      off_valid_q <= 1'b0;
      off_data_q <= '0;
    end else begin
      if (fence_pop | residency_do) begin
        held_valid_q <= 1'b0;
      end else if (pick_take | event_take) begin
        held_valid_q <= 1'b1;
        held_line_q <= candidate_line;
        held_slot_q <= candidate_slot;
        held_prio_q <= candidate_prio;
        held_group_q <= candidate_group;
      end else if (pick_empty | none_left | held_acked) begin
        held_valid_q <= 1'b0;
      end

      rescan_q <= (rescan_q | rescan_set) & ~rescan_clear;

      decide_q <= apr_from_ack | none_left | pick_held | request_held | (decide_now & off_valid_q) | (decide_q & ~decision_done) | sgi_owed;

      void_q <= (void_q & ~pick_now) | race_void;

      // Offer owed to an acknowledge of the standing offer, until a decision
      // or until the core takes an offer, which is then the next one
      owed_q <= (ack_standing | (owed_q & ~decide_now & ~residency_do & ~fence_pop)) & ~off_taken;

      // Enables of the scan in flight, for its select and pick
      if (tree_now)
        scan_groups_q <= group_enable_next;

      if (off_taken) begin
        standing_valid_q <= taken.kind == OFFER_OFFER;
        standing_line_q <= taken.intid[10:5];
        standing_slot_q <= taken.intid[4:0];
      end else if (ack_standing) begin
        standing_valid_q <= 1'b0;
      end

      if (load_offer | load_withdraw)
        off_valid_q <= 1'b1;
      else if (off_ready)
        off_valid_q <= 1'b0;

      if (decision_done) begin
        if (offerable)
          off_data_q <= offer_word;
        else
          off_data_q <= withdraw_word;
      end
    end
  end

  // A select that does not match its summary corrects it from its row
  assign refresh = select_now & select_found & ~select_match;

  // Summaries. Each line keeps both groups' best and their order, whatever
  // the enables. The tree key is worked out from them under the enables of
  // the next cycle, so a group change needs no pass over the rows and joins
  // a scan whose tree runs in the cycle of the change.
  logic enables_change;

  assign summary_write = staged_valid_q;
  assign summary_all = ~rst_n | fence_pop;
  assign summary_line = staged_line_q;
  // Group 0 first, then group 1 found and priority, then group 0
  assign summary_value = {row_order, row_found[1], row_prio[9:5], row_found[0], row_prio[4:0]};
  assign summary_d = summary_all ? 13'd0 : summary_value;
  assign enables_change = group_enable_next != group_enable_q;

  for (genvar line = 0; line < LINES; line++) begin : g_summary
    logic summary_clk;
    logic [12:0] value_q;
    logic written;
    logic order;
    logic [1:0] eligible;
    logic use_second;
    logic [5:0] key;

    assign written = summary_write & (summary_line == 6'(line));

    vrd_clock_gate u_gate (
      .clk(clk),
      .enable(summary_all | written),
      .test_enable(scan_en),
      .gated_clk(summary_clk)
    );

    always_ff @(posedge summary_clk) begin
      value_q <= summary_d;
    end

    // Key from the held values under the new enables
    assign order = value_q[12];
    assign eligible = {value_q[11], value_q[5]} & group_enable_next;
    assign use_second = eligible[1] & ~(eligible[0] & order);
    assign key = {eligible != 2'b00, use_second ? value_q[10:6] : value_q[4:0]};

    assign summary_found[line] = value_q[11] | value_q[5];
  end

  // The line of a read-modify-write in its write cycle is masked as well.
  // Its summary is still the old one, and a clear or configure can leave it
  // better than the row that the read cycle will see.
  for (genvar line = 0; line < LINES; line++) begin : g_flat
    logic masked;
    assign masked = (staged_valid_q & (staged_line_q == 6'(line))) | (modify_valid_q & (modify_line_q == 6'(line)));
    assign summary_flat[line*6 +: 6] = {g_summary[line].key[5] & ~masked, g_summary[line].key[4:0]};
  end

  // Scan request; the core that acknowledges goes first. An acknowledge that
  // asks does so in the cycle in which it is applied with its row in hand,
  // from the row buffer or read by its read-modify-write. The tree masks the
  // line while it is written and while its summary is made, and the select
  // compares the new summary with the tree's choice. A crossed acknowledge
  // whose read-modify-write cannot start holds every request, because the
  // tree would still see the acknowledged vLPI in its line's summary, and
  // the stage never starts in the tree or read cycle. A mask request that
  // changes the group enables asks in its own cycle too, since the tree keys
  // follow the new enables from that cycle on, but it does not go first. It
  // yields to the acknowledges of the other cores, which have deadlines.
  logic cross_stuck;
  logic cross_waiting;
  logic cross_jump;
  logic ack_held;

  assign cross_stuck = cross_valid_q & ~cross_allowed;
  assign cross_jump = cross_start & write_back_q & ~ack_row;
  assign cross_waiting = cross_valid_q | (ack_waiting & (~ack_on_row | ack_aside) & ~ack_spent & ~(ack_cross & cross_allowed));
  assign ack_held = ack_waiting & ~ack_fast & ~(ack_cross & cross_allowed);
  assign scan_request = (rescan_q | ack_scan | group_scan) & ~switching_q & (group_enable_next != 2'b00) & ~tree_now & ~read_stage & ~residency_do & ~ack_held & ~cross_stuck & ~(spare_ack & ~ack_early) & ~cross_jump
                      & (held_events_next == '0);
  assign scan_first = ack_scan | ack_scan_q;

  // A first request that loses the grant to another core stays first, and
  // its age goes up each cycle until the grant, or until the rescan is given
  // up with no group enabled
  logic first_held;
  logic [2:0] request_age;
  logic [2:0] scan_age_q;

  assign first_held = (ack_scan_q | ack_scan) & ~grant_next & ~fence_pop & ~residency_do & ~none_left;
  assign request_age = ack_early ? spare_age : (ack_scan ? req_age : 3'd0);
  assign scan_age = (request_age > scan_age_q) ? request_age : scan_age_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_scan_q <= 1'b0;
      scan_age_q <= 3'd0;
    end else begin
      ack_scan_q <= first_held;
      scan_age_q <= first_held ? scan_age + 3'(scan_age != 3'd7) : 3'd0;
    end
  end

  // Base revision
  if (!FINAL) begin : g_base
    assign ack_drop = is_ack & (switching_q | ~resident | ~ack_in_window);
    assign ack_fast = is_ack & ~ack_drop & ack_on_row & ~ack_busy & ~ack_aside;
    assign ack_cross = is_ack & ~ack_drop & (~ack_on_row | ack_aside) & ~ack_spent & ~cross_valid_q;
    assign ack_repeat = is_ack & ~ack_drop & ack_spent;
    assign ack_on_standing = ack_current & standing_valid_q & (standing_line_q == ack_line) & (standing_slot_q == ack_slot);
    assign spare_on_standing = standing_valid_q & (standing_line_q == spare_line) & (standing_slot_q == spare_slot);
    assign ack_standing = ((ack_fast | ack_cross) & ack_on_standing) | ack_early;
    assign req_pop = ack_drop | ack_fast | ack_repeat | ack_early_head | ack_cross | eoi_do | mask_do | residency_do;
    assign head_drop = head_usable & ~head_fence & (head_index >= 7'(LINES));
    assign head_event = head_usable & ~head_fence & ~head_drop;
    assign event_pop = (modify_start & from_queue) | head_drop;
    assign ack_waiting = is_ack & ~ack_drop;
    assign apr_taken = apr_q | (ack_tail ? 16'd1 << tail_level : 16'd0) | ((modify_now & modify_ack_q) ? 16'd1 << cross_level : 16'd0);
    assign apr_from_ack = ack_tail | (modify_now & modify_ack_q);
    assign request_decide = ((eoi_do | (mask_do & ~group_change)) & held_known & ~request_wait) | residency_do;
    assign request_held = (eoi_do | (mask_do & ~group_change)) & held_known & request_wait;
    assign offerable = candidate_valid & ({1'b0, candidate_prio} < candidate_threshold) & ~switching_q & ~residency_do & ~residency_held;
    assign same_as_standing = standing_valid_q & (standing_line_q == candidate_line) & (standing_slot_q == candidate_slot);
    assign load_offer = decide_now & ~off_valid_q & offerable & ~same_as_standing;
    assign load_withdraw = decide_now & ~off_valid_q & ~offerable & standing_valid_q;
    assign fence_candidate = |summary_found;
    assign offer_word = {OFFER_OFFER, 3'b001, 2'b00, candidate_line, candidate_slot, candidate_prio, candidate_group, 10'd0};
    assign withdraw_word = {OFFER_WITHDRAW, 3'b001, 2'b00, standing_line_q, standing_slot_q, 5'd0, 1'b0, 10'd0};
    assign sgi_owed = 1'b0;
    assign sgi_turn = 1'b0;
    assign sgi_state = '0;
  end

  // Final revision. The 16 SGIs of the resident vPE sit in flops, and their
  // best is a register that a decision reads a cycle after any change, or
  // two cycles after a change that needs a new search. No decision may offer
  // an SGI while the register is behind the flops, and every change and
  // every search leaves a decision owed for the cycle after.
  if (FINAL) begin : g_sgi
    logic [4:0] prio_q [16];
    logic [15:0] pending_q;
    logic [15:0] active_q;
    logic [15:0] group_q;
    logic [15:0] enable_q;
    logic [4:0] prio_d [16];
    logic [15:0] pending_d;
    logic [15:0] active_d;
    logic [15:0] group_d;
    logic [15:0] enable_d;
    logic best_valid_q;
    logic [4:0] best_prio_q;
    logic [3:0] best_number_q;
    logic standing_sgi_q;

    // Requests that name an SGI
    logic ack_sgi;
    logic ack_sgi_do;
    logic eoi_sgi;
    logic [3:0] sgi_level;

    assign ack_sgi = ack_intid[15:4] == 12'd0;
    assign ack_drop = is_ack & (switching_q | ~resident | (~ack_in_window & ~ack_sgi));
    assign ack_fast = is_ack & ~ack_sgi & ~ack_drop & ack_on_row & ~ack_busy & ~ack_aside;
    assign ack_cross = is_ack & ~ack_sgi & ~ack_drop & (~ack_on_row | ack_aside) & ~ack_spent & ~cross_valid_q;
    assign ack_repeat = is_ack & ~ack_sgi & ~ack_drop & ack_spent;
    assign ack_sgi_do = is_ack & ack_sgi & ~ack_drop & ~cross_pending & ~ack_applied_q & ~sgi_turn;
    assign ack_on_standing = ack_current & standing_valid_q & ~standing_sgi_q & (standing_line_q == ack_line) & (standing_slot_q == ack_slot);
    assign spare_on_standing = standing_valid_q & ~standing_sgi_q & (standing_line_q == spare_line) & (standing_slot_q == spare_slot);
    assign ack_standing = ((ack_fast | ack_cross) & ack_on_standing) | ack_early
                        | (ack_sgi_do & ack_current & standing_valid_q & standing_sgi_q & (standing_slot_q[3:0] == ack_intid[3:0]));
    assign req_pop = ack_drop | ack_fast | ack_repeat | ack_early_head | ack_cross | ack_sgi_do | eoi_do | mask_do | residency_do;
    assign ack_waiting = is_ack & ~ack_drop & ~ack_sgi;
    assign eoi_sgi = eoi_do & (ack_intid[15:4] == 12'd0);
    assign sgi_level = prio_q[ack_intid[3:0]][4:1];

    // The acknowledge takes the SGI's priority as it stands now
    assign apr_from_ack = ack_tail | ack_sgi_do | (modify_now & modify_ack_q);
    assign apr_taken = apr_q | ((ack_tail | ack_sgi_do) ? 16'd1 << (ack_sgi_do ? sgi_level : tail_level) : 16'd0)
                     | ((modify_now & modify_ack_q) ? 16'd1 << cross_level : 16'd0);
    assign request_decide = (((eoi_do & ~eoi_sgi) | (mask_do & ~group_change)) & held_known & ~request_wait) | residency_do;
    assign request_held = ((eoi_do & ~eoi_sgi) | (mask_do & ~group_change)) & held_known & request_wait;

    // SGI events from the queue head and from the line bus. A queued one
    // leaves in a cycle without a request, so that no request decision meets
    // its change. One that a request has held for a cycle leaves in the next
    // cycle, and the requests that decide or act on the SGIs wait for that
    // cycle instead. A core that sends a request in every cycle would
    // otherwise hold its queue, and with the queue's credits the event port.
    logic head_sgi;
    logic sgi_take;
    logic sgi_turn_q;
    logic bus_sgi;
    logic load_sgi;
    logic op_now;
    logic [1:0] op_sgi_kind;
    logic [3:0] op_number;
    logic [6:0] op_sgi_config;

    assign head_sgi = head_usable & ~head_fence & (head_index == 7'(SGI_INDEX));
    assign head_drop = head_usable & ~head_fence & ~head_sgi & (head_index >= 7'(LINES));
    assign head_event = head_usable & ~head_fence & ~head_drop & ~head_sgi;
    assign sgi_take = head_sgi & (~req_valid | sgi_turn_q);
    assign sgi_turn = sgi_turn_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        sgi_turn_q <= 1'b0;
      else
        sgi_turn_q <= head_sgi & req_valid & ~sgi_turn_q;
    end
    assign event_pop = (modify_start & from_queue) | head_drop | sgi_take;

    assign bus_sgi = line_valid & (line_kind == LINE_EVENT) & (bus_event_kind != CHAIN_FENCE) & (bus_event_index == 7'(SGI_INDEX));
    assign load_sgi = line_valid & (line_kind == LINE_LOAD) & ~line_load;
    assign op_now = sgi_take | bus_sgi;
    assign op_sgi_kind = sgi_take ? head_kind : bus_event_kind;
    assign op_number = sgi_take ? head_slot[3:0] : bus_event_slot[3:0];
    assign op_sgi_config = sgi_take ? head_config : bus_event_config;

    // Next state of the flops
    always_comb begin
      pending_d = pending_q;
      active_d = active_q;
      group_d = group_q;
      enable_d = enable_q;
      for (int number = 0; number < 16; number++)
        prio_d[number] = prio_q[number];

      if (sgi_clear) begin
        pending_d = '0;
        active_d = '0;
        group_d = '0;
        enable_d = '0;
        for (int number = 0; number < 16; number++)
          prio_d[number] = 5'd0;
      end else if (load_sgi) begin
        for (int number = 0; number < 16; number++)
          {prio_d[number], pending_d[number], group_d[number], enable_d[number]} = line_data[number*8 +: 8];
        active_d = line_data[143:128];
      end else begin
        if (op_now) begin
          case (op_sgi_kind)
            CHAIN_SET: pending_d[op_number] = 1'b1;
            CHAIN_CLEAR: pending_d[op_number] = 1'b0;
            CHAIN_CONFIGURE: begin
              prio_d[op_number] = op_sgi_config[6:2];
              group_d[op_number] = op_sgi_config[1];
              enable_d[op_number] = op_sgi_config[0];
            end
            default: ;
          endcase
        end
        if (ack_sgi_do) begin
          pending_d[ack_intid[3:0]] = 1'b0;
          active_d[ack_intid[3:0]] = 1'b1;
        end
        if (eoi_sgi)
          active_d[ack_intid[3:0]] = 1'b0;
      end
    end

    // SGI best. A change of one SGI from the queue head or an end of
    // interrupt is ranked against the held best in its own cycle, because
    // no SGI that did not change can beat a current best. Anything else (a
    // clear, configure or acknowledge of the held best, new group enables,
    // the clear, load and line-bus events of a switch) marks the register
    // stale, and the next cycle searches the flops again. The queue head is
    // ranked as if it were an SGI event before its decode is known, so the
    // decode only selects the result and never reaches the 16-way minimum.
    logic sgi_write;
    logic sgi_change;
    logic best_hit;
    logic search_q;
    logic search_d;
    logic update_found;
    logic [4:0] update_prio;
    logic [3:0] update_number;
    logic [15:0] eligible_q;
    logic [16*5-1:0] prio_flat_q;
    logic search_found;
    logic [4:0] search_prio;
    logic [3:0] search_number;

    assign sgi_write = sgi_clear | load_sgi | op_now | ack_sgi_do | eoi_sgi;
    assign sgi_change = sgi_write | enables_change;
    assign best_hit = best_valid_q & ((sgi_take & (head_kind != CHAIN_SET) & (head_slot[3:0] == best_number_q))
                                    | (ack_sgi_do & (ack_intid[3:0] == best_number_q)));
    assign search_d = sgi_change & (search_q | best_hit | sgi_clear | load_sgi | bus_sgi | enables_change);
    assign sgi_owed = sgi_change | search_q;

    // Rank of each SGI against the held best, from flops: as it stands, once
    // set pending and once its active bit is cleared
    logic [15:0] below_held;
    logic [15:0] set_beats;
    logic [15:0] ended_beats;

    for (genvar number = 0; number < 16; number++) begin : g_rank
      logic open;
      assign below_held[number] = ~best_valid_q | ({prio_q[number], 4'(number)} < {best_prio_q, best_number_q});
      assign open = enable_q[number] & group_enable_q[group_q[number]] & below_held[number];
      assign set_beats[number] = open & ~active_q[number];
      assign ended_beats[number] = open & pending_q[number];
    end

    // Queue head against the held best
    logic [3:0] queued_number;
    logic configured_below;
    logic configured_beats;
    logic queued_beats;
    logic [4:0] queued_prio;

    assign queued_number = head_slot[3:0];
    assign configured_below = ~best_valid_q | ({head_config[6:2], queued_number} < {best_prio_q, best_number_q});
    assign configured_beats = pending_q[queued_number] & ~active_q[queued_number] & head_config[0] & group_enable_q[head_config[1]]
                            & configured_below;
    assign queued_beats = ((head_kind == CHAIN_SET) & set_beats[queued_number]) | ((head_kind == CHAIN_CONFIGURE) & configured_beats);
    assign queued_prio = (head_kind == CHAIN_CONFIGURE) ? head_config[6:2] : prio_q[queued_number];

    // End of interrupt against the held best
    logic [3:0] ended_number;

    assign ended_number = ack_intid[3:0];

    assign update_found = (sgi_take & queued_beats) | (eoi_sgi & ended_beats[ended_number]);
    assign update_prio = sgi_take ? queued_prio : prio_q[ended_number];
    assign update_number = sgi_take ? queued_number : ended_number;

    // Search of the flops. Eligibility has flops of its own, written with
    // the SGIs and the group enables, so the tree starts at a register.
    logic [15:0] eligible_d;

    for (genvar number = 0; number < 16; number++) begin : g_eligible
      assign eligible_d[number] = pending_d[number] & ~active_d[number] & enable_d[number] & group_enable_next[group_d[number]];
      assign prio_flat_q[number*5 +: 5] = prio_q[number];
    end

    vrd_quad_sgi_best u_sgi_best (
      .eligible(eligible_q),
      .prio(prio_flat_q),
      .found(search_found),
      .best_prio(search_prio),
      .number(search_number)
    );

    always_ff @(posedge clk) begin
      if (!rst_n)
        search_q <= 1'b0;
      else
        search_q <= search_d;
    end

    // Flops, loaded on any change and for a search. They take the enable,
    // not a gate of their own: each SGI's fields hold their value in most
    // changes, so synthesis gave them gates of their own behind such a
    // gate, two gating levels where the clock plan allows one, and the
    // outer gate drove 96 of them unbuffered (818 ps of slew and -242 ps
    // of setup at the final quad's tree stage). Synthesis now gates them
    // once, each by its own enable.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_q <= '0;
        active_q <= '0;
        group_q <= '0;
        enable_q <= '0;
        eligible_q <= '0;
        for (int number = 0; number < 16; number++)
          prio_q[number] <= 5'd0;
      end else if (sgi_change | search_q) begin
        pending_q <= pending_d;
        active_q <= active_d;
        group_q <= group_d;
        enable_q <= enable_d;
        eligible_q <= eligible_d;
        for (int number = 0; number < 16; number++)
          prio_q[number] <= prio_d[number];
      end
    end

    // SGI best. Its gate opens only to load, which keeps a hold path out of
    // the late update.
    logic sgi_best_clk;

    vrd_clock_gate u_sgi_best_gate (
      .clk(clk),
      .enable(~rst_n | search_q | update_found),
      .test_enable(scan_en),
      .gated_clk(sgi_best_clk)
    );

    always_ff @(posedge sgi_best_clk) begin
      if (!rst_n) begin
        best_valid_q <= 1'b0;
        best_prio_q <= 5'd0;
        best_number_q <= 4'd0;
      end else if (search_q) begin
        best_valid_q <= search_found;
        best_prio_q <= search_prio;
        best_number_q <= search_number;
      end else begin
        best_valid_q <= 1'b1;
        best_prio_q <= update_prio;
        best_number_q <= update_number;
      end
    end

    // Decision. A vLPI must beat the SGI best as well as the threshold, and
    // the SGI best is offered when no vLPI passes. An SGI offer that a change
    // in this cycle or a pending search would make stale leaves the offer
    // register as it is.
    logic [5:0] sgi_term;
    logic [5:0] vlpi_threshold;
    logic vlpi_pass;
    logic sgi_pass;
    logic offer_sgi;
    logic sgi_hold;
    logic sgi_stale;

    assign sgi_term = best_valid_q ? {1'b0, best_prio_q} : 6'd32;
    assign vlpi_threshold = (sgi_term < candidate_threshold) ? sgi_term : candidate_threshold;
    assign vlpi_pass = candidate_valid & ({1'b0, candidate_prio} < vlpi_threshold);
    assign sgi_pass = best_valid_q & ({1'b0, best_prio_q} < candidate_threshold);
    assign offer_sgi = ~vlpi_pass & sgi_pass;
    assign sgi_stale = sgi_change | search_q;
    assign sgi_hold = offer_sgi & sgi_stale;
    assign offerable = (vlpi_pass | (sgi_pass & ~sgi_stale)) & ~switching_q & ~residency_do & ~residency_held;
    assign same_as_standing = standing_valid_q & (offer_sgi ? (standing_sgi_q & (standing_slot_q[3:0] == best_number_q))
                                                           : (~standing_sgi_q & (standing_line_q == candidate_line) & (standing_slot_q == candidate_slot)));
    assign load_offer = decide_now & ~off_valid_q & offerable & ~same_as_standing;
    assign load_withdraw = decide_now & ~off_valid_q & ~offerable & standing_valid_q & ~sgi_hold;

    assign offer_word = offer_sgi ? {OFFER_OFFER, 12'd0, best_number_q, best_prio_q, group_q[best_number_q], 10'd0}
                                  : {OFFER_OFFER, 3'b001, 2'b00, candidate_line, candidate_slot, candidate_prio, candidate_group, 10'd0};
    assign withdraw_word = standing_sgi_q ? {OFFER_WITHDRAW, 12'd0, standing_slot_q[3:0], 5'd0, 1'b0, 10'd0}
                                          : {OFFER_WITHDRAW, 3'b001, 2'b00, standing_line_q, standing_slot_q, 5'd0, 1'b0, 10'd0};

    always_ff @(posedge clk) begin
      if (!rst_n)
        standing_sgi_q <= 1'b0;
      else if (off_taken)
        standing_sgi_q <= taken.intid[15:4] == 12'd0;
    end

    // Save at the clean, and a pending, enabled SGI counts for the doorbell
    for (genvar number = 0; number < 16; number++) begin : g_save
      assign sgi_state[number*8 +: 8] = {prio_q[number], pending_q[number], group_q[number], enable_q[number]};
    end
    assign sgi_state[143:128] = active_q;
    assign fence_candidate = (|summary_found) | (|(pending_q & enable_q));
  end

  // Outputs. The link also takes no request in the cycle after one in which
  // a crossed acknowledge waits for the port or an acknowledge of the row
  // buffer holds back a read-modify-write's write. Each crossed read then
  // comes no later than the acknowledge of the standing offer behind it,
  // because three crossed read-modify-writes in a row need more port cycles
  // than the 9-cycle bound leaves.
  assign block_next = ((switching_q | residency_do | fence_pop) & ~line_done) | (held_events_next > 'd2)
                    | cross_waiting | (ack_row & modify_valid_q);
  assign off_valid = off_valid_q;
  assign off_data = off_data_q;
  assign fence_request = head_fence & quiescent;
  assign outgoing_tag = outgoing_tag_q;
  assign incoming_tag = incoming_tag_q;
  assign res_valid = res_valid_q;
  assign res_payload = res_payload_q;
  assign group_enable = scan_groups_q;
  assign busy = write_back_q | staged_valid_q | event_ready_q | queue_not_empty | (credit_owed_q != 2'd0) | modify_valid_q | cross_valid_q | bus_event_valid_q | rescan_q | decide_q | off_valid_q | res_valid_q | (taken_q != 3'd0);

endmodule
