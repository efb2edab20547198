// Applies merger operations to an SGI beat, and flags an SGI that they make
// pending and enabled
module vrd_engine_sgi_ops #(
  parameter int OPS = 4
) (
  input  logic [255:0] beat_in,
  input  logic [OPS-1:0] op_valid,
  input  logic [OPS-1:0] op_pending,
  input  logic [OPS-1:0] op_set,
  input  logic [OPS-1:0][3:0] op_number,
  input  logic [OPS-1:0] op_config_valid,
  input  logic [OPS-1:0][6:0] op_config,
  input  logic enable,
  output logic [255:0] beat_out,
  output logic raised
);

  // Later slots win, so tracker operations go ahead of entry operations.
  // The number is decoded rather than used as a part-select base, for the
  // same netlist reason as in the switch FIFO.
  always_comb begin
    beat_out = beat_in;
    for (int k = 0; k < OPS; k++) begin
      for (int n = 0; n < 16; n++) begin
        if (enable && op_valid[k] && op_number[k] == 4'(n)) begin
          if (op_pending[k])
            beat_out[8*n + 2] = op_set[k];
          if (op_config_valid[k]) begin
            beat_out[8*n + 3 +: 5] = op_config[k][6:2];
            beat_out[8*n +: 2] = op_config[k][1:0];
          end
        end
      end
    end
  end

  always_comb begin
    raised = 1'b0;
    for (int n = 0; n < 16; n++) begin
      if (beat_out[8*n + 2] && beat_out[8*n] && !(beat_in[8*n + 2] && beat_in[8*n]))
        raised = 1'b1;
    end
  end

endmodule
