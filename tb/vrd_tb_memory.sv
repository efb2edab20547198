// AXI4 memory with a fixed latency and optional reordering between IDs
module vrd_tb_memory
  import vrd_pkg::*;
  import vrd_model_pkg::*;
  import vrd_tb_pkg::*;
(
  input  logic mesh_clk,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [3:0] axi_awid,
  input  logic [47:0] axi_awaddr,
  input  logic [7:0] axi_awlen,
  input  logic [2:0] axi_awsize,
  input  logic [1:0] axi_awburst,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0] axi_wstrb,
  input  logic axi_wlast,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [3:0] axi_bid,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [3:0] axi_arid,
  input  logic [47:0] axi_araddr,
  input  logic [7:0] axi_arlen,
  input  logic [2:0] axi_arsize,
  input  logic [1:0] axi_arburst,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [3:0] axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  class read_burst;
    int id;
    longint address;
    int beats;
    int ready;
    bit error;
    bit every_beat;
    logic [255:0] data [$];
  endclass

  typedef struct {
    int id;
    longint address;
    int beats;
    int done;
  } write_burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] strobes;
    logic last;
  } write_beat_t;

  typedef struct {
    int id;
    int ready;
  } response_t;

  typedef struct {
    int id;
    longint first;
    longint last;
    bit answered;
    int pending_vpe;
    int sgi_vpe;
  } outstanding_t;

  read_burst reads [$];
  read_burst current;
  int current_beat;
  write_burst_t writes [$];
  write_beat_t write_beats [$];
  response_t responses [$];
  outstanding_t outstanding [$];
  bit response_driven;
  response_t response_now;
  logic [1:0] seen_rresp = '0;
  logic [1:0] seen_bresp = '0;

  // Pins as the last rising edge took them
  logic seen_arvalid = 0;
  logic seen_arready = 0;
  logic [3:0] seen_arid;
  logic [47:0] seen_araddr;
  logic [7:0] seen_arlen;
  logic [2:0] seen_arsize;
  logic [1:0] seen_arburst;
  logic seen_awvalid = 0;
  logic seen_awready = 0;
  logic [3:0] seen_awid;
  logic [47:0] seen_awaddr;
  logic [7:0] seen_awlen;
  logic [2:0] seen_awsize;
  logic [1:0] seen_awburst;
  logic seen_wvalid = 0;
  logic seen_wready = 0;
  logic [255:0] seen_wdata;
  logic [31:0] seen_wstrb;
  logic seen_wlast;
  logic seen_rvalid = 0;
  logic seen_rready = 0;
  logic seen_bvalid = 0;
  logic seen_bready = 0;

  initial begin
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_arready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    current = null;
  end

  function automatic int jitter();
    return memory_reorder ? random_range(0, latency / 2 + 8) : 0;
  endfunction

  // Checks an address channel and returns the vPE whose area it falls in
  function automatic int check_burst(string channel, longint address, int beats, int size, int burst, bit write);
    int vpe;
    int offset;
    int last_offset;
    bit sgi;
    if (size != 5 || burst != 1)
      fail($sformatf("AXI %s at %012h has size %0d burst %0d, expected 5 and INCR", channel, address, size, burst));
    if (address[4:0] != 0)
      fail($sformatf("AXI %s at %012h is not aligned to 32 bytes", channel, address));
    offset = address & 'hFFF;
    last_offset = offset + beats * 32 - 1;
    if (last_offset > 'hFFF)
      fail($sformatf("AXI %s at %012h, %0d beats, crosses a 4 KB boundary", channel, address, beats));
    vpe = model.owner_of(address);
    if (vpe < 0)
      fail($sformatf("AXI %s at %012h is outside every vPE area", channel, address));
    sgi = revision != 0 && offset >= AREA_SGI && last_offset < AREA_SGI + 32;
    if (write) begin
      if (!(offset >= AREA_PENDING && last_offset < AREA_PENDING + 4 * LINES) && !sgi)
        fail($sformatf("AXI write at %012h, %0d beats, is not in the pending bits of vPE %0d", address, beats, vpe));
    end
    else begin
      if (!(last_offset < AREA_CONFIG + 32 * LINES) &&
          !(offset >= AREA_PENDING && last_offset < AREA_PENDING + 4 * LINES) && !sgi)
        fail($sformatf("AXI read at %012h, %0d beats, is outside the tables of vPE %0d", address, beats, vpe));
    end
    return vpe;
  endfunction

  // Write responses take the read latency unless a test sets one for
  // writes, or one for writes of the SGI beat alone
  function automatic int write_delay(longint address);
    if (sgi_write_latency >= 0 && (address & 'hFFF) == AREA_SGI)
      return sgi_write_latency;
    return (write_latency >= 0) ? write_latency : latency;
  endfunction

  function automatic bit in_pending_area(longint address);
    return (address & 'hFFF) >= AREA_PENDING && (address & 'hFFF) < AREA_PENDING + 4 * LINES;
  endfunction

  function automatic void take_read();
    read_burst burst;
    int vpe;
    longint address;
    int beats;
    address = longint'(seen_araddr);
    beats = seen_arlen + 1;
    vpe = check_burst("read", address, beats, seen_arsize, seen_arburst, 0);
    foreach (outstanding[i])
      if (!(address + (beats - 1) * 32 < outstanding[i].first || address > outstanding[i].last))
        fail($sformatf("AXI read at %012h issued while a write to %012h-%012h is outstanding",
                       address, outstanding[i].first, outstanding[i].last));
    burst = new;
    burst.id = seen_arid;
    burst.address = address;
    burst.beats = beats;
    burst.ready = now + 1 + latency + jitter();
    burst.error = vpe >= 0 && poisoned[vpe];
    for (int b = 0; b < beats; b++)
      burst.data.push_back(model.memory_read(address + b * 32));
    reads.push_back(burst);
    if (vpe >= 0 && in_pending_area(address))
      pending_beats_read[vpe]++;
    if (vpe >= 0 && (address & 'hFFF) == AREA_SGI)
      sgi_beats_read[vpe]++;
    if (vpe == trace_vpe)
      $display("%0d read %012h beats %0d id %0d", now, address, beats, burst.id);
  endfunction

  function automatic void take_write_address();
    write_burst_t burst;
    outstanding_t entry;
    int vpe;
    burst.address = longint'(seen_awaddr);
    burst.beats = seen_awlen + 1;
    burst.id = seen_awid;
    burst.done = 0;
    vpe = check_burst("write", burst.address, burst.beats, seen_awsize, seen_awburst, 1);

    // Writes of different IDs may complete in any order, so a second write
    // of a beat with another ID could leave the older data in memory
    foreach (outstanding[i])
      if (outstanding[i].id != burst.id &&
          !(burst.address + (burst.beats - 1) * 32 < outstanding[i].first || burst.address > outstanding[i].last))
        fail($sformatf("AXI write at %012h with ID %0d issued while a write to %012h-%012h with ID %0d is outstanding",
                       burst.address, burst.id, outstanding[i].first, outstanding[i].last, outstanding[i].id));
    writes.push_back(burst);
    entry.id = burst.id;
    entry.first = burst.address;
    entry.last = burst.address + (burst.beats - 1) * 32;
    entry.answered = 0;
    entry.pending_vpe = (vpe >= 0 && in_pending_area(burst.address)) ? vpe : -1;
    if (entry.pending_vpe >= 0)
      pending_writes_open[vpe]++;
    entry.sgi_vpe = (vpe >= 0 && (burst.address & 'hFFF) == AREA_SGI) ? vpe : -1;
    if (entry.sgi_vpe >= 0)
      sgi_writes_open[vpe]++;
    outstanding.push_back(entry);
  endfunction

  function automatic void apply_writes();
    while (writes.size() > 0 && write_beats.size() > 0) begin
      write_beat_t beat;
      response_t response;
      beat = write_beats.pop_front();
      if (model.owner_of(writes[0].address) == trace_vpe)
        $display("%0d write %012h strobes %08h data %064h", now, writes[0].address + writes[0].done * 32, beat.strobes, beat.data);
      model.memory_write(writes[0].address + writes[0].done * 32, beat.data, beat.strobes);
      if (in_pending_area(writes[0].address) && model.owner_of(writes[0].address) >= 0)
        pending_beats_written[model.owner_of(writes[0].address)]++;
      writes[0].done++;
      if (beat.last != (writes[0].done == writes[0].beats))
        fail($sformatf("AXI write at %012h: wlast is %0d on beat %0d of %0d",
                       writes[0].address, beat.last, writes[0].done, writes[0].beats));
      if (writes[0].done == writes[0].beats) begin
        response.id = writes[0].id;
        response.ready = now + 1 + write_delay(writes[0].address) + jitter();
        responses.push_back(response);
        void'(writes.pop_front());
      end
    end
  endfunction

  // Oldest burst of each ID that is due; in order unless reordering
  function automatic int pick_read();
    int choices [$];
    bit seen_id [16];
    // A test can hold back every read, so that no switch can end meanwhile
    if (reads_held_since != NEVER)
      return -1;
    foreach (seen_id[i])
      seen_id[i] = 0;
    foreach (reads[i]) begin
      if (!seen_id[reads[i].id]) begin
        seen_id[reads[i].id] = 1;
        if (reads[i].ready <= now + 1)
          choices.push_back(i);
      end
      if (!memory_reorder)
        break;
    end
    if (choices.size() == 0)
      return -1;
    return choices[random_range(0, choices.size() - 1)];
  endfunction

  function automatic int pick_response();
    int choices [$];
    bit seen_id [16];
    foreach (seen_id[i])
      seen_id[i] = 0;
    foreach (responses[i]) begin
      if (!seen_id[responses[i].id]) begin
        seen_id[responses[i].id] = 1;
        if (responses[i].ready <= now + 1)
          choices.push_back(i);
      end
      if (!memory_reorder)
        break;
    end
    if (choices.size() == 0)
      return -1;
    return choices[random_range(0, choices.size() - 1)];
  endfunction

  // Beats and responses that are due, for a test that holds them back
  function automatic int beats_due();
    int count;
    count = 0;
    foreach (reads[i])
      if (reads[i].ready <= now + 1)
        count += reads[i].beats;
    return count;
  endfunction

  function automatic int responses_due();
    int count;
    count = 0;
    foreach (responses[i])
      if (responses[i].ready <= now + 1)
        count++;
    return count;
  endfunction

  function automatic void forget_everything();
    foreach (pending_writes_open[v])
      pending_writes_open[v] = 0;
    foreach (sgi_writes_open[v])
      sgi_writes_open[v] = 0;
    reads.delete();
    current = null;
    writes.delete();
    write_beats.delete();
    responses.delete();
    outstanding.delete();
    response_driven = 0;
  endfunction

  always @(negedge mesh_clk) begin
    logic next_arready;
    logic next_awready;
    logic next_wready;
    logic next_rvalid;
    logic next_bvalid;
    if (live && !mesh_reset_pin) begin
      // Address stability while waiting
      if (seen_arvalid && !seen_arready && (!axi_arvalid || axi_araddr != seen_araddr || axi_arlen != seen_arlen || axi_arid != seen_arid))
        fail("AXI read address changed or dropped before it was taken");
      if (seen_awvalid && !seen_awready && (!axi_awvalid || axi_awaddr != seen_awaddr || axi_awlen != seen_awlen || axi_awid != seen_awid))
        fail("AXI write address changed or dropped before it was taken");
      if (seen_wvalid && !seen_wready && (!axi_wvalid || axi_wdata != seen_wdata || axi_wstrb != seen_wstrb || axi_wlast != seen_wlast))
        fail("AXI write data changed or dropped before it was taken");

      // What the last rising edge took
      if (seen_arvalid && seen_arready)
        take_read();
      if (seen_awvalid && seen_awready)
        take_write_address();
      if (seen_wvalid && seen_wready)
        write_beats.push_back('{seen_wdata, seen_wstrb, seen_wlast});
      if (seen_rvalid && seen_rready) begin
        if (seen_rresp != 2'd0)
          model.axi_errors++;
        current_beat++;
        if (current_beat == current.beats)
          current = null;
      end
      if (seen_bvalid && seen_bready) begin
        if (seen_bresp != 2'd0)
          model.axi_errors++;
        foreach (outstanding[i])
          if (outstanding[i].id == response_now.id) begin
            if (outstanding[i].pending_vpe >= 0)
              pending_writes_open[outstanding[i].pending_vpe]--;
            if (outstanding[i].sgi_vpe >= 0)
              sgi_writes_open[outstanding[i].sgi_vpe]--;
            outstanding.delete(i);
            break;
          end
        response_driven = 0;
      end
      apply_writes();

      // Error responses on R and B in the same cycle
      if (seen_rvalid && seen_rready && seen_rresp != 2'd0 && seen_bvalid && seen_bready && seen_bresp != 2'd0) begin
        error_pair_run++;
        if (error_pair_run > error_pair_longest)
          error_pair_longest = error_pair_run;
      end
      else
        error_pair_run = 0;
      memory_reads_waiting = beats_due();
      memory_responses_waiting = responses_due();

      if (axi_arvalid || axi_awvalid || axi_wvalid || current != null || response_driven ||
          reads.size() > 0 || writes.size() > 0 || write_beats.size() > 0 || responses.size() > 0)
        memory_last_active = now;

      // Read data
      if (current == null) begin
        int pick;
        pick = pick_read();
        if (pick >= 0) begin
          current = reads[pick];
          current.every_beat = memory_errors;
          reads.delete(pick);
          current_beat = 0;
        end
      end
      next_rvalid = current != null;
      axi_rvalid <= next_rvalid;
      if (next_rvalid) begin
        axi_rid <= current.id[3:0];
        axi_rdata <= current.data[current_beat];
        axi_rlast <= current_beat == current.beats - 1;
        seen_rresp = (current.every_beat || current.error && current_beat == current.beats - 1) ? 2'd2 : 2'd0;
        axi_rresp <= seen_rresp;
      end

      // Write responses
      if (!response_driven && !responses_held) begin
        int pick;
        pick = pick_response();
        if (pick >= 0) begin
          response_now = responses[pick];
          responses.delete(pick);
          response_driven = 1;
          seen_bresp = memory_errors ? 2'd3 : 2'd0;
        end
      end
      next_bvalid = response_driven;
      axi_bvalid <= next_bvalid;
      axi_bid <= response_now.id[3:0];
      axi_bresp <= seen_bresp;

      // AXI lets a slave wait for valid before it raises ready, and a master
      // that waits for ready first deadlocks against such a slave
      if (memory_ready_after_valid) begin
        next_arready = axi_arvalid && random_chance(70);
        next_awready = axi_awvalid && random_chance(70);
        next_wready = axi_wvalid && random_chance(70);
      end
      else begin
        next_arready = !memory_reorder || random_chance(85);
        next_awready = !memory_reorder || random_chance(85);
        next_wready = !memory_reorder || random_chance(85);
      end
      axi_arready <= next_arready;
      axi_awready <= next_awready;
      axi_wready <= next_wready;

      seen_arvalid = axi_arvalid;
      seen_arready = next_arready;
      seen_arid = axi_arid;
      seen_araddr = axi_araddr;
      seen_arlen = axi_arlen;
      seen_arsize = axi_arsize;
      seen_arburst = axi_arburst;
      seen_awvalid = axi_awvalid;
      seen_awready = next_awready;
      seen_awid = axi_awid;
      seen_awaddr = axi_awaddr;
      seen_awlen = axi_awlen;
      seen_awsize = axi_awsize;
      seen_awburst = axi_awburst;
      seen_wvalid = axi_wvalid;
      seen_wready = next_wready;
      seen_wdata = axi_wdata;
      seen_wstrb = axi_wstrb;
      seen_wlast = axi_wlast;
      seen_rvalid = next_rvalid;
      seen_rready = axi_rready;
      seen_bvalid = next_bvalid;
      seen_bready = axi_bready;
    end
    else begin
      // The interconnect port is reset with the mesh
      forget_everything();
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_bvalid <= 1'b0;
      seen_arvalid = 0;
      seen_awvalid = 0;
      seen_wvalid = 0;
      seen_rvalid = 0;
      seen_bvalid = 0;
      seen_arready = 0;
      seen_awready = 0;
      seen_wready = 0;
    end
  end

endmodule
