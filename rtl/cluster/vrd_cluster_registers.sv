// Mesh-side registers of the register ring
module vrd_cluster_registers
  import vrd_pkg::*;
#(
  parameter bit FINAL = 1'b0
) (
  input  logic mesh_clk,
  input  logic region_clk,
  input  logic rst_n,
  input  logic scan_en,

  // Ring crossing
  input  logic link_up,
  input  logic request_valid,
  input  logic [39:0] request_data,
  output logic request_pop,
  input  logic response_ready,
  output logic response_push,
  output logic [39:0] response_data,

  // Counted events
  input  logic range_drop,
  input  logic engine_drop,
  input  logic [8:0] tag_errors,
  input  logic [1:0] axi_error,

  // Status
  input  logic [CORES-1:0] resident,
  input  logic switch_active,

  // Table window
  output logic command_valid,
  output logic command_write,
  output logic [7:0] table_index,
  output logic [63:0] table_data,
  input  logic command_busy,
  input  logic command_read_done,
  input  logic [63:0] command_read_data,

  output logic busy
);

  localparam logic [31:0] CLUSTER_ID = 32'h5652_4400 + 32'(FINAL);

  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_WRITE = 2'd2;
  localparam logic [1:0] RING_ERROR = 2'd3;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_RANGE_DROPS = 6'h02;
  localparam logic [5:0] ADDR_TAG_ERRORS = 6'h03;
  localparam logic [5:0] ADDR_AXI_ERRORS = 6'h04;
  localparam logic [5:0] ADDR_TABLE_INDEX = 6'h08;
  localparam logic [5:0] ADDR_TABLE_DATA_LO = 6'h09;
  localparam logic [5:0] ADDR_TABLE_DATA_HI = 6'h0A;
  localparam logic [5:0] ADDR_TABLE_COMMAND = 6'h0B;

  logic held_valid;
  logic [39:0] held;
  logic held_clk;
  logic [1:0] held_kind;
  logic [5:0] held_address;
  logic [31:0] held_data;
  logic finish;
  logic write;

  logic defined;
  logic [31:0] read_data;
  logic [31:0] status;

  logic [31:0] range_drops;
  logic [31:0] tag_count;
  logic [31:0] axi_errors;
  logic range_clear;
  logic tag_clear;
  logic axi_clear;
  logic [8:0] range_increment;
  logic index_write;
  logic low_write;
  logic high_write;

  // Request held while it is answered. It is dropped when the crossing
  // goes down, or its response would land in the FIFOs after they restart.
  assign request_pop = request_valid && !held_valid;
  assign finish = held_valid && response_ready;

  always_ff @(posedge region_clk) begin
    if (!rst_n || !link_up)
      held_valid <= 1'b0;
    else if (request_pop)
      held_valid <= 1'b1;
    else if (finish)
      held_valid <= 1'b0;
  end

  vrd_clock_gate u_held_gate (
    .clk(mesh_clk),
    .enable(request_pop),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= request_data;
  end

  assign held_kind = held[39:38];
  assign held_address = held[37:32];
  assign held_data = held[31:0];
  assign write = finish && held_kind == RING_WRITE;

  // Read data
  assign status = {14'b0, command_busy, switch_active, resident};

  always_comb begin
    defined = 1'b1;
    read_data = '0;
    case (held_address)
      ADDR_ID: read_data = CLUSTER_ID;
      ADDR_STATUS: read_data = status;
      ADDR_RANGE_DROPS: read_data = range_drops;
      ADDR_TAG_ERRORS: read_data = tag_count;
      ADDR_AXI_ERRORS: read_data = axi_errors;
      ADDR_TABLE_INDEX: read_data = {24'b0, table_index};
      ADDR_TABLE_DATA_LO: read_data = table_data[31:0];
      ADDR_TABLE_DATA_HI: read_data = table_data[63:32];
      ADDR_TABLE_COMMAND: read_data = '0;
      default: defined = 1'b0;
    endcase
  end

  assign response_push = finish;

  always_comb begin
    if (!defined)
      response_data = {RING_ERROR, held_address, 32'b0};
    else if (held_kind == RING_READ)
      response_data = {RING_READ, held_address, read_data};
    else
      response_data = {RING_WRITE, held_address, 32'b0};
  end

  // Counters, cleared by any write
  assign range_clear = write && held_address == ADDR_RANGE_DROPS;
  assign tag_clear = write && held_address == ADDR_TAG_ERRORS;
  assign axi_clear = write && held_address == ADDR_AXI_ERRORS;
  assign range_increment = 9'(range_drop) + 9'(engine_drop);

  vrd_cluster_counter u_range_drops (
    .clk(mesh_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(range_clear),
    .increment(range_increment),
    .count(range_drops)
  );

  vrd_cluster_counter u_tag_errors (
    .clk(mesh_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(tag_clear),
    .increment(tag_errors),
    .count(tag_count)
  );

  vrd_cluster_counter u_axi_errors (
    .clk(mesh_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(axi_clear),
    .increment(9'(axi_error)),
    .count(axi_errors)
  );

  // Table window. A read result that meets a ring write of the same
  // register is taken over the write.
  assign index_write = write && held_address == ADDR_TABLE_INDEX;
  assign low_write = write && held_address == ADDR_TABLE_DATA_LO;
  assign high_write = write && held_address == ADDR_TABLE_DATA_HI;
  assign command_valid = write && held_address == ADDR_TABLE_COMMAND
    && (held_data == 32'd1 || held_data == 32'd2);
  assign command_write = held_data == 32'd2;

  logic index_clk;
  logic low_clk;
  logic high_clk;
  logic [31:0] table_low;
  logic [31:0] table_high;

  vrd_clock_gate u_index_gate (
    .clk(mesh_clk),
    .enable(index_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  vrd_clock_gate u_low_gate (
    .clk(mesh_clk),
    .enable(low_write || command_read_done || !rst_n),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  vrd_clock_gate u_high_gate (
    .clk(mesh_clk),
    .enable(high_write || command_read_done || !rst_n),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!rst_n)
      table_index <= '0;
    else
      table_index <= held_data[7:0];
  end

  always_ff @(posedge low_clk) begin
    if (!rst_n)
      table_low <= '0;
    else if (command_read_done)
      table_low <= command_read_data[31:0];
    else
      table_low <= held_data;
  end

  always_ff @(posedge high_clk) begin
    if (!rst_n)
      table_high <= '0;
    else if (command_read_done)
      table_high <= command_read_data[63:32];
    else
      table_high <= held_data;
  end

  assign table_data = {table_high, table_low};

  assign busy = request_valid || held_valid;

endmodule
