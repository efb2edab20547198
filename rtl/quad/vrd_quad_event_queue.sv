// Event queue of one core, CORE_EVT_DEPTH entries, paced by credits
module vrd_quad_event_queue
  import vrd_pkg::*;
#(
  parameter int WIDTH = 21
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  input  logic pop_second,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic second_valid,
  output logic [WIDTH-1:0] second_data,
  output logic not_empty,
  output logic [$clog2(CORE_EVT_DEPTH):0] used
);

  localparam int DEPTH = CORE_EVT_DEPTH;
  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W:0] count;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [POINTER_W:0] pops;
  logic [POINTER_W-1:0] second_pointer;

  assign pops = (POINTER_W+1)'(pop) + (POINTER_W+1)'(pop_second);
  assign second_pointer = read_pointer + 1'b1;

  // Entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic entry_write;

    assign entry_write = push & (write_pointer == POINTER_W'(index));

    vrd_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] value_q;

    always_ff @(posedge entry_clk) begin
      value_q <= push_data;
    end

    assign entry[index] = value_q;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      read_pointer <= read_pointer + POINTER_W'(pops);
      count <= count + (POINTER_W+1)'(push) - pops;
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry[read_pointer];
  assign second_valid = count > (POINTER_W+1)'(1);
  assign second_data = entry[second_pointer];
  assign not_empty = head_valid;
  assign used = count;

endmodule
