// Event router. An event waits in the input register until its destination
// has a credit: a core's queue in its quad, or the engine's stream for a vPE
// that is not resident or belongs to the switch in progress. Events out of
// the window are dropped at once. The fences of a switch take a credit like
// an event and let events on their chain or stream go first for a few cycles.
module vrd_cluster_router
  import vrd_pkg::*;
#(
  parameter bit FINAL = 1'b0
) (
  input  logic mesh_clk,
  input  logic region_clk,
  input  logic rst_n,
  input  logic scan_en,

  // Event port
  input  logic evt_valid,
  output logic evt_ready,
  input  logic [63:0] evt_data,

  // Residency map and the switch in progress
  input  logic [CORES-1:0] map_valid,
  input  logic [CORES-1:0] map_switching,
  input  logic [CORES*8-1:0] map_vpe,
  input  logic switch_loading,
  input  logic switch_new_valid,
  input  logic [7:0] switch_new_vpe,
  input  logic start_fence,
  input  logic [3:0] start_fence_core,
  input  logic [7:0] start_vpe,
  input  logic end_fence,
  input  logic [3:0] switch_core,

  // Credits
  input  logic [7:0] north_credits,
  input  logic [7:0] south_credits,
  input  logic engine_credit,

  // Chains toward Q0 and Q2
  output logic north_valid,
  output chain_event_t north_event,
  output logic south_valid,
  output chain_event_t south_event,

  // Engine stream
  output logic engine_valid,
  output engine_event_t engine_event,

  output logic range_drop,
  output logic busy
);

  localparam int CREDIT_W = $clog2(CORE_EVT_DEPTH + 1);
  localparam int ENGINE_CREDIT_W = $clog2(ENGINE_EVT_DEPTH + 1);
  localparam logic [15:0] WINDOW_LOW = 16'(INTID_BASE);
  localparam logic [15:0] WINDOW_HIGH = 16'(INTID_BASE + 32 * LINES);
  localparam int FENCE_WAIT = 8;

  logic in_valid;
  logic in_drop;
  logic [7:0] in_config;
  logic [7:0] in_vpe;
  logic [1:0] in_kind;
  logic [6:0] in_index;
  logic [4:0] in_slot;
  logic [CORES-1:0] in_match;
  logic in_new_match;
  logic in_leaves;
  logic capture;

  logic [15:0] pin_intid;
  logic [7:0] pin_vpe;
  logic [1:0] pin_kind;
  logic [LINE_W+4:0] pin_offset;
  logic pin_drop;
  logic [1:0] pin_route_kind;
  logic [6:0] pin_index;
  logic [4:0] pin_slot;
  logic [7:0] next_new_vpe;
  logic [CORES-1:0] pin_match;
  logic pin_new_match;

  logic [CORES-1:0] hit;
  logic [CORES-1:0] first_hit;
  logic [CORES-1:0] hit_below;
  logic new_vpe_hit;
  logic to_core;
  logic [3:0] core;
  logic [CORES-1:0] chain_taken;
  logic core_ready;
  logic engine_ready;

  logic start_pending;
  logic start_pending_next;
  logic [3:0] start_core;
  logic [3:0] start_core_next;
  logic start_ready;
  logic start_sends;
  logic start_urgent;
  logic [$clog2(FENCE_WAIT)-1:0] start_wait;
  logic [CORES-1:0] fence_chain;
  logic event_on_fence_chain;
  logic end_pending;
  logic end_sends;
  logic end_urgent;
  logic [$clog2(FENCE_WAIT)-1:0] end_wait;
  logic event_for_engine;
  logic [7:0] end_vpe;

  logic [CREDIT_W-1:0] credit [CORES];
  logic [CREDIT_W-1:0] credit_next [CORES];
  logic [CORES-1:0] credit_available;
  logic [CORES-1:0] available_next;
  logic [CORES-1:0] credit_taken;
  logic [CORES-1:0] credit_returned;
  logic [ENGINE_CREDIT_W-1:0] engine_credits;
  logic engine_available;

  logic event_to_core;
  logic event_to_engine;
  logic north_load;
  logic south_load;
  logic engine_load;
  chain_event_t routed;
  chain_event_t fence;
  engine_event_t routed_engine;
  engine_event_t end_event;
  logic north_clk;
  logic south_clk;
  logic engine_clk;

  // Decode at the pins. The window check and the compare of the vPE with
  // the map are made while the event is captured, so evt_ready only has to
  // combine registered results. The compare is taken against the map as it
  // will be after this edge, and redone for the one entry that a loaded
  // switch changes while the event waits.
  assign pin_intid = evt_data[EVT_INTID_LSB +: 16];
  assign pin_vpe = evt_data[EVT_VPE_LSB +: 8];
  assign pin_kind = evt_data[EVT_KIND_LSB +: 2];
  assign pin_offset = pin_intid[LINE_W+4:0] - WINDOW_LOW[LINE_W+4:0];

  // An SGI event of the final revision goes to index 64 with the SGI number
  // as its slot and the operation as its kind
  if (FINAL) begin : g_sgi
    logic pin_sgi;
    logic [1:0] pin_operation;

    assign pin_sgi = pin_kind == EVT_SGI;
    assign pin_operation = evt_data[EVT_SGI_OP_LSB +: 2];
    assign pin_drop = pin_sgi ? (pin_intid >= 16'd16 || pin_operation == 2'd3) : (pin_intid < WINDOW_LOW || pin_intid >= WINDOW_HIGH);
    assign pin_route_kind = pin_sgi ? pin_operation : pin_kind;
    assign pin_index = pin_sgi ? 7'(SGI_INDEX) : 7'(pin_offset[LINE_W+4:5]);
    assign pin_slot = pin_sgi ? {1'b0, pin_intid[3:0]} : pin_offset[4:0];
  end else begin : g_base
    assign pin_drop = pin_kind == EVT_SGI || pin_intid < WINDOW_LOW || pin_intid >= WINDOW_HIGH;
    assign pin_route_kind = pin_kind;
    assign pin_index = 7'(pin_offset[LINE_W+4:5]);
    assign pin_slot = pin_offset[4:0];
  end

  assign next_new_vpe = start_fence ? start_vpe : switch_new_vpe;
  assign pin_new_match = pin_vpe == next_new_vpe;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      if (end_fence && switch_core == 4'(c))
        pin_match[c] = pin_vpe == switch_new_vpe;
      else
        pin_match[c] = pin_vpe == map_vpe[c*8 +: 8];
    end
  end

  // Input register on the ungated trunk
  assign evt_ready = rst_n && (!in_valid || in_leaves);
  assign capture = evt_ready && evt_valid;

  always_ff @(posedge mesh_clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else if (evt_ready)
      in_valid <= evt_valid;
  end

  always_ff @(posedge mesh_clk) begin
    if (capture) begin
      in_drop <= pin_drop;
      in_config <= evt_data[EVT_CONFIG_LSB +: 8];
      in_vpe <= pin_vpe;
      in_kind <= pin_route_kind;
      in_index <= pin_index;
      in_slot <= pin_slot;
      in_match <= pin_match;
      in_new_match <= pin_new_match;
    end else begin
      if (end_fence)
        in_match[switch_core] <= in_new_match;
      if (start_fence)
        in_new_match <= in_vpe == start_vpe;
    end
  end

  // Residency lookup. A vPE resident on two cores is a software error, and
  // the lowest core then takes its events.
  assign hit = in_match & map_valid & ~map_switching;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int c = 0; c < CORES; c++) begin
      hit_below[c] = seen;
      seen = seen | hit[c];
    end
  end

  assign first_hit = hit & ~hit_below;
  assign new_vpe_hit = switch_loading && switch_new_valid && in_new_match;
  assign to_core = |hit && !new_vpe_hit;

  always_comb begin
    core = '0;
    for (int c = 0; c < CORES; c++)
      if (first_hit[c])
        core = core | 4'(c);
  end

  // A fence goes only in a cycle in which no event leaves for its chain or
  // stream, so a switch does not hold the port. After FENCE_WAIT such cycles
  // it goes first and the event waits a cycle, which bounds the delay of the
  // switch. Engine events that pass an end fence are never for the new vPE,
  // which is resident from the loaded pulse on. An urgent flag is set only
  // while its fence is pending, so it blocks the events on its own.
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      fence_chain[c] = start_core[3] == (c >= CORES / 2);
      chain_taken[c] = start_urgent && fence_chain[c];
    end
  end

  assign core_ready = |(first_hit & credit_available & ~chain_taken);
  assign event_on_fence_chain = in_valid && !in_drop && |(hit & credit_available & fence_chain);
  assign start_sends = start_pending && start_ready && (start_urgent || !event_on_fence_chain);
  assign event_for_engine = in_valid && !in_drop && !to_core;
  assign end_sends = end_pending && engine_available && (end_urgent || !event_for_engine);
  assign engine_ready = engine_available && !end_urgent;
  assign in_leaves = in_valid && (in_drop || (to_core ? core_ready : engine_ready));
  assign range_drop = in_valid && in_drop;
  assign event_to_core = in_valid && !in_drop && to_core && core_ready;
  assign event_to_engine = in_valid && !in_drop && !to_core && engine_ready;

  // Fences. Whether the start fence has a credit is decided a cycle ahead,
  // to keep the credit lookup off the evt_ready path. No event goes to the
  // core once its switch has started, so after the first cycle only returns
  // change its credit, and start_ready need not wait for start_sends.
  assign start_pending_next = start_fence || (start_pending && !start_sends);
  assign start_core_next = start_fence ? start_fence_core : start_core;

  always_ff @(posedge region_clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_ready <= 1'b0;
      start_urgent <= 1'b0;
      start_wait <= '0;
      end_pending <= 1'b0;
      end_urgent <= 1'b0;
      end_wait <= '0;
    end else begin
      start_pending <= start_pending_next;
      if (start_fence)
        start_ready <= available_next[start_fence_core];
      else
        start_ready <= credit_available[start_core] || credit_returned[start_core];
      if (!start_pending || start_sends) begin
        start_wait <= '0;
        start_urgent <= 1'b0;
      end else if (start_ready) begin
        start_wait <= start_wait + 1'b1;
        start_urgent <= start_urgent || &start_wait;
      end
      if (end_fence)
        end_pending <= 1'b1;
      else if (end_sends)
        end_pending <= 1'b0;
      if (!end_pending || end_sends) begin
        end_wait <= '0;
        end_urgent <= 1'b0;
      end else if (engine_available) begin
        end_wait <= end_wait + 1'b1;
        end_urgent <= end_urgent || &end_wait;
      end
    end
  end

  always_ff @(posedge region_clk) begin
    start_core <= start_core_next;
    if (end_fence)
      end_vpe <= switch_new_vpe;
  end

  // Credits. Each counter keeps a registered flag for a nonzero count, to
  // keep the compare off the evt_ready path.
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      credit_taken[c] = (start_sends && start_core == 4'(c)) || (event_to_core && core == 4'(c));
    end
  end

  assign credit_returned = {south_credits, north_credits};

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      credit_next[c] = credit[c];
      available_next[c] = credit_available[c];
      if (credit_taken[c] && !credit_returned[c]) begin
        credit_next[c] = credit[c] - 1'b1;
        available_next[c] = credit[c] != CREDIT_W'(1);
      end else if (!credit_taken[c] && credit_returned[c]) begin
        credit_next[c] = credit[c] + 1'b1;
        available_next[c] = 1'b1;
      end
    end
  end

  always_ff @(posedge region_clk) begin
    for (int c = 0; c < CORES; c++) begin
      if (!rst_n) begin
        credit[c] <= CREDIT_W'(CORE_EVT_DEPTH);
        credit_available[c] <= 1'b1;
      end else begin
        credit[c] <= credit_next[c];
        credit_available[c] <= available_next[c];
      end
    end
  end

  always_ff @(posedge region_clk) begin
    if (!rst_n) begin
      engine_credits <= ENGINE_CREDIT_W'(ENGINE_EVT_DEPTH);
      engine_available <= 1'b1;
    end else if (engine_load && !engine_credit) begin
      engine_credits <= engine_credits - 1'b1;
      engine_available <= engine_credits != ENGINE_CREDIT_W'(1);
    end else if (!engine_load && engine_credit) begin
      engine_credits <= engine_credits + 1'b1;
      engine_available <= 1'b1;
    end
  end

  // Output registers
  assign routed.core = core;
  assign routed.kind = in_kind;
  assign routed.index = in_index;
  assign routed.slot = in_slot;
  assign routed.config_byte = in_config;

  assign fence.core = start_core;
  assign fence.kind = CHAIN_FENCE;
  assign fence.index = '0;
  assign fence.slot = '0;
  assign fence.config_byte = '0;

  assign routed_engine.vpe = in_vpe;
  assign routed_engine.kind = in_kind;
  assign routed_engine.index = in_index;
  assign routed_engine.slot = in_slot;
  assign routed_engine.config_byte = in_config;

  assign end_event.vpe = end_vpe;
  assign end_event.kind = CHAIN_FENCE;
  assign end_event.index = '0;
  assign end_event.slot = '0;
  assign end_event.config_byte = '0;

  assign north_load = (start_sends && !start_core[3]) || (event_to_core && !core[3]);
  assign south_load = (start_sends && start_core[3]) || (event_to_core && core[3]);
  assign engine_load = end_sends || event_to_engine;

  always_ff @(posedge region_clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      south_valid <= 1'b0;
      engine_valid <= 1'b0;
    end else begin
      north_valid <= north_load;
      south_valid <= south_load;
      engine_valid <= engine_load;
    end
  end

  vrd_clock_gate u_north_gate (
    .clk(mesh_clk),
    .enable(north_load),
    .test_enable(scan_en),
    .gated_clk(north_clk)
  );

  vrd_clock_gate u_south_gate (
    .clk(mesh_clk),
    .enable(south_load),
    .test_enable(scan_en),
    .gated_clk(south_clk)
  );

  vrd_clock_gate u_engine_gate (
    .clk(mesh_clk),
    .enable(engine_load),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

  always_ff @(posedge north_clk) begin
    north_event <= (start_sends && !start_core[3]) ? fence : routed;
  end

  always_ff @(posedge south_clk) begin
    south_event <= (start_sends && start_core[3]) ? fence : routed;
  end

  always_ff @(posedge engine_clk) begin
    engine_event <= end_sends ? end_event : routed_engine;
  end

  // Wake the region for any event, fence, credit or output in flight
  assign busy = in_valid || start_pending || end_pending || start_fence || end_fence
    || north_valid || south_valid || engine_valid
    || |credit_returned || engine_credit;

endmodule
