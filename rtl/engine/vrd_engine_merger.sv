// Pending merger: each entry holds the set and clear operations for one
// pending beat of a vPE that is not resident and does a read-modify-write of
// that beat under its own read ID, taking more events for the beat until its
// read data returns. At write issue the beat and its operations move to a
// tracker of the write ID and the entry is free again. A read of a beat waits
// for its tracker, and the load of a vPE ORs in the operations of both, so
// a tracker of the vPE being loaded is kept until every line is out.
module vrd_engine_merger
  import vrd_pkg::*;
#(
  parameter int ENTRIES = 8,
  parameter int OPS = 4,
  parameter int BEAT_W = LINE_W - 3,
  parameter bit FINAL = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Insert from the dispatcher; the search key is its queue head, which
  // becomes the inserted event two cycles later
  input  logic [7:0] search_vpe,
  input  logic [BEAT_W-1:0] search_beat,
  input  logic search_sgi,
  input  logic insert_valid,
  input  logic [7:0] insert_vpe,
  input  logic [35:0] insert_base,
  input  logic [LINE_W-1:0] insert_index,
  input  logic [4:0] insert_slot,
  input  logic insert_set,
  input  logic insert_sgi,
  input  logic insert_configure,
  input  logic [6:0] insert_config,
  output logic insert_ready,

  // Clean absorbs the operations of an outgoing beat, found in one cycle and
  // taken in the next
  input  logic absorb_find,
  input  logic [7:0] absorb_vpe,
  input  logic [BEAT_W-1:0] absorb_beat,
  input  logic absorb_take,
  input  logic [7:0] absorb_lines,
  output logic [OPS-1:0] absorb_op_valid,
  output logic [OPS-1:0] absorb_op_set,
  output logic [OPS-1:0][7:0] absorb_op_position,
  input  logic absorb_sgi,
  output logic [OPS-1:0] absorb_op_pending,
  output logic [OPS-1:0] absorb_op_config_valid,
  output logic [OPS-1:0][6:0] absorb_op_config,

  // Load looks up the operations of an incoming beat, trackers first
  input  logic [7:0] capture_vpe,
  input  logic [BEAT_W-1:0] capture_beat,
  output logic [2*OPS-1:0] capture_op_valid,
  output logic [2*OPS-1:0] capture_op_set,
  output logic [2*OPS-1:0][7:0] capture_op_position,
  input  logic capture_sgi,
  output logic [2*OPS-1:0] capture_op_pending,
  output logic [2*OPS-1:0] capture_op_config_valid,
  output logic [2*OPS-1:0][6:0] capture_op_config,

  // Switch in progress
  input  logic old_active,
  input  logic [7:0] old_vpe,
  input  logic [(1<<BEAT_W)-1:0] old_blocked,
  input  logic new_active,
  input  logic [7:0] new_vpe,
  input  logic release_new,
  output logic new_busy,
  output logic [(1<<BEAT_W)-1:0] new_writing,
  output logic [(1<<BEAT_W)-1:0][2:0] new_writing_tracker,
  input  logic old_sgi_blocked,
  output logic new_writing_sgi,
  output logic [2:0] new_writing_sgi_tracker,

  // Doorbell of an SGI merge, handed to the vPE table
  output logic doorbell_valid,
  output logic [7:0] doorbell_vpe,
  input  logic doorbell_ready,

  // Copy of every write's beat in the staging SRAM, a row per tracker
  output logic copy_request,
  input  logic copy_ready,
  output logic copy_write,
  output logic [5:0] copy_row,
  output logic [255:0] copy_data,

  // AXI read, IDs 8 to 15
  output logic read_valid,
  output logic [47:0] read_address,
  output logic [3:0] read_id,
  input  logic read_ready,
  input  logic r_valid,
  input  logic [3:0] r_id,
  input  logic [255:0] r_data,
  output logic r_room,

  // AXI write, IDs 8 to 15
  output logic write_valid,
  output logic [47:0] write_address,
  output logic [255:0] write_data,
  output logic [3:0] write_id,
  input  logic write_ready,
  input  logic b_valid,
  input  logic [3:0] b_id,

  output logic busy
);

  localparam int ENTRY_W = 3;

  typedef enum logic [2:0] {
    FREE,
    WAIT,
    READ,
    WRITE
  } state_t;

  // Entries
  state_t state [ENTRIES];
  logic [7:0] vpe [ENTRIES];
  logic [BEAT_W-1:0] beat [ENTRIES];
  logic [35:0] base [ENTRIES];
  logic [OPS-1:0] op_valid [ENTRIES];
  logic [OPS-1:0] op_set [ENTRIES];
  logic [OPS-1:0][7:0] op_position [ENTRIES];
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] sgi;
  logic [OPS-1:0] op_pending [ENTRIES];
  logic [OPS-1:0] op_config_valid [ENTRIES];
  logic [OPS-1:0][6:0] op_config [ENTRIES];

  // Write trackers
  logic [ENTRIES-1:0] tracker_valid;
  logic [ENTRIES-1:0] tracker_answered;
  logic [7:0] tracker_vpe [ENTRIES];
  logic [BEAT_W-1:0] tracker_beat [ENTRIES];
  logic [OPS-1:0] tracker_op_valid [ENTRIES];
  logic [OPS-1:0] tracker_op_set [ENTRIES];
  logic [OPS-1:0][7:0] tracker_op_position [ENTRIES];
  logic [ENTRIES-1:0] tracker_sgi;
  logic [OPS-1:0] tracker_op_pending [ENTRIES];
  logic [OPS-1:0] tracker_op_config_valid [ENTRIES];
  logic [OPS-1:0][6:0] tracker_op_config [ENTRIES];

  logic [BEAT_W-1:0] insert_beat;
  logic [7:0] insert_position;

  assign insert_beat = insert_index[LINE_W-1:3];
  assign insert_position = {insert_index[2:0], insert_slot};

  // Responses with the top ID bit set belong to the merger
  logic r_mine;
  logic [ENTRY_W-1:0] r_entry;
  logic b_mine;
  logic [ENTRY_W-1:0] b_tracker;

  assign r_mine = r_valid && r_id[3];
  assign r_entry = r_id[2:0];
  assign b_mine = b_valid && b_id[3];
  assign b_tracker = b_id[2:0];

  // Insert search, two cycles ahead of the insert. The first cycle finds the
  // entry of the queue head's beat, the second picks the operation slot for
  // the event then under lookup, and the insert only checks the found
  // entry's state again. Entries are allocated only by inserts, so the search
  // can go stale only toward an entry that has since left the merge window
  // or been freed, and both are checked.
  logic [ENTRIES-1:0] hit;
  logic found;
  logic [ENTRY_W-1:0] found_entry;
  logic first_hit;
  logic [ENTRY_W-1:0] first_entry;
  logic [OPS-1:0] same_op;
  logic [OPS-1:0] empty_op;
  logic [OPS-1:0] op_select;
  logic search_hit;
  logic [ENTRY_W-1:0] hit_entry;
  logic slot_open;
  logic [OPS-1:0] insert_op_select;

  always_comb begin
    hit = '0;
    found_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      hit[e] = state[e] != FREE && vpe[e] == search_vpe && beat[e] == search_beat && sgi[e] == search_sgi;
      if (hit[e])
        found_entry = ENTRY_W'(e);
    end
    found = |hit;
  end

  always_comb begin
    same_op = '0;
    empty_op = '0;
    for (int k = 0; k < OPS; k++) begin
      same_op[k] = op_valid[first_entry][k] && op_position[first_entry][k] == insert_position;
      empty_op[k] = !op_valid[first_entry][k];
    end
    op_select = '0;
    if (|same_op) begin
      op_select = same_op;
    end else begin
      for (int k = OPS - 1; k >= 0; k--) begin
        if (empty_op[k])
          op_select = OPS'(1) << k;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_hit <= 1'b0;
      first_entry <= '0;
      search_hit <= 1'b0;
      hit_entry <= '0;
      slot_open <= 1'b0;
      insert_op_select <= '0;
    end else begin
      first_hit <= found;
      first_entry <= found_entry;
      search_hit <= first_hit;
      hit_entry <= first_entry;
      slot_open <= |op_select;
      insert_op_select <= op_select;
    end
  end

  // A new entry whose beat has a write in flight waits for its response
  // (one answered in this very cycle no longer counts)
  logic blocked_at_insert;
  logic [ENTRY_W-1:0] blocker_at_insert;

  always_comb begin
    blocked_at_insert = 1'b0;
    blocker_at_insert = '0;
    for (int t = 0; t < ENTRIES; t++) begin
      if (tracker_valid[t] && !tracker_answered[t] && !(b_mine && b_tracker == ENTRY_W'(t))
          && tracker_vpe[t] == insert_vpe && tracker_beat[t] == insert_beat && tracker_sgi[t] == insert_sgi) begin
        blocked_at_insert = 1'b1;
        blocker_at_insert = ENTRY_W'(t);
      end
    end
  end

  // Insert decision: an entry takes more operations until its read data
  // arrives, and the absorb of a beat holds inserts off for its two cycles
  logic [ENTRIES-1:0] free;
  logic any_free;
  logic [ENTRY_W-1:0] free_entry;
  logic any_hit;
  logic merge_open;

  always_comb begin
    free_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      free[e] = state[e] == FREE;
      if (free[e])
        free_entry = ENTRY_W'(e);
    end
    any_free = |free;
  end

  assign any_hit = search_hit && state[hit_entry] != FREE;
  assign merge_open = (state[hit_entry] == WAIT || (state[hit_entry] == READ && !(r_mine && r_entry == hit_entry)))
                      && slot_open;
  assign insert_ready = !absorb_find && !absorb_take && (any_hit ? merge_open : any_free);

  // Absorb
  logic [ENTRIES-1:0] absorb_hit;
  logic [ENTRY_W-1:0] absorb_found;
  logic absorb_hit_q;
  logic [ENTRY_W-1:0] absorb_entry;
  logic [OPS-1:0] absorbed;

  always_comb begin
    absorb_found = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      absorb_hit[e] = state[e] == WAIT && vpe[e] == absorb_vpe && beat[e] == absorb_beat && sgi[e] == absorb_sgi;
      if (absorb_hit[e])
        absorb_found = ENTRY_W'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      absorb_hit_q <= 1'b0;
      absorb_entry <= '0;
    end else if (absorb_find) begin
      absorb_hit_q <= |absorb_hit;
      absorb_entry <= absorb_found;
    end
  end

  assign absorb_op_valid = absorb_hit_q ? op_valid[absorb_entry] : '0;
  assign absorb_op_set = op_set[absorb_entry];
  assign absorb_op_position = op_position[absorb_entry];
  assign absorb_op_pending = op_pending[absorb_entry];
  assign absorb_op_config_valid = op_config_valid[absorb_entry];
  assign absorb_op_config = op_config[absorb_entry];

  always_comb begin
    for (int k = 0; k < OPS; k++)
      absorbed[k] = absorb_op_valid[k] && absorb_lines[absorb_op_position[k][7:5]];
  end

  // Capture
  logic [ENTRIES-1:0] capture_hit;
  logic [ENTRY_W-1:0] capture_entry;
  logic [ENTRIES-1:0] capture_tracker_hit;
  logic [ENTRY_W-1:0] capture_tracker;

  always_comb begin
    capture_entry = '0;
    capture_tracker = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      capture_hit[e] = state[e] != FREE && vpe[e] == capture_vpe && beat[e] == capture_beat && sgi[e] == capture_sgi;
      capture_tracker_hit[e] = tracker_valid[e] && tracker_vpe[e] == capture_vpe && tracker_beat[e] == capture_beat
                               && tracker_sgi[e] == capture_sgi;
      if (capture_hit[e])
        capture_entry = ENTRY_W'(e);
      if (capture_tracker_hit[e])
        capture_tracker = ENTRY_W'(e);
    end
  end

  assign capture_op_valid[OPS-1:0] = (|capture_tracker_hit) ? tracker_op_valid[capture_tracker] : '0;
  assign capture_op_set[OPS-1:0] = tracker_op_set[capture_tracker];
  assign capture_op_position[OPS-1:0] = tracker_op_position[capture_tracker];
  assign capture_op_valid[2*OPS-1:OPS] = (|capture_hit) ? op_valid[capture_entry] : '0;
  assign capture_op_set[2*OPS-1:OPS] = op_set[capture_entry];
  assign capture_op_position[2*OPS-1:OPS] = op_position[capture_entry];
  assign capture_op_pending = {op_pending[capture_entry], tracker_op_pending[capture_tracker]};
  assign capture_op_config_valid = {op_config_valid[capture_entry], tracker_op_config_valid[capture_tracker]};
  assign capture_op_config = {op_config[capture_entry], tracker_op_config[capture_tracker]};

  // Read issue: the lowest waiting entry that is not held back
  logic [ENTRIES-1:0] eligible;
  logic [ENTRY_W-1:0] read_entry;

  always_comb begin
    read_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      eligible[e] = state[e] == WAIT
                    && !blocked[e]
                    && !(old_active && vpe[e] == old_vpe && (sgi[e] ? old_sgi_blocked : old_blocked[beat[e]]))
                    && !(new_active && vpe[e] == new_vpe);
      if (eligible[e])
        read_entry = ENTRY_W'(e);
    end
  end

  assign read_valid = |eligible;
  assign read_address = {base[read_entry], sgi[read_entry] ? 4'h9 : 4'h8, 3'(beat[read_entry]), 5'd0};
  assign read_id = {1'b1, read_entry};

  // Write buffer, two beats. A beat is stored with its entry's operations as
  // it arrives and merged in place the next cycle.
  logic [255:0] buffer_data [2];
  logic [ENTRY_W-1:0] buffer_entry [2];
  logic [OPS-1:0] buffer_op_valid [2];
  logic [OPS-1:0] buffer_op_set [2];
  logic [OPS-1:0][7:0] buffer_op_position [2];
  logic [1:0] buffer_sgi;
  logic [1:0] buffer_ring;
  logic [OPS-1:0] buffer_op_pending [2];
  logic [OPS-1:0] buffer_op_config_valid [2];
  logic [OPS-1:0][6:0] buffer_op_config [2];
  logic buffer_head;
  logic buffer_tail;
  logic [1:0] buffer_count;
  logic buffer_pop;
  logic merge_pending;
  logic merge_slot;

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic fill;
    logic merge;
    logic buffer_enable;
    logic [255:0] stored_data;
    logic [255:0] merged;
    logic [255:0] pending_merged;
    logic [ENTRY_W-1:0] stored_entry;
    logic [OPS-1:0] stored_op_valid;
    logic [OPS-1:0] stored_op_set;
    logic [OPS-1:0][7:0] stored_op_position;

    assign fill = r_mine && buffer_tail == 1'(i);
    assign merge = merge_pending && merge_slot == 1'(i);

    vrd_engine_beat_ops #(
      .OPS(OPS)
    ) u_merge (
      .beat_in(stored_data),
      .op_valid(stored_op_valid),
      .op_set(stored_op_set),
      .op_position(stored_op_position),
      .line_mask(8'hff),
      .beat_out(pending_merged)
    );

    assign buffer_enable = fill || merge || !rst_n;

    // SGI beat of the final revision. The merge also notes whether it makes
    // an SGI pending and enabled, for the doorbell at write issue.
    if (FINAL) begin : g_sgi
      logic stored_sgi;
      logic stored_ring;
      logic [OPS-1:0] stored_op_pending;
      logic [OPS-1:0] stored_op_config_valid;
      logic [OPS-1:0][6:0] stored_op_config;
      logic [OPS-1:0][3:0] stored_op_number;
      logic [255:0] sgi_merged;
      logic raised;

      for (genvar k = 0; k < OPS; k++) begin : g_number
        assign stored_op_number[k] = stored_op_position[k][3:0];
      end

      vrd_engine_sgi_ops #(
        .OPS(OPS)
      ) u_sgi_merge (
        .beat_in(stored_data),
        .op_valid(stored_op_valid),
        .op_pending(stored_op_pending),
        .op_set(stored_op_set),
        .op_number(stored_op_number),
        .op_config_valid(stored_op_config_valid),
        .op_config(stored_op_config),
        .enable(1'b1),
        .beat_out(sgi_merged),
        .raised(raised)
      );

      always_ff @(posedge clk) begin
        if (buffer_enable) begin
          if (fill) begin
            stored_sgi <= sgi[r_entry];
            stored_ring <= 1'b0;
            stored_op_pending <= op_pending[r_entry];
            stored_op_config_valid <= op_config_valid[r_entry];
            stored_op_config <= op_config[r_entry];
          end else begin
            stored_ring <= stored_sgi && raised && rst_n;
          end
        end
      end

      assign merged = stored_sgi ? sgi_merged : pending_merged;
      assign buffer_sgi[i] = stored_sgi;
      assign buffer_ring[i] = stored_ring;
      assign buffer_op_pending[i] = stored_op_pending;
      assign buffer_op_config_valid[i] = stored_op_config_valid;
      assign buffer_op_config[i] = stored_op_config;
    end else begin : g_base
      assign merged = pending_merged;
      assign buffer_sgi[i] = 1'b0;
      assign buffer_ring[i] = 1'b0;
      assign buffer_op_pending[i] = '1;
      assign buffer_op_config_valid[i] = '0;
      assign buffer_op_config[i] = '0;
    end

    always_ff @(posedge clk) begin
      if (buffer_enable) begin
        if (fill) begin
          stored_data <= r_data;
          stored_entry <= r_entry;
          stored_op_valid <= op_valid[r_entry];
          stored_op_set <= op_set[r_entry];
          stored_op_position <= op_position[r_entry];
        end else begin
          stored_data <= merged;
        end
      end
    end

    assign buffer_data[i] = stored_data;
    assign buffer_entry[i] = stored_entry;
    assign buffer_op_valid[i] = stored_op_valid;
    assign buffer_op_set[i] = stored_op_set;
    assign buffer_op_position[i] = stored_op_position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      buffer_count <= '0;
      merge_pending <= 1'b0;
      merge_slot <= 1'b0;
    end else begin
      if (r_mine)
        buffer_tail <= !buffer_tail;
      if (buffer_pop)
        buffer_head <= !buffer_head;
      buffer_count <= buffer_count + 2'(r_mine) - 2'(buffer_pop);
      merge_pending <= r_mine;
      merge_slot <= buffer_tail;
    end
  end

  // Room is judged before the pop, so at most two beats are ever in flight
  assign r_room = (buffer_count + 2'(r_mine)) == 2'd0;

  // Write issue takes a free tracker
  logic [ENTRY_W-1:0] tracker_free;
  logic any_tracker_free;
  logic [ENTRY_W-1:0] write_entry;

  always_comb begin
    tracker_free = '0;
    for (int t = ENTRIES - 1; t >= 0; t--) begin
      if (!tracker_valid[t])
        tracker_free = ENTRY_W'(t);
    end
  end

  assign any_tracker_free = tracker_valid != '1;
  assign write_entry = buffer_entry[buffer_head];
  // A merge of the vPE being loaded writes nothing. The load applies its
  // operations and the vPE's next clean writes them to memory, so the end of
  // the load waits for no write that would go out during it. The beat still
  // leaves the buffer, and its operations move to a tracker that is answered
  // at once and kept for the load's captures.
  logic write_for_new;
  logic doorbell_wait;

  assign write_for_new = new_active && vpe[write_entry] == new_vpe;
  // A write goes out only in a cycle in which the staging SRAM takes its
  // copy, so the load of a vPE never waits for a write's response
  assign copy_request = buffer_count != 2'd0 && any_tracker_free && !(merge_pending && merge_slot == buffer_head)
                        && !doorbell_wait;
  assign write_valid = copy_request && copy_ready && !write_for_new;
  assign write_id = {1'b1, tracker_free};
  assign write_address = {base[write_entry], buffer_sgi[buffer_head] ? 4'h9 : 4'h8, 3'(beat[write_entry]), 5'd0};
  assign buffer_pop = copy_request && copy_ready && (write_for_new || write_ready);

  assign write_data = buffer_data[buffer_head];
  assign copy_write = buffer_pop;
  assign copy_row = {3'b111, tracker_free};
  assign copy_data = buffer_data[buffer_head];

  // An SGI write that raises the doorbell hands it to the table as it goes
  // out. One doorbell is held at a time, so a second such write waits. A
  // merge of the vPE being loaded rings nothing, and a held doorbell of that
  // vPE is dropped, because the load applies the merge's operations.
  // The switch's table request goes ahead of the held doorbell and clears
  // the sent bit, which the doorbell would otherwise set again.

  if (FINAL) begin : g_doorbell
    logic owed;
    logic [7:0] owed_vpe;

    assign doorbell_wait = buffer_ring[buffer_head] && owed;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed <= 1'b0;
        owed_vpe <= '0;
      end else if (buffer_pop && buffer_ring[buffer_head] && !write_for_new) begin
        owed <= 1'b1;
        owed_vpe <= vpe[write_entry];
      end else if (doorbell_ready || (new_active && owed_vpe == new_vpe)) begin
        owed <= 1'b0;
      end
    end

    assign doorbell_valid = owed;
    assign doorbell_vpe = owed_vpe;
  end else begin : g_no_doorbell
    assign doorbell_wait = 1'b0;
    assign doorbell_valid = 1'b0;
    assign doorbell_vpe = '0;
  end

  // Trackers
  for (genvar t = 0; t < ENTRIES; t++) begin : g_tracker
    logic tracker_clk;
    logic take;
    logic answer;
    logic [7:0] stored_vpe;
    logic [BEAT_W-1:0] stored_beat;
    logic [OPS-1:0] stored_op_valid;
    logic [OPS-1:0] stored_op_set;
    logic [OPS-1:0][7:0] stored_op_position;

    assign take = buffer_pop && tracker_free == ENTRY_W'(t);
    assign answer = b_mine && b_tracker == ENTRY_W'(t);

    vrd_clock_gate u_gate (
      .clk(clk),
      .enable(take || !rst_n),
      .test_enable(scan_en),
      .gated_clk(tracker_clk)
    );

    always_ff @(posedge tracker_clk) begin
      stored_vpe <= vpe[write_entry];
      stored_beat <= beat[write_entry];
      stored_op_valid <= buffer_op_valid[buffer_head];
      stored_op_set <= buffer_op_set[buffer_head];
      stored_op_position <= buffer_op_position[buffer_head];
    end

    assign tracker_vpe[t] = stored_vpe;
    assign tracker_beat[t] = stored_beat;
    assign tracker_op_valid[t] = stored_op_valid;
    assign tracker_op_set[t] = stored_op_set;
    assign tracker_op_position[t] = stored_op_position;

    if (FINAL) begin : g_sgi
      logic stored_sgi;
      logic [OPS-1:0] stored_op_pending;
      logic [OPS-1:0] stored_op_config_valid;
      logic [OPS-1:0][6:0] stored_op_config;

      always_ff @(posedge tracker_clk) begin
        stored_sgi <= buffer_sgi[buffer_head];
        stored_op_pending <= buffer_op_pending[buffer_head];
        stored_op_config_valid <= buffer_op_config_valid[buffer_head];
        stored_op_config <= buffer_op_config[buffer_head];
      end

      assign tracker_sgi[t] = stored_sgi;
      assign tracker_op_pending[t] = stored_op_pending;
      assign tracker_op_config_valid[t] = stored_op_config_valid;
      assign tracker_op_config[t] = stored_op_config;
    end else begin : g_base
      assign tracker_sgi[t] = 1'b0;
      assign tracker_op_pending[t] = '1;
      assign tracker_op_config_valid[t] = '0;
      assign tracker_op_config[t] = '0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tracker_valid[t] <= 1'b0;
        tracker_answered[t] <= 1'b0;
      end else if (take) begin
        tracker_valid[t] <= 1'b1;
        tracker_answered[t] <= write_for_new;
      end else if (answer) begin
        tracker_answered[t] <= 1'b1;
        if (!(new_active && stored_vpe == new_vpe))
          tracker_valid[t] <= 1'b0;
      end else if (release_new && tracker_answered[t]) begin
        tracker_valid[t] <= 1'b0;
      end
    end
  end

  // Entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic allocate;
    logic add;
    logic absorb_here;
    logic key_clk;
    logic op_enable;
    logic [OPS-1:0] absorbed_left;
    logic [7:0] stored_vpe;
    logic [BEAT_W-1:0] stored_beat;
    logic [35:0] stored_base;
    logic [OPS-1:0] stored_valid;
    logic [OPS-1:0] stored_set;
    logic [OPS-1:0][7:0] stored_position;
    state_t stored_state;
    logic [ENTRY_W-1:0] blocker;

    assign allocate = insert_valid && insert_ready && !any_hit && free_entry == ENTRY_W'(e);
    assign add = insert_valid && insert_ready && any_hit && hit_entry == ENTRY_W'(e);
    assign absorb_here = absorb_take && absorb_hit_q && absorb_entry == ENTRY_W'(e);
    assign absorbed_left = stored_valid & ~absorbed;

    vrd_clock_gate u_key_gate (
      .clk(clk),
      .enable(allocate || !rst_n),
      .test_enable(scan_en),
      .gated_clk(key_clk)
    );

    always_ff @(posedge key_clk) begin
      stored_vpe <= insert_vpe;
      stored_beat <= insert_beat;
      stored_base <= insert_base;
      blocker <= blocker_at_insert;
    end

    assign vpe[e] = stored_vpe;
    assign beat[e] = stored_beat;
    assign base[e] = stored_base;
    assign op_valid[e] = stored_valid;
    assign op_set[e] = stored_set;
    assign op_position[e] = stored_position;
    assign state[e] = stored_state;

    // SGI slot fields: the latest pending change and the latest
    // configuration of one SGI
    if (FINAL) begin : g_sgi
      logic stored_sgi;
      logic [OPS-1:0] stored_pending;
      logic [OPS-1:0] stored_config_valid;
      logic [OPS-1:0][6:0] stored_config;

      always_ff @(posedge key_clk) begin
        stored_sgi <= insert_sgi;
      end

      always_ff @(posedge clk) begin
        if (op_enable) begin
          if (!rst_n) begin
            stored_pending <= '0;
            stored_config_valid <= '0;
          end else if (allocate) begin
            stored_pending <= OPS'(!insert_configure);
            stored_config_valid <= OPS'(insert_configure);
            stored_config <= {OPS{insert_config}};
          end else if (add) begin
            for (int k = 0; k < OPS; k++) begin
              if (insert_op_select[k]) begin
                if (!stored_valid[k]) begin
                  stored_pending[k] <= !insert_configure;
                  stored_config_valid[k] <= insert_configure;
                end else if (insert_configure) begin
                  stored_config_valid[k] <= 1'b1;
                end else begin
                  stored_pending[k] <= 1'b1;
                end
                if (insert_configure)
                  stored_config[k] <= insert_config;
              end
            end
          end
        end
      end

      assign sgi[e] = stored_sgi;
      assign op_pending[e] = stored_pending;
      assign op_config_valid[e] = stored_config_valid;
      assign op_config[e] = stored_config;
    end else begin : g_base
      assign sgi[e] = 1'b0;
      assign op_pending[e] = '1;
      assign op_config_valid[e] = '0;
      assign op_config[e] = '0;
    end

    assign op_enable = allocate || add || absorb_here || !rst_n;

    always_ff @(posedge clk) begin
      if (op_enable) begin
        if (!rst_n) begin
          stored_valid <= '0;
        end else if (allocate) begin
          stored_valid <= OPS'(1);
          stored_set <= OPS'(insert_set);
          stored_position <= {OPS{insert_position}};
        end else if (add) begin
          for (int k = 0; k < OPS; k++) begin
            if (insert_op_select[k]) begin
              stored_valid[k] <= 1'b1;
              if (!insert_configure)
                stored_set[k] <= insert_set;
              stored_position[k] <= insert_position;
            end
          end
        end else begin
          stored_valid <= absorbed_left;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        blocked[e] <= 1'b0;
      else if (allocate)
        blocked[e] <= blocked_at_insert;
      else if (b_mine && b_tracker == blocker)
        blocked[e] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stored_state <= FREE;
      end else begin
        case (stored_state)
          FREE: begin
            if (allocate)
              stored_state <= WAIT;
          end
          WAIT: begin
            if (absorb_here && absorbed_left == '0)
              stored_state <= FREE;
            else if (release_new && stored_vpe == new_vpe)
              stored_state <= FREE;
            else if (read_valid && read_ready && read_entry == ENTRY_W'(e))
              stored_state <= READ;
          end
          READ: begin
            if (r_mine && r_entry == ENTRY_W'(e))
              stored_state <= WRITE;
          end
          default: begin
            if (buffer_pop && write_entry == ENTRY_W'(e))
              stored_state <= FREE;
          end
        endcase
      end
    end
  end

  // Beats of the incoming vPE with a write in flight, registered. Only writes
  // issued before the switch started can be in flight when the load reaches
  // their beat.
  logic [(1<<BEAT_W)-1:0] writing;
  logic [(1<<BEAT_W)-1:0][2:0] writing_tracker;

  always_comb begin
    writing = '0;
    writing_tracker = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (tracker_valid[e] && !tracker_answered[e] && tracker_vpe[e] == new_vpe && !tracker_sgi[e]) begin
        writing[tracker_beat[e]] = 1'b1;
        writing_tracker[tracker_beat[e]] = 3'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_writing <= '0;
      new_writing_tracker <= '0;
    end else begin
      new_writing <= writing;
      new_writing_tracker <= writing_tracker;
    end
  end

  // The same for the SGI beat
  if (FINAL) begin : g_sgi_writing
    logic writing_sgi;
    logic [2:0] writing_sgi_tracker;

    always_comb begin
      writing_sgi = 1'b0;
      writing_sgi_tracker = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (tracker_valid[e] && !tracker_answered[e] && tracker_vpe[e] == new_vpe && tracker_sgi[e]) begin
          writing_sgi = 1'b1;
          writing_sgi_tracker = 3'(e);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        new_writing_sgi <= 1'b0;
        new_writing_sgi_tracker <= '0;
      end else begin
        new_writing_sgi <= writing_sgi;
        new_writing_sgi_tracker <= writing_sgi_tracker;
      end
    end
  end else begin : g_base_writing
    assign new_writing_sgi = 1'b0;
    assign new_writing_sgi_tracker = '0;
  end

  // The load ends only when no entry of its vPE is reading or writing and
  // every write of that vPE is answered, and the entries still waiting are
  // freed then. The vPE's next clean write of a beat can therefore never be
  // outstanding together with a merger write of that beat, which AXI would
  // not order against it because the IDs differ.
  always_comb begin
    new_busy = 1'b0;
    busy = buffer_count != 2'd0 || tracker_valid != '0 || merge_pending || doorbell_valid;
    for (int e = 0; e < ENTRIES; e++) begin
      if (vpe[e] == new_vpe && (state[e] == READ || state[e] == WRITE))
        new_busy = 1'b1;
      if (tracker_valid[e] && !tracker_answered[e] && tracker_vpe[e] == new_vpe)
        new_busy = 1'b1;
      if (state[e] != FREE)
        busy = 1'b1;
    end
  end

endmodule
