// Event dispatcher: takes the queue head and either hands it to the switch
// (end fence, or an event for the vPE being loaded), or looks its vPE up in
// the table and passes set and clear events, and in the final revision every
// SGI event, to the merger. The head stays in the queue until it is handled,
// so events leave in order.
module vrd_engine_dispatch
  import vrd_pkg::*;
#(
  parameter bit FINAL = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic head_valid,
  input  engine_event_t head,
  output logic head_pop,

  // Switch in progress
  input  logic switch_events,
  input  logic switch_new_valid,
  input  logic [7:0] switch_new_vpe,
  output engine_event_t current,
  output logic fence,
  output logic fifo_push,
  input  logic fifo_full,
  output logic lookup_busy,

  // vPE table
  output logic table_req_valid,
  output logic table_req_doorbell,
  input  logic table_req_ready,
  input  logic table_rsp_valid,
  input  vpe_entry_t table_rsp_entry,

  // Pending merger
  output logic merge_valid,
  output logic [35:0] merge_base,
  input  logic merge_ready,

  output logic ctl_drop,
  output logic busy
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    INSERT
  } state_t;

  state_t state;
  logic new_vpe_event;
  logic to_switch;
  logic to_table;
  logic answer;
  logic keep;
  logic [35:0] saved_base;
  logic current_clk;
  logic head_sgi;
  logic current_sgi;

  // An SGI's doorbell depends on its enable in the save beat, so the merge
  // asks for it, not the lookup. Its configure events are merged too.
  if (FINAL) begin : g_sgi
    assign head_sgi = head.index == 7'(SGI_INDEX);
    assign current_sgi = current.index == 7'(SGI_INDEX);
  end else begin : g_base
    assign head_sgi = 1'b0;
    assign current_sgi = 1'b0;
  end

  // Event under lookup, a copy of the queue head
  vrd_clock_gate u_current_gate (
    .clk(clk),
    .enable(to_table || !rst_n),
    .test_enable(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= head;
  end

  // Every event for the incoming vPE taken after the switch starts goes to
  // the switch FIFO. One whose lookup began just before the start finishes
  // its lookup (and doorbell) and then goes to the FIFO too, or to the
  // merger when the start comes in its last cycle; the switch reads the new
  // vPE's table entry only after it, so the load sees the merger entry.
  logic [7:0] next_vpe;

  assign to_switch = switch_events && switch_new_valid && head.vpe == switch_new_vpe;
  assign next_vpe = to_table ? head.vpe : current.vpe;

  always_ff @(posedge clk) begin
    if (!rst_n)
      new_vpe_event <= 1'b0;
    else
      new_vpe_event <= switch_events && switch_new_valid && next_vpe == switch_new_vpe;
  end
  assign to_table = (state == IDLE) && head_valid && head.kind != CHAIN_FENCE && !to_switch;
  assign fence = (state == IDLE) && head_valid && head.kind == CHAIN_FENCE;
  assign fifo_push = (state == IDLE) ? (head_valid && head.kind != CHAIN_FENCE && to_switch && !fifo_full)
                                     : (((answer && keep) || state == INSERT) && new_vpe_event && !fifo_full);
  assign table_req_valid = to_table;
  assign table_req_doorbell = head.kind == CHAIN_SET && !head_sgi;
  assign lookup_busy = state != IDLE;

  // Table answer: an invalid entry drops the event with a count, and a vLPI
  // configure event for a vPE that is not resident is dropped silently
  assign answer = (state == WAIT) && table_rsp_valid;
  assign keep = table_rsp_entry.valid && (current.kind != CHAIN_CONFIGURE || current_sgi);
  assign merge_valid = ((answer && keep) || state == INSERT) && !new_vpe_event;
  assign merge_base = (state == INSERT) ? saved_base : table_rsp_entry.base;

  always_comb begin
    head_pop = fence | fifo_push;
    if (answer && !keep)
      head_pop = 1'b1;
    if (merge_valid && merge_ready)
      head_pop = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ctl_drop <= 1'b0;
      saved_base <= '0;
    end else begin
      ctl_drop <= answer && !table_rsp_entry.valid;
      case (state)
        IDLE: begin
          if (to_table && table_req_ready)
            state <= WAIT;
        end
        WAIT: begin
          if (answer) begin
            saved_base <= table_rsp_entry.base;
            if (keep && !(new_vpe_event ? !fifo_full : merge_ready))
              state <= INSERT;
            else
              state <= IDLE;
          end
        end
        default: begin
          if (new_vpe_event ? !fifo_full : merge_ready)
            state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE) | ctl_drop;

endmodule
