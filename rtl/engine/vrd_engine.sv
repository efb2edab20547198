// Table engine partition: context switches of one core at a time, merging of
// events for vPEs that are not resident into their memory areas, and the vPE
// table. Input registers, the reset register and the wake logic run on the
// trunk clock, and everything else runs behind a root clock gate that closes
// when the engine has nothing queued, in flight or switching.
module vrd_engine
  import vrd_pkg::*;
#(
  parameter string REVISION = vrd_pkg::REVISION
) (
  input  logic mesh_clk,
  input  logic mesh_rst_n,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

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

  // Line bus and clean responses
  output logic line_valid,
  output logic [3:0] line_core,
  output logic [6:0] line_index,
  output logic [1:0] line_kind,
  output logic [255:0] line_data,
  input  logic rsp_valid,
  input  logic [3:0] rsp_core,
  input  logic [2:0] rsp_kind,
  input  logic [31:0] rsp_payload,

  // Engine event stream
  input  logic ctl_evt_valid,
  input  logic [7:0] ctl_evt_vpe,
  input  logic [1:0] ctl_evt_kind,
  input  logic [6:0] ctl_evt_index,
  input  logic [4:0] ctl_evt_slot,
  input  logic [7:0] ctl_evt_config,
  output logic ctl_evt_credit,

  // Switch control
  input  logic ctl_sw_valid,
  input  logic [3:0] ctl_sw_core,
  input  logic ctl_sw_old_valid,
  input  logic [7:0] ctl_sw_old_vpe,
  input  logic ctl_sw_new_valid,
  input  logic [7:0] ctl_sw_new_vpe,
  output logic ctl_sw_loaded,
  output logic ctl_sw_done,

  // Doorbells, table access and counters
  output logic ctl_dbl_valid,
  output logic [7:0] ctl_dbl_vpe,
  input  logic ctl_tbl_req_valid,
  output logic ctl_tbl_req_ready,
  input  logic ctl_tbl_req_write,
  input  logic [7:0] ctl_tbl_req_vpe,
  input  logic [63:0] ctl_tbl_req_data,
  output logic ctl_tbl_rsp_valid,
  output logic [63:0] ctl_tbl_rsp_data,
  output logic [1:0] ctl_axi_error,
  output logic ctl_drop
);

  localparam int OPS = 4;
  localparam int MERGE_ENTRIES = 8;
  localparam int SWITCH_DEPTH = 8;
  localparam int BEAT_W = LINE_W - 3;
  localparam bit FINAL = REVISION == "final";

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // Reset register and root clock gate
  logic rst_n;
  logic clk;
  logic root_enable;
  logic wake;
  logic busy;

  always_ff @(posedge mesh_clk) begin
    rst_n <= mesh_rst_n;
  end

  assign root_enable = !rst_n || wake || busy;

  vrd_clock_gate u_root_gate (
    .clk(mesh_clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clk(clk)
  );

  // Event queue
  logic queue_wake;
  logic queue_busy;
  logic head_valid;
  engine_event_t head;
  logic head_pop;
  logic bus_start;
  logic switch_new_valid;
  logic [7:0] switch_new_vpe;

  vrd_engine_event_queue u_queue (
    .clk(clk),
    .clk_trunk(mesh_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .evt_valid(ctl_evt_valid),
    .evt_vpe(ctl_evt_vpe),
    .evt_kind(ctl_evt_kind),
    .evt_index(ctl_evt_index),
    .evt_slot(ctl_evt_slot),
    .evt_config(ctl_evt_config),
    .evt_credit(ctl_evt_credit),
    .head_valid(head_valid),
    .head(head),
    .head_pop(head_pop),
    .wake(queue_wake),
    .busy(queue_busy)
  );

  // Dispatcher
  logic switch_events;
  logic fence;
  logic fifo_push;
  logic fifo_full;
  logic dispatch_lookup;
  logic dispatch_req_valid;
  logic dispatch_req_doorbell;
  logic dispatch_req_ready;
  logic dispatch_rsp_valid;
  vpe_entry_t table_entry;
  logic merge_valid;
  logic [35:0] merge_base;
  logic merge_ready;
  logic dispatch_busy;
  engine_event_t current;

  vrd_engine_dispatch #(
    .FINAL(FINAL)
  ) u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head(head),
    .head_pop(head_pop),
    .switch_events(switch_events),
    .switch_new_valid(switch_new_valid),
    .switch_new_vpe(switch_new_vpe),
    .current(current),
    .fence(fence),
    .fifo_push(fifo_push),
    .fifo_full(fifo_full),
    .lookup_busy(dispatch_lookup),
    .table_req_valid(dispatch_req_valid),
    .table_req_doorbell(dispatch_req_doorbell),
    .table_req_ready(dispatch_req_ready),
    .table_rsp_valid(dispatch_rsp_valid),
    .table_rsp_entry(table_entry),
    .merge_valid(merge_valid),
    .merge_base(merge_base),
    .merge_ready(merge_ready),
    .ctl_drop(ctl_drop),
    .busy(dispatch_busy)
  );

  // vPE table
  logic switch_req_valid;
  logic [7:0] switch_req_vpe;
  logic switch_req_clear_sent;
  logic switch_req_doorbell;
  logic switch_req_ready;
  logic switch_rsp_valid;
  logic table_wake;
  logic table_busy;
  logic doorbell_valid;
  logic [7:0] doorbell_vpe;
  logic doorbell_ready;

  vrd_engine_table u_table (
    .clk(clk),
    .clk_trunk(mesh_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .switch_req_valid(switch_req_valid),
    .switch_req_vpe(switch_req_vpe),
    .switch_req_clear_sent(switch_req_clear_sent),
    .switch_req_doorbell(switch_req_doorbell),
    .switch_req_ready(switch_req_ready),
    .switch_rsp_valid(switch_rsp_valid),
    .dispatch_req_valid(dispatch_req_valid),
    .dispatch_req_vpe(head.vpe),
    .dispatch_req_doorbell(dispatch_req_doorbell),
    .dispatch_req_ready(dispatch_req_ready),
    .dispatch_rsp_valid(dispatch_rsp_valid),
    .merge_req_valid(doorbell_valid),
    .merge_req_vpe(doorbell_vpe),
    .merge_req_ready(doorbell_ready),
    .rsp_entry(table_entry),
    .ctl_tbl_req_valid(ctl_tbl_req_valid),
    .ctl_tbl_req_ready(ctl_tbl_req_ready),
    .ctl_tbl_req_write(ctl_tbl_req_write),
    .ctl_tbl_req_vpe(ctl_tbl_req_vpe),
    .ctl_tbl_req_data(ctl_tbl_req_data),
    .ctl_tbl_rsp_valid(ctl_tbl_rsp_valid),
    .ctl_tbl_rsp_data(ctl_tbl_rsp_data),
    .ctl_dbl_valid(ctl_dbl_valid),
    .ctl_dbl_vpe(ctl_dbl_vpe),
    .wake(table_wake),
    .busy(table_busy)
  );

  // Merger of pending beats and, in the final revision, SGI beats
  logic search_sgi;
  logic insert_sgi;
  logic insert_configure;
  logic absorb_sgi;
  logic [OPS-1:0] absorb_op_pending;
  logic [OPS-1:0] absorb_op_config_valid;
  logic [OPS-1:0][6:0] absorb_op_config;
  logic capture_sgi;
  logic [2*OPS-1:0] capture_op_pending;
  logic [2*OPS-1:0] capture_op_config_valid;
  logic [2*OPS-1:0][6:0] capture_op_config;
  logic old_sgi_blocked;
  logic merger_new_writing_sgi;
  logic [2:0] merger_new_writing_sgi_tracker;
  logic absorb_find;
  logic [7:0] absorb_vpe;
  logic [BEAT_W-1:0] absorb_beat;
  logic absorb_take;
  logic [7:0] absorb_lines;
  logic [OPS-1:0] absorb_op_valid;
  logic [OPS-1:0] absorb_op_set;
  logic [OPS-1:0][7:0] absorb_op_position;
  logic [BEAT_W-1:0] capture_beat;
  logic [2*OPS-1:0] capture_op_valid;
  logic [2*OPS-1:0] capture_op_set;
  logic [2*OPS-1:0][7:0] capture_op_position;
  logic old_active;
  logic [7:0] old_vpe;
  logic [(1<<BEAT_W)-1:0] old_blocked;
  logic new_active;
  logic release_new;
  logic merger_new_busy;
  logic [(1<<BEAT_W)-1:0] merger_new_writing;
  logic [(1<<BEAT_W)-1:0][2:0] merger_new_writing_tracker;
  logic copy_request;
  logic copy_ready;
  logic copy_write;
  logic [5:0] copy_row;
  logic [255:0] copy_data;
  logic fill_read;
  logic [5:0] fill_row;
  logic fill_grant;
  logic [255:0] staged_data;
  logic merge_read_valid;
  logic [47:0] merge_read_address;
  logic [3:0] merge_read_id;
  logic merge_read_ready;
  logic merge_write_valid;
  logic [47:0] merge_write_address;
  logic [255:0] merge_write_data;
  logic [3:0] merge_write_id;
  logic merge_write_ready;
  logic merge_r_room;
  logic r_valid;
  logic [3:0] r_id;
  logic [255:0] r_data;
  logic b_valid;
  logic [3:0] b_id;
  logic merger_busy;

  if (FINAL) begin : g_sgi
    assign search_sgi = head.index == 7'(SGI_INDEX);
    assign insert_sgi = current.index == 7'(SGI_INDEX);
    assign insert_configure = current.kind == CHAIN_CONFIGURE;
  end else begin : g_base
    assign search_sgi = 1'b0;
    assign insert_sgi = 1'b0;
    assign insert_configure = 1'b0;
  end

  vrd_engine_merger #(
    .ENTRIES(MERGE_ENTRIES),
    .OPS(OPS),
    .BEAT_W(BEAT_W),
    .FINAL(FINAL)
  ) u_merger (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .search_vpe(head.vpe),
    .search_beat(head.index[LINE_W-1:3]),
    .search_sgi(search_sgi),
    .insert_valid(merge_valid),
    .insert_vpe(current.vpe),
    .insert_base(merge_base),
    .insert_index(current.index[LINE_W-1:0]),
    .insert_slot(current.slot),
    .insert_set(current.kind == CHAIN_SET),
    .insert_sgi(insert_sgi),
    .insert_configure(insert_configure),
    .insert_config({current.config_byte[7:3], current.config_byte[1:0]}),
    .insert_ready(merge_ready),
    .absorb_find(absorb_find),
    .absorb_vpe(absorb_vpe),
    .absorb_beat(absorb_beat),
    .absorb_take(absorb_take),
    .absorb_lines(absorb_lines),
    .absorb_op_valid(absorb_op_valid),
    .absorb_op_set(absorb_op_set),
    .absorb_op_position(absorb_op_position),
    .absorb_sgi(absorb_sgi),
    .absorb_op_pending(absorb_op_pending),
    .absorb_op_config_valid(absorb_op_config_valid),
    .absorb_op_config(absorb_op_config),
    .capture_vpe(switch_new_vpe),
    .capture_beat(capture_beat),
    .capture_op_valid(capture_op_valid),
    .capture_op_set(capture_op_set),
    .capture_op_position(capture_op_position),
    .capture_sgi(capture_sgi),
    .capture_op_pending(capture_op_pending),
    .capture_op_config_valid(capture_op_config_valid),
    .capture_op_config(capture_op_config),
    .old_active(old_active),
    .old_vpe(old_vpe),
    .old_blocked(old_blocked),
    .new_active(new_active),
    .new_vpe(switch_new_vpe),
    .release_new(release_new),
    .new_busy(merger_new_busy),
    .new_writing(merger_new_writing),
    .new_writing_tracker(merger_new_writing_tracker),
    .old_sgi_blocked(old_sgi_blocked),
    .new_writing_sgi(merger_new_writing_sgi),
    .new_writing_sgi_tracker(merger_new_writing_sgi_tracker),
    .doorbell_valid(doorbell_valid),
    .doorbell_vpe(doorbell_vpe),
    .doorbell_ready(doorbell_ready),
    .copy_request(copy_request),
    .copy_ready(copy_ready),
    .copy_write(copy_write),
    .copy_row(copy_row),
    .copy_data(copy_data),
    .read_valid(merge_read_valid),
    .read_address(merge_read_address),
    .read_id(merge_read_id),
    .read_ready(merge_read_ready),
    .r_valid(r_valid),
    .r_id(r_id),
    .r_data(r_data),
    .r_room(merge_r_room),
    .write_valid(merge_write_valid),
    .write_address(merge_write_address),
    .write_data(merge_write_data),
    .write_id(merge_write_id),
    .write_ready(merge_write_ready),
    .b_valid(b_valid),
    .b_id(b_id),
    .busy(merger_busy)
  );

  // Switch sequencer
  logic load_read_valid;
  logic [47:0] load_read_address;
  logic [7:0] load_read_length;
  logic load_read_ready;
  logic clean_write_valid;
  logic [47:0] clean_write_address;
  logic [255:0] clean_write_data;
  logic [31:0] clean_write_strobe;
  logic clean_write_ready;
  logic [255:0] apply_line;
  logic [255:0] applied_line;
  logic fifo_empty;
  logic fifo_head_applied;
  engine_event_t fifo_head_event;
  logic fifo_pop;
  logic [3:0] bus_core;
  logic [LINE_W:0] clean_count;
  logic next_valid;
  logic [LINE_W-1:0] next_index;
  logic [LINE_W-1:0] bus_next_index;
  logic fresh_valid;
  logic [LINE_W-1:0] fresh_index;
  logic [255:0] fresh_data;
  logic event_valid;
  chain_event_t event_data;
  logic event_taken;
  logic done_valid;
  logic done_taken;
  logic all_sent;
  logic switch_wake;
  logic switch_busy;

  logic next_sgi;
  logic fresh_sgi;
  logic clean_ended;

  vrd_engine_switch #(
    .OPS(OPS),
    .BEAT_W(BEAT_W),
    .FINAL(FINAL)
  ) u_switch (
    .clk(clk),
    .clk_trunk(mesh_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ctl_sw_valid(ctl_sw_valid),
    .ctl_sw_core(ctl_sw_core),
    .ctl_sw_old_valid(ctl_sw_old_valid),
    .ctl_sw_old_vpe(ctl_sw_old_vpe),
    .ctl_sw_new_valid(ctl_sw_new_valid),
    .ctl_sw_new_vpe(ctl_sw_new_vpe),
    .ctl_sw_loaded(ctl_sw_loaded),
    .ctl_sw_done(ctl_sw_done),
    .rsp_valid(rsp_valid),
    .rsp_core(rsp_core),
    .rsp_kind(rsp_kind),
    .rsp_payload(rsp_payload),
    .fence(fence),
    .dispatch_busy(dispatch_lookup),
    .dispatch_vpe(current.vpe),
    .events(switch_events),
    .new_valid(switch_new_valid),
    .new_vpe(switch_new_vpe),
    .table_req_valid(switch_req_valid),
    .table_req_vpe(switch_req_vpe),
    .table_req_clear_sent(switch_req_clear_sent),
    .table_req_doorbell(switch_req_doorbell),
    .table_req_ready(switch_req_ready),
    .table_rsp_valid(switch_rsp_valid),
    .table_rsp_entry(table_entry),
    .absorb_find(absorb_find),
    .absorb_vpe(absorb_vpe),
    .absorb_beat(absorb_beat),
    .absorb_take(absorb_take),
    .absorb_lines(absorb_lines),
    .absorb_op_valid(absorb_op_valid),
    .absorb_op_set(absorb_op_set),
    .absorb_op_position(absorb_op_position),
    .capture_beat(capture_beat),
    .capture_op_valid(capture_op_valid),
    .capture_op_set(capture_op_set),
    .capture_op_position(capture_op_position),
    .absorb_sgi(absorb_sgi),
    .absorb_op_pending(absorb_op_pending),
    .absorb_op_config_valid(absorb_op_config_valid),
    .absorb_op_config(absorb_op_config),
    .capture_sgi(capture_sgi),
    .capture_op_pending(capture_op_pending),
    .capture_op_config_valid(capture_op_config_valid),
    .capture_op_config(capture_op_config),
    .old_active(old_active),
    .old_vpe(old_vpe),
    .old_blocked(old_blocked),
    .new_active(new_active),
    .release_new(release_new),
    .merger_new_busy(merger_new_busy),
    .merger_new_writing(merger_new_writing),
    .merger_new_writing_tracker(merger_new_writing_tracker),
    .old_sgi_blocked(old_sgi_blocked),
    .merger_new_writing_sgi(merger_new_writing_sgi),
    .merger_new_writing_sgi_tracker(merger_new_writing_sgi_tracker),
    .fill_read(fill_read),
    .fill_row(fill_row),
    .fill_grant(fill_grant),
    .staged_data(staged_data),
    .load_read_valid(load_read_valid),
    .load_read_address(load_read_address),
    .load_read_length(load_read_length),
    .load_read_ready(load_read_ready),
    .clean_write_valid(clean_write_valid),
    .clean_write_address(clean_write_address),
    .clean_write_data(clean_write_data),
    .clean_write_strobe(clean_write_strobe),
    .clean_write_ready(clean_write_ready),
    .r_valid(r_valid),
    .r_id(r_id),
    .r_data(r_data),
    .b_valid(b_valid),
    .b_id(b_id),
    .apply_line(apply_line),
    .applied_line(applied_line),
    .fifo_empty(fifo_empty),
    .fifo_head_applied(fifo_head_applied),
    .fifo_head_event(fifo_head_event),
    .fifo_pop(fifo_pop),
    .bus_start(bus_start),
    .core(bus_core),
    .clean_count(clean_count),
    .next_valid(next_valid),
    .next_index(next_index),
    .bus_next_index(bus_next_index),
    .fresh_valid(fresh_valid),
    .fresh_index(fresh_index),
    .fresh_data(fresh_data),
    .next_sgi(next_sgi),
    .fresh_sgi(fresh_sgi),
    .clean_ended(clean_ended),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_taken(event_taken),
    .done_valid(done_valid),
    .done_taken(done_taken),
    .all_sent(all_sent),
    .wake(switch_wake),
    .busy(switch_busy)
  );

  // Switch event FIFO
  vrd_engine_switch_fifo #(
    .DEPTH(SWITCH_DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(fifo_push),
    .push_event(head),
    .full(fifo_full),
    .empty(fifo_empty),
    .next_valid(next_valid),
    .next_index(next_sgi ? 7'(SGI_INDEX) : 7'(next_index)),
    .line_in(apply_line),
    .line_out(applied_line),
    .head_applied(fifo_head_applied),
    .head_event(fifo_head_event),
    .pop(fifo_pop)
  );

  // Line bus
  logic bus_busy;

  vrd_engine_line_bus #(
    .FINAL(FINAL)
  ) u_bus (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(bus_start),
    .core(bus_core),
    .clean_count(clean_count),
    .next_index(bus_next_index),
    .fresh_valid(fresh_valid),
    .fresh_index(fresh_index),
    .fresh_data(fresh_data),
    .fresh_sgi(fresh_sgi),
    .clean_ended(clean_ended),
    .copy_request(copy_request),
    .copy_ready(copy_ready),
    .copy_write(copy_write),
    .copy_row(copy_row),
    .copy_data(copy_data),
    .fill_read(fill_read),
    .fill_row(fill_row),
    .fill_grant(fill_grant),
    .staged_data(staged_data),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_taken(event_taken),
    .done_valid(done_valid),
    .done_taken(done_taken),
    .all_sent(all_sent),
    .line_valid(line_valid),
    .line_core(line_core),
    .line_index(line_index),
    .line_kind(line_kind),
    .line_data(line_data),
    .busy(bus_busy)
  );

  // AXI master
  logic axi_wake;
  logic axi_busy;
  logic aw_valid;
  logic w_valid;
  logic ar_valid;
  logic b_ready;
  logic r_ready;

  // The handshake pins close in the first cycle of reset, one cycle before
  // their registers clear, so no beat is taken or sent while the engine is
  // in reset. Their reset flop is kept apart from rst_n, whose buffer tree
  // would otherwise reach the pins.
  (* keep *) logic axi_rst_n;

  always_ff @(posedge mesh_clk) begin
    axi_rst_n <= mesh_rst_n;
  end

  assign axi_awvalid = aw_valid & axi_rst_n;
  assign axi_wvalid = w_valid & axi_rst_n;
  assign axi_arvalid = ar_valid & axi_rst_n;
  assign axi_bready = b_ready & axi_rst_n;
  assign axi_rready = r_ready & axi_rst_n;

  vrd_engine_axi u_axi (
    .clk(clk),
    .clk_trunk(mesh_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_read_valid(load_read_valid),
    .load_read_address(load_read_address),
    .load_read_length(load_read_length),
    .load_read_ready(load_read_ready),
    .merge_read_valid(merge_read_valid),
    .merge_read_address(merge_read_address),
    .merge_read_id(merge_read_id),
    .merge_read_ready(merge_read_ready),
    .clean_write_valid(clean_write_valid),
    .clean_write_address(clean_write_address),
    .clean_write_data(clean_write_data),
    .clean_write_strobe(clean_write_strobe),
    .clean_write_ready(clean_write_ready),
    .merge_write_valid(merge_write_valid),
    .merge_write_address(merge_write_address),
    .merge_write_data(merge_write_data),
    .merge_write_id(merge_write_id),
    .merge_write_ready(merge_write_ready),
    .merge_r_room(merge_r_room),
    .r_valid(r_valid),
    .r_id(r_id),
    .r_data(r_data),
    .b_valid(b_valid),
    .b_id(b_id),
    .ctl_axi_error(ctl_axi_error),
    .axi_awvalid(aw_valid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(w_valid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(b_ready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(ar_valid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(r_ready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .wake(axi_wake),
    .busy(axi_busy)
  );

  assign wake = queue_wake | table_wake | switch_wake | axi_wake;
  assign busy = queue_busy | dispatch_busy | table_busy | merger_busy | switch_busy | bus_busy | axi_busy;

endmodule
