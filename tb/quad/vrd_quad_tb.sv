// Quad on its own: event queues, credits and the clean at its partition ports
module vrd_quad_tb;
  import vrd_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WATCHDOG = 20_000;
  localparam bit FINAL = REVISION == "final";

  // An event reaches its core's queue two cycles after the west port, and
  // the credit of the event that leaves the queue is at the port one cycle
  // after it leaves. A credit is therefore checked against the events that
  // arrived at least three cycles before it.
  localparam int QUEUE_DELAY = 3;

  real period_ns = 1.111;
  logic mesh_clk = 1'b0;
  logic mesh_rst_n = 1'b0;
  logic [1:0] quad_id = 2'd0;

  logic [3:0] cpu_off_valid;
  logic [4*LINK_W-1:0] cpu_off_data;
  logic [3:0] cpu_req_ready;

  logic west_evt_valid = 1'b0;
  logic [3:0] west_evt_core = '0;
  logic [1:0] west_evt_kind = '0;
  logic [6:0] west_evt_index = '0;
  logic [4:0] west_evt_slot = '0;
  logic [7:0] west_evt_config = '0;

  logic west_line_valid = 1'b0;
  logic [3:0] west_line_core = '0;
  logic [1:0] west_line_kind = '0;

  logic west_rsp_valid;
  logic [3:0] west_rsp_core;
  logic [2:0] west_rsp_kind;
  logic [31:0] west_rsp_payload;
  logic [7:0] west_rsp_credits;

  logic east_evt_valid;
  logic [3:0] east_evt_core;
  logic [1:0] east_evt_kind;
  logic [6:0] east_evt_index;
  logic [4:0] east_evt_slot;
  logic [7:0] east_evt_config;
  logic east_line_valid;
  logic [3:0] east_line_core;
  logic [6:0] east_line_index;
  logic [1:0] east_line_kind;
  logic [255:0] east_line_data;
  logic [1:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns / 2.0) mesh_clk = ~mesh_clk;
  end

  vrd_quad dut (
    .mesh_clk(mesh_clk),
    .mesh_rst_n(mesh_rst_n),
    .quad_id(quad_id),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .cpu_off_valid(cpu_off_valid),
    .cpu_off_ready(4'hF),
    .cpu_off_data(cpu_off_data),
    .cpu_req_valid(4'h0),
    .cpu_req_ready(cpu_req_ready),
    .cpu_req_data('0),
    .west_evt_valid(west_evt_valid),
    .west_evt_core(west_evt_core),
    .west_evt_kind(west_evt_kind),
    .west_evt_index(west_evt_index),
    .west_evt_slot(west_evt_slot),
    .west_evt_config(west_evt_config),
    .west_line_valid(west_line_valid),
    .west_line_core(west_line_core),
    .west_line_index(7'd0),
    .west_line_kind(west_line_kind),
    .west_line_data('0),
    .west_rsp_valid(west_rsp_valid),
    .west_rsp_core(west_rsp_core),
    .west_rsp_kind(west_rsp_kind),
    .west_rsp_payload(west_rsp_payload),
    .west_rsp_credits(west_rsp_credits),
    .east_evt_valid(east_evt_valid),
    .east_evt_core(east_evt_core),
    .east_evt_kind(east_evt_kind),
    .east_evt_index(east_evt_index),
    .east_evt_slot(east_evt_slot),
    .east_evt_config(east_evt_config),
    .east_line_valid(east_line_valid),
    .east_line_core(east_line_core),
    .east_line_index(east_line_index),
    .east_line_kind(east_line_kind),
    .east_line_data(east_line_data),
    .east_rsp_valid(1'b0),
    .east_rsp_core(4'd0),
    .east_rsp_kind(3'd0),
    .east_rsp_payload(32'd0),
    .east_rsp_credits(8'd0)
  );

  // Run state
  int cycle = 0;
  bit failed = 0;
  bit checking = 0;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    failed = 1;
    $finish;
  endfunction

  // Each core's queue as the ports show it
  typedef struct {
    logic [1:0] kind;
    logic [6:0] index;
    int arrived;
  } entry_t;

  entry_t queue [4][$];
  int credits [4];
  bit second_due [4];
  bit single_done [4];
  int clean_lines [4];
  int sgi_saves [4];
  bit clean_ended [4];
  int pairs_seen = 0;
  int credits_seen = 0;
  int saves_seen = 0;

  // Queued events for one line share a read-modify-write, so the second
  // one's credit follows the first's in the next cycle. A read-modify-write
  // of one event returns one credit.
  function automatic void credit(int k);
    entry_t head;
    entry_t second;
    credits_seen++;
    credits[k]++;
    if (second_due[k]) begin
      second_due[k] = 0;
      void'(queue[k].pop_front());
      return;
    end
    if (single_done[k])
      fail($sformatf("core %0d: a credit in the cycle after the credit of a read-modify-write of one event", k));
    if (queue[k].size() == 0)
      fail($sformatf("core %0d: credit with no event in its queue", k));
    head = queue[k].pop_front();
    if (head.kind == CHAIN_FENCE)
      return;
    if (queue[k].size() > 0) begin
      second = queue[k][0];
      if (second.arrived <= cycle - QUEUE_DELAY && second.kind != CHAIN_FENCE && second.index == head.index) begin
        second_due[k] = 1;
        pairs_seen++;
        return;
      end
    end
    single_done[k] = 1;
  endfunction

  // Pins as the rising edge takes them
  always @(posedge mesh_clk) begin
    cycle++;
    if (cycle > WATCHDOG)
      fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG));
    if (checking) begin
      for (int k = 0; k < 4; k++) begin
        if (west_rsp_credits[4 * quad_id[0] + k])
          credit(k);
        else begin
          if (second_due[k])
            fail($sformatf("core %0d: two queued events for line %0d did not share a read-modify-write", k, queue[k][0].index));
          single_done[k] = 0;
        end
        if (west_rsp_credits[4 * (1 - quad_id[0]) + k])
          fail($sformatf("credit of core %0d on the east quad's bits", k));
      end
      if (west_evt_valid) begin
        entry_t item;
        item.kind = west_evt_kind;
        item.index = west_evt_index;
        item.arrived = cycle;
        queue[west_evt_core[1:0]].push_back(item);
      end
      if (cpu_off_valid != 4'd0)
        fail($sformatf("offer valid %04b on cores with the mirror at mask all", cpu_off_valid));

      // Clean: one response for every line in order, the four SGI saves of
      // the final revision, then the end
      if (west_rsp_valid) begin
        int k;
        k = west_rsp_core[1:0];
        if (west_rsp_core[3:2] != quad_id)
          fail($sformatf("response for core %0d from quad %0d", west_rsp_core, quad_id));
        if (west_rsp_kind == RSP_CLEAN_LINE || west_rsp_kind == RSP_CLEAN_SKIP) begin
          if (west_rsp_kind == RSP_CLEAN_LINE)
            fail($sformatf("core %0d: clean returned a line with no outgoing vPE", k));
          if (sgi_saves[k] != 0)
            fail($sformatf("core %0d: line response after SGI save %0d", k, sgi_saves[k]));
          clean_lines[k]++;
        end
        else if (FINAL && west_rsp_kind == RSP_SGI_SAVE) begin
          if (clean_lines[k] != LINES)
            fail($sformatf("core %0d: SGI save after %0d of %0d lines", k, clean_lines[k], LINES));
          if (sgi_saves[k] == 4)
            fail($sformatf("core %0d: fifth SGI save", k));
          if (west_rsp_payload != 0)
            fail($sformatf("core %0d: SGI save %0d is %08h with no outgoing vPE", k, sgi_saves[k], west_rsp_payload));
          sgi_saves[k]++;
          saves_seen++;
        end
        else if (west_rsp_kind == RSP_CLEAN_END) begin
          if (clean_lines[k] != LINES)
            fail($sformatf("core %0d: clean ended after %0d of %0d lines", k, clean_lines[k], LINES));
          if (west_rsp_payload[15:8] != 0)
            fail($sformatf("core %0d: %0d tag mismatches with no outgoing vPE", k, west_rsp_payload[15:8]));
          if (FINAL && sgi_saves[k] != 4)
            fail($sformatf("core %0d: clean ended after %0d of 4 SGI saves", k, sgi_saves[k]));
          if (FINAL && west_rsp_payload[31:16] != 0)
            fail($sformatf("core %0d: SGI active bits %04h with no outgoing vPE", k, west_rsp_payload[31:16]));
          clean_ended[k] = 1;
        end
        else
          fail($sformatf("core %0d: response kind %0d", k, west_rsp_kind));
      end
    end
  end

  // Stimulus, a quarter period after the edge
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge mesh_clk);
      #(period_ns / 4.0);
    end
  endtask

  task automatic send(int k, logic [1:0] kind, int index, int slot);
    while (credits[k] == 0)
      step();
    credits[k]--;
    west_evt_valid = 1'b1;
    west_evt_core = {quad_id, 2'(k)};
    west_evt_kind = kind;
    west_evt_index = 7'(index);
    west_evt_slot = 5'(slot);
    west_evt_config = {5'(slot), 3'b011};
    step();
    west_evt_valid = 1'b0;
  endtask

  task automatic wait_credits();
    int start;
    start = cycle;
    while (credits[0] + credits[1] + credits[2] + credits[3] != 4 * CORE_EVT_DEPTH) begin
      step();
      if (cycle - start > 200)
        fail("credits not all returned within 200 cycles");
    end
  endtask

  // The fence makes the core clean its lines, and the core takes events
  // again after LINE_DONE. The first event keeps the modify unit busy, so
  // that the set and the fence behind it wait in the queue together.
  task automatic switch_core(int k, int index);
    int start;
    send(k, CHAIN_SET, index + 1, 1);
    send(k, CHAIN_SET, index, 1);
    send(k, CHAIN_FENCE, index, 0);
    send(k, CHAIN_SET, index, 2);
    start = cycle;
    while (!clean_ended[k]) begin
      step();
      if (cycle - start > 400)
        fail($sformatf("core %0d: no end of clean within 400 cycles of its fence", k));
    end
    step(4);
    if (credits[k] != CORE_EVT_DEPTH - 1)
      fail($sformatf("core %0d: the event behind the fence was taken before LINE_DONE", k));
    west_line_valid = 1'b1;
    west_line_core = {quad_id, 2'(k)};
    west_line_kind = LINE_DONE;
    step();
    west_line_valid = 1'b0;
    clean_ended[k] = 0;
    clean_lines[k] = 0;
    sgi_saves[k] = 0;
    wait_credits();
  endtask

  initial begin
    int value;
    if ($value$plusargs("quad_id=%d", value))
      quad_id = 2'(value);
    for (int k = 0; k < 4; k++) begin
      credits[k] = CORE_EVT_DEPTH;
      clean_lines[k] = 0;
      sgi_saves[k] = 0;
      clean_ended[k] = 0;
    end
    step(8);
    mesh_rst_n = 1'b1;
    step(4);
    checking = 1;

    // Bursts for one line fill each queue, so that the events pair up
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 4; i++)
          send(k, 2'(i % 3), 5 * round + k, 4 * i + round);
      wait_credits();
    end

    // Two events for one line among events for others, one core at a time
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 12; i++)
        send(k, CHAIN_SET, (i % 4 == 1 || i % 4 == 2) ? 9 : i + 12, i);
      wait_credits();
    end

    // Events for every core in turn, each line twice in a row
    for (int i = 0; i < 64; i++)
      send(i % 4, CHAIN_CLEAR, (i / 8) % LINES, i % 32);
    wait_credits();

    // Spaced events, which reach the queue one at a time
    for (int i = 0; i < 16; i++) begin
      send(i % 4, CHAIN_SET, 3, i);
      step(i % 3);
    end
    wait_credits();

    // A fence behind an event for the line in its index field is no pair
    for (int k = 0; k < 4; k++)
      switch_core(k, 0);

    if (pairs_seen == 0)
      fail("no pair of queued events seen");
    $display("quad %0d: %0d credits, %0d pairs, %0d SGI saves, %0d cycles", quad_id, credits_seen, pairs_seen, saves_seen, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
