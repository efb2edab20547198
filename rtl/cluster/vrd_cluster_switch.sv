// Switch control and the residency map. Residency requests queue in order
// of arrival and start one at a time while the engine is idle. A start
// marks the core switching and sends its start fence, and the engine's
// loaded pulse marks the core resident again and sends the end fence.
module vrd_cluster_switch
  import vrd_pkg::*;
(
  input  logic mesh_clk,
  input  logic region_clk,
  input  logic rst_n,
  input  logic scan_en,

  // Residency requests from the two response chains
  input  logic north_request,
  input  logic [3:0] north_core,
  input  logic [8:0] north_payload,
  input  logic south_request,
  input  logic [3:0] south_core,
  input  logic [8:0] south_payload,

  // Engine
  output logic ctl_sw_valid,
  output logic [3:0] ctl_sw_core,
  output logic ctl_sw_old_valid,
  output logic [7:0] ctl_sw_old_vpe,
  output logic ctl_sw_new_valid,
  output logic [7:0] ctl_sw_new_vpe,
  input  logic ctl_sw_loaded,
  input  logic ctl_sw_done,

  // Map and switch toward the router
  output logic [CORES-1:0] map_valid,
  output logic [CORES-1:0] map_switching,
  output logic [CORES*8-1:0] map_vpe,
  output logic switch_loading,
  output logic switch_new_valid,
  output logic [7:0] switch_new_vpe,
  output logic start_fence,
  output logic [3:0] start_fence_core,
  output logic [7:0] start_vpe,
  output logic end_fence,
  output logic [3:0] switch_core,

  output logic switch_active,
  output logic busy
);

  typedef struct packed {
    logic [3:0] core;
    logic resident;
    logic [7:0] vpe;
  } request_entry_t;

  typedef enum logic [1:0] {
    SWITCH_IDLE,
    SWITCH_LOADING,
    SWITCH_FINISHING
  } switch_state_t;

  request_entry_t queue [CORES];
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic queue_empty;
  request_entry_t head;
  request_entry_t north_entry;
  request_entry_t south_entry;
  logic [3:0] second_slot;

  switch_state_t state;
  logic start;
  logic loaded;
  logic output_clk;

  // Request queue, one entry per core at most
  assign north_entry.core = north_core;
  assign north_entry.resident = north_payload[8];
  assign north_entry.vpe = north_payload[7:0];
  assign south_entry.core = south_core;
  assign south_entry.resident = south_payload[8];
  assign south_entry.vpe = south_payload[7:0];
  assign second_slot = write_pointer[3:0] + 4'(north_request);

  for (genvar slot = 0; slot < CORES; slot++) begin : g_queue
    logic slot_clk;
    logic north_here;
    logic south_here;
    request_entry_t entry;

    assign north_here = north_request && write_pointer[3:0] == 4'(slot);
    assign south_here = south_request && second_slot == 4'(slot);

    vrd_clock_gate u_gate (
      .clk(mesh_clk),
      .enable(north_here || south_here),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= north_here ? north_entry : south_entry;
    end

    assign queue[slot] = entry;
  end

  assign queue_empty = write_pointer == read_pointer;
  assign head = queue[read_pointer[3:0]];

  always_ff @(posedge region_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 5'(north_request) + 5'(south_request);
      if (start)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  // Switch sequence
  assign start = state == SWITCH_IDLE && !queue_empty;
  assign loaded = state == SWITCH_LOADING && ctl_sw_loaded;

  always_ff @(posedge region_clk) begin
    if (!rst_n) begin
      state <= SWITCH_IDLE;
    end else begin
      case (state)
        SWITCH_IDLE:
          if (start)
            state <= SWITCH_LOADING;
        SWITCH_LOADING:
          if (ctl_sw_loaded)
            state <= SWITCH_FINISHING;
        default:
          if (ctl_sw_done)
            state <= SWITCH_IDLE;
      endcase
    end
  end

  always_ff @(posedge region_clk) begin
    if (start) begin
      switch_core <= head.core;
      switch_new_valid <= head.resident;
      switch_new_vpe <= head.vpe;
    end
  end

  assign switch_loading = state == SWITCH_LOADING;
  assign switch_active = state != SWITCH_IDLE;
  assign start_fence = start;
  assign start_fence_core = head.core;
  assign start_vpe = head.vpe;
  assign end_fence = loaded;

  // Residency map
  for (genvar c = 0; c < CORES; c++) begin : g_map
    logic entry_enable;
    logic starts_here;
    logic loads_here;
    logic entry_valid;
    logic entry_switching;
    logic [7:0] entry_vpe;

    assign starts_here = start && head.core == 4'(c);
    assign loads_here = loaded && switch_core == 4'(c);

    assign entry_enable = starts_here || loads_here || !rst_n;

    always_ff @(posedge mesh_clk) begin
      if (entry_enable) begin
        if (!rst_n) begin
          entry_valid <= 1'b0;
          entry_switching <= 1'b0;
          entry_vpe <= '0;
        end else if (loads_here) begin
          entry_valid <= switch_new_valid;
          entry_switching <= 1'b0;
          entry_vpe <= switch_new_vpe;
        end else begin
          entry_switching <= 1'b1;
        end
      end
    end

    assign map_valid[c] = entry_valid;
    assign map_switching[c] = entry_switching;
    assign map_vpe[c*8 +: 8] = entry_vpe;
  end

  // Start message to the engine
  always_ff @(posedge region_clk) begin
    if (!rst_n)
      ctl_sw_valid <= 1'b0;
    else
      ctl_sw_valid <= start;
  end

  vrd_clock_gate u_output_gate (
    .clk(mesh_clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    ctl_sw_core <= head.core;
    ctl_sw_old_valid <= map_valid[head.core];
    ctl_sw_old_vpe <= map_vpe[head.core*8 +: 8];
    ctl_sw_new_valid <= head.resident;
    ctl_sw_new_vpe <= head.vpe;
  end

  assign busy = switch_active || !queue_empty || north_request || south_request || ctl_sw_valid;

endmodule
