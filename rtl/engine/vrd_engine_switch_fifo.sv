// Switch event FIFO: events for the vPE being loaded. Each event is either
// applied to its line as the line is assembled, or, if its line has already
// gone by, forwarded later as LINE_EVENT. Entries shift toward the head so
// that the fold over them runs oldest first.
module vrd_engine_switch_fifo
  import vrd_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic push,
  input  engine_event_t push_event,
  output logic full,
  output logic empty,

  // Line being assembled, named a cycle ahead
  input  logic next_valid,
  input  logic [6:0] next_index,
  input  logic [255:0] line_in,
  output logic [255:0] line_out,

  // Head
  output logic head_applied,
  output engine_event_t head_event,
  input  logic pop
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0] count;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] applied;
  engine_event_t entries [DEPTH];
  logic [DEPTH-1:0] match;

  assign full = count == COUNT_W'(DEPTH);
  assign empty = count == '0;
  assign head_applied = applied[0];
  assign head_event = entries[0];

  // Events match the line a cycle ahead. One pushed meanwhile misses the
  // line and is forwarded later. Entries shift only after the last line.
  logic [DEPTH-1:0] match_next;

  always_comb begin
    for (int e = 0; e < DEPTH; e++)
      match_next[e] = next_valid && occupied[e] && entries[e].index == next_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      match <= '0;
    else
      match <= match_next;
  end

  // Fold the matching events into the line, oldest first. The slot is
  // decoded instead of used as a part-select base, because Yosys writes a
  // variable multi-bit part-select write as a select at a negative offset,
  // which Verilator reads as zero in the netlist bench runs.
  always_comb begin
    line_out = line_in;
    for (int e = 0; e < DEPTH; e++) begin
      for (int s = 0; s < 32; s++) begin
        if (match[e] && entries[e].slot == 5'(s)) begin
          case (entries[e].kind)
            CHAIN_SET: line_out[8*s + 2] = 1'b1;
            CHAIN_CLEAR: line_out[8*s + 2] = 1'b0;
            CHAIN_CONFIGURE: begin
              line_out[8*s +: 2] = entries[e].config_byte[1:0];
              line_out[8*s + 3 +: 5] = entries[e].config_byte[7:3];
            end
            default: ;
          endcase
        end
      end
    end
  end

  // Shift register storage
  logic [COUNT_W-1:0] tail;
  logic [DEPTH:0] applied_now;

  assign tail = count - COUNT_W'(pop);
  assign applied_now = {1'b0, applied | match};

  // No wrapper gate here. Yosys gives each entry's enable its own gate on the
  // root clock, and a wrapper would put those gates behind it.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH - 1; e++) begin
      if (pop)
        entries[e] <= entries[e + 1];
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (push && COUNT_W'(e) == tail)
        entries[e] <= push_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      occupied <= '0;
      applied <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      for (int e = 0; e < DEPTH; e++)
        occupied[e] <= COUNT_W'(e) < count + COUNT_W'(push) - COUNT_W'(pop);
      for (int e = 0; e < DEPTH; e++) begin
        if (push && COUNT_W'(e) == tail)
          applied[e] <= 1'b0;
        else if (pop)
          applied[e] <= applied_now[e + 1];
        else
          applied[e] <= applied_now[e];
      end
    end
  end

endmodule
