// Directed run of the engine's SGI beat in the final revision
module vrd_engine_sgi_tb;
  import vrd_pkg::*;

  localparam int READ_LATENCY = 20;
  localparam logic [7:0] VPE_A = 8'd1;
  localparam logic [7:0] VPE_B = 8'd2;
  localparam logic [7:0] VPE_C = 8'd3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // Engine ports
  logic axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_wlast;
  logic [3:0] axi_awid;
  logic [47:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_bvalid = 1'b0;
  logic axi_bready;
  logic [3:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;
  logic axi_arvalid, axi_arready;
  logic [3:0] axi_arid;
  logic [47:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [3:0] axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;

  logic line_valid;
  logic [3:0] line_core;
  logic [6:0] line_index;
  logic [1:0] line_kind;
  logic [255:0] line_data;
  logic rsp_valid = 1'b0;
  logic [3:0] rsp_core = '0;
  logic [2:0] rsp_kind = '0;
  logic [31:0] rsp_payload = '0;

  logic evt_valid = 1'b0;
  logic [7:0] evt_vpe = '0;
  logic [1:0] evt_kind = '0;
  logic [6:0] evt_index = '0;
  logic [4:0] evt_slot = '0;
  logic [7:0] evt_config = '0;
  logic evt_credit;

  logic sw_valid = 1'b0;
  logic sw_old_valid = 1'b0;
  logic [7:0] sw_old_vpe = '0;
  logic sw_new_valid = 1'b0;
  logic [7:0] sw_new_vpe = '0;
  logic sw_loaded, sw_done;

  logic dbl_valid;
  logic [7:0] dbl_vpe;
  logic tbl_req_valid = 1'b0;
  logic tbl_req_ready;
  logic tbl_req_write = 1'b0;
  logic [7:0] tbl_req_vpe = '0;
  logic [63:0] tbl_req_data = '0;
  logic tbl_rsp_valid;
  logic [63:0] tbl_rsp_data;
  logic [1:0] axi_error;
  logic drop;
  logic [1:0] scan_out;

  vrd_engine #(
    .REVISION("final")
  ) dut (
    .mesh_clk(clk), .mesh_rst_n(rst_n), .scan_en(1'b0), .scan_in(2'b00), .scan_out(scan_out),
    .axi_awvalid, .axi_awready, .axi_awid, .axi_awaddr, .axi_awlen, .axi_awsize, .axi_awburst,
    .axi_wvalid, .axi_wready, .axi_wdata, .axi_wstrb, .axi_wlast,
    .axi_bvalid, .axi_bready, .axi_bid, .axi_bresp,
    .axi_arvalid, .axi_arready, .axi_arid, .axi_araddr, .axi_arlen, .axi_arsize, .axi_arburst,
    .axi_rvalid, .axi_rready, .axi_rid, .axi_rdata, .axi_rresp, .axi_rlast,
    .line_valid, .line_core, .line_index, .line_kind, .line_data,
    .rsp_valid, .rsp_core, .rsp_kind, .rsp_payload,
    .ctl_evt_valid(evt_valid), .ctl_evt_vpe(evt_vpe), .ctl_evt_kind(evt_kind), .ctl_evt_index(evt_index),
    .ctl_evt_slot(evt_slot), .ctl_evt_config(evt_config), .ctl_evt_credit(evt_credit),
    .ctl_sw_valid(sw_valid), .ctl_sw_core(4'd0), .ctl_sw_old_valid(sw_old_valid), .ctl_sw_old_vpe(sw_old_vpe),
    .ctl_sw_new_valid(sw_new_valid), .ctl_sw_new_vpe(sw_new_vpe), .ctl_sw_loaded(sw_loaded), .ctl_sw_done(sw_done),
    .ctl_dbl_valid(dbl_valid), .ctl_dbl_vpe(dbl_vpe),
    .ctl_tbl_req_valid(tbl_req_valid), .ctl_tbl_req_ready(tbl_req_ready), .ctl_tbl_req_write(tbl_req_write),
    .ctl_tbl_req_vpe(tbl_req_vpe), .ctl_tbl_req_data(tbl_req_data),
    .ctl_tbl_rsp_valid(tbl_rsp_valid), .ctl_tbl_rsp_data(tbl_rsp_data),
    .ctl_axi_error(axi_error), .ctl_drop(drop)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("ERROR at %0t: %s", $time, text);
    errors++;
  endtask

  // Memory: one beat per 32-byte address, with reads and writes answered
  // in issue order after a fixed latency. A write is outstanding from its
  // address transfer to its response.
  int write_latency = 20;
  logic [255:0] memory [logic [42:0]];
  int outstanding [logic [42:0]];

  typedef struct {
    int due;
    logic [3:0] id;
    logic [47:0] address;
    int beats;
  } read_t;

  typedef struct {
    int due;
    logic [3:0] id;
    logic [47:0] address;
    logic [255:0] data;
    logic [31:0] strobe;
  } write_t;

  read_t reads [$];
  write_t writes [$];
  logic [47:0] aw_address [$];
  logic [3:0] aw_id [$];
  int cycle = 0;
  int sgi_writes [logic [7:0]];

  assign axi_arready = 1'b1;
  assign axi_awready = 1'b1;
  assign axi_wready = 1'b1;

  function automatic logic [255:0] peek(input logic [47:0] address);
    return memory.exists(address[47:5]) ? memory[address[47:5]] : '0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (axi_arvalid) begin
      for (int b = 0; b <= int'(axi_arlen); b++) begin
        automatic logic [42:0] key = axi_araddr[47:5] + 43'(b);
        if (outstanding.exists(key) && outstanding[key] != 0)
          fail($sformatf("read of %h while a write to it is outstanding", {key, 5'd0}));
      end
      reads.push_back('{cycle + READ_LATENCY, axi_arid, axi_araddr, int'(axi_arlen) + 1});
    end

    if (axi_awvalid) begin
      automatic logic [42:0] key = axi_awaddr[47:5];
      if (outstanding.exists(key) && outstanding[key] != 0)
        fail($sformatf("write of %h while another write to it is outstanding", axi_awaddr));
      outstanding[key] = outstanding.exists(key) ? outstanding[key] + 1 : 1;
      aw_address.push_back(axi_awaddr);
      aw_id.push_back(axi_awid);
      if (axi_awaddr[11:0] == AREA_SGI) begin
        automatic logic [7:0] owner = 8'(axi_awaddr[47:12]);
        sgi_writes[owner] = sgi_writes.exists(owner) ? sgi_writes[owner] + 1 : 1;
      end
    end
    if (axi_wvalid) begin
      automatic logic [47:0] address = aw_address.pop_front();
      writes.push_back('{cycle + write_latency, aw_id.pop_front(), address, axi_wdata, axi_wstrb});
    end

    // Read data, one beat a cycle while the engine has room
    axi_rvalid <= 1'b0;
    if (reads.size() != 0 && reads[0].due <= cycle && axi_rready) begin
      axi_rvalid <= 1'b1;
      axi_rid <= reads[0].id;
      axi_rdata <= peek(reads[0].address);
      axi_rlast <= reads[0].beats == 1;
      reads[0].address = reads[0].address + 48'd32;
      reads[0].beats--;
      if (reads[0].beats == 0)
        void'(reads.pop_front());
    end

    // Write responses, the write reaching memory with its response
    axi_bvalid <= 1'b0;
    if (writes.size() != 0 && writes[0].due <= cycle) begin
      automatic write_t w = writes.pop_front();
      automatic logic [255:0] beat = peek(w.address);
      for (int i = 0; i < 32; i++)
        if (w.strobe[i])
          beat[8*i +: 8] = w.data[8*i +: 8];
      memory[w.address[47:5]] = beat;
      outstanding[w.address[47:5]]--;
      axi_bvalid <= 1'b1;
      axi_bid <= w.id;
    end
  end

  // Core 0 as the quad sees it: its SGIs and the order of the line bus
  logic [143:0] sgi_state = '0;
  int lines_loaded;
  bit sgi_loaded;
  bit clean_ended;
  bit done_seen;
  int doorbells [logic [7:0]];

  function automatic logic [143:0] apply(input logic [143:0] state, input logic [1:0] kind,
                                         input logic [3:0] number, input logic [7:0] config_byte);
    case (kind)
      CHAIN_SET: state[8*number + 2] = 1'b1;
      CHAIN_CLEAR: state[8*number + 2] = 1'b0;
      CHAIN_CONFIGURE: begin
        state[8*number + 3 +: 5] = config_byte[7:3];
        state[8*number +: 2] = config_byte[1:0];
      end
      default: ;
    endcase
    return state;
  endfunction

  always @(posedge clk) begin
    if (line_valid && line_core == 4'd0) begin
      case (line_kind)
        LINE_LOAD: begin
          if (line_index == 7'(SGI_INDEX)) begin
            if (lines_loaded != LINES || !clean_ended)
              fail($sformatf("SGI word after %0d lines, clean end %0d", lines_loaded, clean_ended));
            if (line_data[255:144] != '0)
              fail("SGI word with reserved bits set");
            sgi_state = line_data[143:0];
            sgi_loaded = 1'b1;
          end else begin
            if (sgi_loaded)
              fail("line after the SGI word");
            lines_loaded++;
          end
        end
        LINE_EVENT: begin
          if (line_data[19:13] == 7'(SGI_INDEX)) begin
            if (!sgi_loaded)
              fail("SGI event ahead of the SGI word");
            sgi_state = apply(sgi_state, line_data[21:20], line_data[11:8], line_data[7:0]);
          end
        end
        LINE_DONE: done_seen = 1'b1;
        default: ;
      endcase
    end
    if (drop)
      fail("event dropped");
    if (dbl_valid)
      doorbells[dbl_vpe] = doorbells.exists(dbl_vpe) ? doorbells[dbl_vpe] + 1 : 1;
  end

  function automatic int rung(input logic [7:0] vpe);
    return doorbells.exists(vpe) ? doorbells[vpe] : 0;
  endfunction

  // Stimulus, driven and sampled on the falling edge
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic table_write(input logic [7:0] vpe, input logic [35:0] base);
    vpe_entry_t entry;
    entry = '0;
    entry.valid = 1'b1;
    entry.base = base;
    entry.doorbell_enable = 1'b1;
    entry.doorbell_id = 16'(vpe) + 16'h100;
    tbl_req_valid <= 1'b1;
    tbl_req_write <= 1'b1;
    tbl_req_vpe <= vpe;
    tbl_req_data <= 64'(entry);
    do @(negedge clk); while (!tbl_req_ready);
    @(negedge clk);
    tbl_req_valid <= 1'b0;
    do @(negedge clk); while (!tbl_rsp_valid);
  endtask

  task automatic event_sgi(input logic [7:0] vpe, input logic [1:0] kind, input logic [3:0] number,
                           input logic [7:0] config_byte);
    evt_valid <= 1'b1;
    evt_vpe <= vpe;
    evt_kind <= kind;
    evt_index <= 7'(SGI_INDEX);
    evt_slot <= 5'(number);
    evt_config <= config_byte;
    @(negedge clk);
    evt_valid <= 1'b0;
    wait_cycles(3);
  endtask

  task automatic end_fence();
    evt_valid <= 1'b1;
    evt_kind <= CHAIN_FENCE;
    evt_index <= '0;
    @(negedge clk);
    evt_valid <= 1'b0;
  endtask

  // The quad's clean: 32 line responses, the four save messages and the
  // clean end with the active bits, then its SGIs are zero
  task automatic clean(input bit old_valid);
    logic candidate;
    candidate = 1'b0;
    for (int n = 0; n < 16; n++)
      candidate |= sgi_state[8*n + 2] & sgi_state[8*n];
    for (int i = 0; i < LINES; i++) begin
      rsp_valid <= 1'b1;
      rsp_kind <= old_valid ? RSP_CLEAN_LINE : RSP_CLEAN_SKIP;
      rsp_payload <= '0;
      @(negedge clk);
    end
    for (int k = 0; k < 4; k++) begin
      rsp_kind <= RSP_SGI_SAVE;
      rsp_payload <= sgi_state[32*k +: 32];
      @(negedge clk);
    end
    rsp_kind <= RSP_CLEAN_END;
    rsp_payload <= {sgi_state[143:128], 15'd0, candidate};
    @(negedge clk);
    rsp_valid <= 1'b0;
    sgi_state = '0;
    clean_ended = 1'b1;
  endtask

  task automatic switch_core(input bit old_valid, input logic [7:0] old_vpe,
                             input bit new_valid, input logic [7:0] new_vpe,
                             input int events_at, input logic [7:0] event_vpe, input logic [1:0] event_kind,
                             input logic [3:0] event_number, input logic [7:0] event_config);
    int start;
    lines_loaded = 0;
    sgi_loaded = 1'b0;
    clean_ended = 1'b0;
    done_seen = 1'b0;
    start = cycle;
    sw_valid <= 1'b1;
    sw_old_valid <= old_valid;
    sw_old_vpe <= old_vpe;
    sw_new_valid <= new_valid;
    sw_new_vpe <= new_vpe;
    @(negedge clk);
    sw_valid <= 1'b0;
    fork
      begin
        wait_cycles(4);
        clean(old_valid);
      end
      begin
        if (events_at >= 0) begin
          wait_cycles(events_at);
          event_sgi(event_vpe, event_kind, event_number, event_config);
        end
      end
    join
    fork
      begin
        while (!sw_loaded) @(negedge clk);
        end_fence();
        while (!sw_done) @(negedge clk);
      end
      begin
        wait_cycles(2000);
        fail("switch did not end");
      end
    join_any
    disable fork;
    wait_cycles(4);
    if (!done_seen)
      fail("no LINE_DONE");
    if (new_valid && !sgi_loaded)
      fail("no SGI word");
    $display("switch %0d -> %0d: %0d cycles", old_vpe, new_vpe, cycle - start);
    $fflush();
  endtask

  initial begin
    #100000;
    $display("SMOKE FAIL: watchdog at %0t", $time);
    $finish;
  end

  // SGI bytes: priority 7:3, pending 2, group 1, enable 0
  localparam logic [143:0] SGIS_A = {16'h0004, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                                      8'h1e, 8'h00, 8'h00, 8'h23, 8'h00, 8'h00};
  localparam logic [255:0] BEAT_B = {{14{8'haa}}, 16'h0000, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                                     8'h12, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};

  initial begin
    logic [143:0] expect_a;
    logic [143:0] expect_b;
    logic [255:0] beat;
    int rung_before;

    memory[{36'd1, 12'h900} >> 5] = {{14{8'h55}}, SGIS_A};
    memory[{36'd2, 12'h900} >> 5] = BEAT_B;
    wait_cycles(5);
    rst_n <= 1'b1;
    do @(negedge clk); while (!tbl_req_ready);
    table_write(VPE_A, 36'd1);
    table_write(VPE_B, 36'd2);
    table_write(VPE_C, 36'd3);

    // Restore from memory, reserved bytes not loaded
    switch_core(1'b0, '0, 1'b1, VPE_A, -1, '0, '0, '0, '0);
    if (sgi_state != SGIS_A)
      fail($sformatf("restore of A gave %h", sgi_state));
    if (sgi_writes.exists(VPE_A))
      fail("save written with no outgoing vPE");

    // Merge: a set of a disabled SGI rings nothing, the configure that
    // enables it does (V4), and the reserved bytes are kept
    event_sgi(VPE_B, CHAIN_SET, 4'd7, 8'h00);
    wait_cycles(120);
    beat = peek({36'd2, 12'h900});
    if (beat[63:56] != 8'h16 || beat[255:144] != {14{8'haa}})
      fail($sformatf("set merged into B gave %h", beat));
    if (rung(VPE_B) != 0)
      fail("doorbell for a set of a disabled SGI");
    event_sgi(VPE_B, CHAIN_CONFIGURE, 4'd7, 8'h13);
    wait_cycles(120);
    beat = peek({36'd2, 12'h900});
    if (beat[63:56] != 8'h17)
      fail($sformatf("configure merged into B gave %h", beat));
    if (rung(VPE_B) != 1)
      fail("no doorbell for a configure that enables a pending SGI");

    // A to B: an event for A lands in A's save beat and rings A's doorbell,
    // an event for B reaches the restored SGIs
    rung_before = rung(VPE_A);
    switch_core(1'b1, VPE_A, 1'b1, VPE_B, 10, VPE_A, CHAIN_SET, 4'd2, 8'h00);
    wait_cycles(100);
    expect_a = apply(SGIS_A, CHAIN_SET, 4'd2, 8'h00);
    beat = peek({36'd1, 12'h900});
    if (beat != 256'(expect_a))
      fail($sformatf("save of A gave %h", beat));
    if (rung(VPE_A) != rung_before + 1)
      fail("no doorbell for a set of an enabled SGI of the outgoing vPE");
    expect_b = BEAT_B[143:0];
    expect_b[63:56] = 8'h17;
    if (sgi_state != expect_b)
      fail($sformatf("restore of B gave %h", sgi_state));

    // Events for a resident vPE go to its core
    sgi_state = apply(sgi_state, CHAIN_CLEAR, 4'd7, 8'h00);
    expect_b = sgi_state;

    // B back to B with an event for B during the switch
    switch_core(1'b1, VPE_B, 1'b1, VPE_B, 45, VPE_B, CHAIN_SET, 4'd3, 8'h00);
    expect_b = apply(expect_b, CHAIN_SET, 4'd3, 8'h00);
    if (sgi_state != expect_b)
      fail($sformatf("switch back to B gave %h", sgi_state));

    // B to C while a merge write of C's SGI beat is in flight: the load
    // takes the merger's copy instead of reading behind the write
    write_latency = 300;
    event_sgi(VPE_C, CHAIN_SET, 4'd4, 8'h00);
    while (!(axi_awvalid && axi_awaddr == {36'd3, 12'h900})) @(negedge clk);
    switch_core(1'b1, VPE_B, 1'b1, VPE_C, -1, '0, '0, '0, '0);
    if (sgi_state != apply('0, CHAIN_SET, 4'd4, 8'h00))
      fail($sformatf("restore of C from the merger copy gave %h", sgi_state));
    write_latency = 20;
    wait_cycles(400);
    beat = peek({36'd2, 12'h900});
    if (beat[143:0] != expect_b || beat[255:144] != '0)
      fail($sformatf("save of B gave %h", beat));

    // C out with nothing in: the save beat goes to memory
    sgi_state = apply(sgi_state, CHAIN_CONFIGURE, 4'd4, 8'h29);
    switch_core(1'b1, VPE_C, 1'b0, '0, -1, '0, '0, '0, '0);
    wait_cycles(100);
    beat = peek({36'd3, 12'h900});
    if (beat != 256'(apply(apply('0, CHAIN_SET, 4'd4, 8'h00), CHAIN_CONFIGURE, 4'd4, 8'h29)))
      fail($sformatf("save of C gave %h", beat));
    if (errors == 0)
      $display("SMOKE PASS");
    else
      $display("SMOKE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
