// vPE table: one 256x64 SRAM shared by the switch sequencer, the event
// dispatcher and the ring window. Operations run one at a time as read,
// capture, then respond with an optional write, so the doorbell-sent bit is
// changed by an atomic read-modify-write whoever asks. After every reset the
// table is cleared to zero, one entry a cycle, before the first operation.
module vrd_engine_table
  import vrd_pkg::*;
(
  input  logic clk,
  input  logic clk_trunk,
  input  logic rst_n,
  input  logic scan_en,

  // Switch sequencer
  input  logic switch_req_valid,
  input  logic [7:0] switch_req_vpe,
  input  logic switch_req_clear_sent,
  input  logic switch_req_doorbell,
  output logic switch_req_ready,
  output logic switch_rsp_valid,

  // Event dispatcher
  input  logic dispatch_req_valid,
  input  logic [7:0] dispatch_req_vpe,
  input  logic dispatch_req_doorbell,
  output logic dispatch_req_ready,
  output logic dispatch_rsp_valid,

  // Doorbell of an SGI merge, with no response
  input  logic merge_req_valid,
  input  logic [7:0] merge_req_vpe,
  output logic merge_req_ready,

  output vpe_entry_t rsp_entry,

  // Ring window and doorbell path
  input  logic ctl_tbl_req_valid,
  output logic ctl_tbl_req_ready,
  input  logic ctl_tbl_req_write,
  input  logic [7:0] ctl_tbl_req_vpe,
  input  logic [63:0] ctl_tbl_req_data,
  output logic ctl_tbl_rsp_valid,
  output logic [63:0] ctl_tbl_rsp_data,

  output logic ctl_dbl_valid,
  output logic [7:0] ctl_dbl_vpe,

  output logic wake,
  output logic busy
);

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    RESPOND
  } state_t;

  localparam logic [1:0] OWNER_SWITCH = 2'd0;
  localparam logic [1:0] OWNER_DISPATCH = 2'd1;
  localparam logic [1:0] OWNER_RING = 2'd2;
  localparam logic [1:0] OWNER_MERGE = 2'd3;

  // Clear after reset. The SRAM comes up with random contents, and a mesh
  // reset can leave doorbell-sent bits set. ctl_tbl_req_ready stays low until
  // the last entry is written, which is how the top sees the end of the clear.
  logic clearing;
  logic [7:0] clear_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == 8'd255)
        clearing <= 1'b0;
    end
  end

  // Ring request register, held until its response so the write data stays put
  logic ring_full;
  logic ring_busy;
  logic respond_ring;
  logic ring_write;
  logic [7:0] ring_vpe;
  logic [63:0] ring_data;
  logic ring_take;
  logic ring_accept;
  logic ring_clk;

  assign ring_accept = ctl_tbl_req_valid & ctl_tbl_req_ready;

  always_ff @(posedge clk_trunk) begin
    if (!rst_n) begin
      ring_full <= 1'b0;
      ring_busy <= 1'b0;
      ctl_tbl_req_ready <= 1'b0;
    end else begin
      ring_full <= (ring_full & !ring_take) | ring_accept;
      ring_busy <= (ring_busy & !respond_ring) | ring_accept;
      ctl_tbl_req_ready <= !((ring_busy & !respond_ring) | ring_accept) && !(clearing && clear_index != 8'd255);
    end
  end

  vrd_clock_gate u_ring_gate (
    .clk(clk_trunk),
    .enable(ring_accept | !rst_n),
    .test_enable(scan_en),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring_write <= ctl_tbl_req_write;
    ring_vpe <= ctl_tbl_req_vpe;
    ring_data <= ctl_tbl_req_data;
  end

  // Operation in progress
  state_t state;
  logic [1:0] owner;
  logic [7:0] op_vpe;
  logic op_clear_sent;
  logic op_doorbell;
  logic op_write;
  logic ring_turn;
  logic [63:0] read_data;
  logic [63:0] captured;
  vpe_entry_t current;
  vpe_entry_t updated;
  logic write_back;
  logic doorbell_fire;
  logic port_free;
  logic grant_switch;
  logic grant_dispatch;
  logic grant_ring;
  logic grant_merge;
  logic grant;

  assign current = vpe_entry_t'(captured);

  // Respond stage: decide the write-back
  always_comb begin
    updated = current;
    write_back = 1'b0;
    doorbell_fire = 1'b0;
    if (op_write) begin
      updated = vpe_entry_t'(ring_data);
      write_back = 1'b1;
    end else if (op_doorbell) begin
      if (current.valid && current.doorbell_enable && !current.doorbell_sent) begin
        updated.doorbell_sent = 1'b1;
        write_back = 1'b1;
        doorbell_fire = 1'b1;
      end
    end else if (op_clear_sent) begin
      updated.doorbell_sent = 1'b0;
      write_back = current.doorbell_sent;
    end
  end

  // Arbitration: the switch first, then a merger doorbell, then the
  // dispatcher and the ring in turn
  assign port_free = !clearing && ((state == IDLE) || (state == RESPOND && !write_back));
  assign grant_switch = port_free & switch_req_valid;
  assign grant_merge = port_free & !switch_req_valid & merge_req_valid;
  assign grant_dispatch = port_free & !switch_req_valid & !merge_req_valid & dispatch_req_valid & !(ring_full & ring_turn);
  assign grant_ring = port_free & !switch_req_valid & !merge_req_valid & ring_full & !(dispatch_req_valid & !ring_turn);
  assign grant = grant_switch | grant_merge | grant_dispatch | grant_ring;
  assign ring_take = grant_ring;

  assign switch_req_ready = grant_switch;
  assign dispatch_req_ready = grant_dispatch;
  assign merge_req_ready = grant_merge;
  assign switch_rsp_valid = (state == RESPOND) && (owner == OWNER_SWITCH);
  assign dispatch_rsp_valid = (state == RESPOND) && (owner == OWNER_DISPATCH);
  assign rsp_entry = current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      owner <= OWNER_SWITCH;
      ring_turn <= 1'b0;
      op_vpe <= '0;
      op_clear_sent <= 1'b0;
      op_doorbell <= 1'b0;
      op_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (grant)
            state <= CAPTURE;
        end
        CAPTURE: begin
          state <= RESPOND;
        end
        default: begin
          state <= grant ? CAPTURE : IDLE;
        end
      endcase

      if (grant) begin
        if (grant_switch) begin
          owner <= OWNER_SWITCH;
          op_vpe <= switch_req_vpe;
          op_clear_sent <= switch_req_clear_sent;
          op_doorbell <= switch_req_doorbell;
          op_write <= 1'b0;
        end else if (grant_merge) begin
          owner <= OWNER_MERGE;
          op_vpe <= merge_req_vpe;
          op_clear_sent <= 1'b0;
          op_doorbell <= 1'b1;
          op_write <= 1'b0;
        end else if (grant_dispatch) begin
          owner <= OWNER_DISPATCH;
          op_vpe <= dispatch_req_vpe;
          op_clear_sent <= 1'b0;
          op_doorbell <= dispatch_req_doorbell;
          op_write <= 1'b0;
        end else begin
          owner <= OWNER_RING;
          op_vpe <= ring_vpe;
          op_clear_sent <= 1'b0;
          op_doorbell <= 1'b0;
          op_write <= ring_write;
        end
      end

      if (grant_dispatch)
        ring_turn <= 1'b1;
      else if (grant_ring)
        ring_turn <= 1'b0;
    end
  end

  // Table SRAM
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;

  assign sram_write = (clearing && rst_n) || ((state == RESPOND) && write_back);
  assign sram_enable = sram_write | grant;

  always_comb begin
    sram_address = op_vpe;
    if (clearing)
      sram_address = clear_index;
    else if (grant_switch)
      sram_address = switch_req_vpe;
    else if (grant_merge)
      sram_address = merge_req_vpe;
    else if (grant_dispatch)
      sram_address = dispatch_req_vpe;
    else if (grant_ring)
      sram_address = ring_vpe;
  end

  vrd_sram_256x64 u_table (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(clearing ? 64'd0 : 64'(updated)),
    .read_data(read_data)
  );

  logic capture_clk;

  vrd_clock_gate u_capture_gate (
    .clk(clk),
    .enable((state == CAPTURE) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= read_data;
  end

  // Ring response and doorbell request
  logic output_clk;

  assign respond_ring = (state == RESPOND) && (owner == OWNER_RING);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_tbl_rsp_valid <= 1'b0;
      ctl_dbl_valid <= 1'b0;
    end else begin
      ctl_tbl_rsp_valid <= respond_ring;
      ctl_dbl_valid <= (state == RESPOND) && doorbell_fire;
    end
  end

  vrd_clock_gate u_output_gate (
    .clk(clk),
    .enable(respond_ring || (state == RESPOND && doorbell_fire) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n)
      ctl_dbl_vpe <= '0;
    else
      ctl_dbl_vpe <= op_vpe;
  end

  always_ff @(posedge output_clk) begin
    ctl_tbl_rsp_data <= updated;
  end

  assign wake = ring_full;
  assign busy = clearing | (state != IDLE) | ctl_tbl_rsp_valid | ctl_dbl_valid;

endmodule
