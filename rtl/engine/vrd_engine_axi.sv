// AXI4 master port: output registers for the address and write data
// channels, input registers for read data and write responses. The switch
// comes first on both request sides, and every response that is not OKAY
// is counted.
module vrd_engine_axi
  import vrd_pkg::*;
(
  input  logic clk,
  input  logic clk_trunk,
  input  logic rst_n,
  input  logic scan_en,

  // Read requests
  input  logic load_read_valid,
  input  logic [47:0] load_read_address,
  input  logic [7:0] load_read_length,
  output logic load_read_ready,
  input  logic merge_read_valid,
  input  logic [47:0] merge_read_address,
  input  logic [3:0] merge_read_id,
  output logic merge_read_ready,

  // Write requests, single beats
  input  logic clean_write_valid,
  input  logic [47:0] clean_write_address,
  input  logic [255:0] clean_write_data,
  input  logic [31:0] clean_write_strobe,
  output logic clean_write_ready,
  input  logic merge_write_valid,
  input  logic [47:0] merge_write_address,
  input  logic [255:0] merge_write_data,
  input  logic [3:0] merge_write_id,
  output logic merge_write_ready,

  // Registered responses
  input  logic merge_r_room,
  output logic r_valid,
  output logic [3:0] r_id,
  output logic [255:0] r_data,
  output logic b_valid,
  output logic [3:0] b_id,

  output logic [1:0] ctl_axi_error,

  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [3:0] axi_awid,
  output logic [47:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0] axi_wstrb,
  output logic axi_wlast,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [3:0] axi_bid,
  input  logic [1:0] axi_bresp,
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [3:0] axi_arid,
  output logic [47:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [3:0] axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  output logic wake,
  output logic busy
);

  // Every transfer is 32 bytes wide, INCR, and every write is one beat
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_wlast = 1'b1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  // Read address channel
  logic ar_free;
  logic ar_load;
  logic ar_clk;

  assign ar_free = !axi_arvalid || axi_arready;
  assign load_read_ready = ar_free && load_read_valid;
  assign merge_read_ready = ar_free && !load_read_valid && merge_read_valid;
  assign ar_load = load_read_ready || merge_read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      axi_arvalid <= 1'b0;
    else if (ar_free)
      axi_arvalid <= ar_load;
  end

  vrd_clock_gate u_ar_gate (
    .clk(clk),
    .enable(ar_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(ar_clk)
  );

  // Narrow fields are reset so that no control output is unknown
  always_ff @(posedge ar_clk) begin
    if (!rst_n) begin
      axi_arid <= '0;
      axi_arlen <= '0;
    end else if (load_read_valid) begin
      axi_arid <= 4'd0;
      axi_arlen <= load_read_length;
    end else begin
      axi_arid <= merge_read_id;
      axi_arlen <= 8'd0;
    end
  end

  always_ff @(posedge ar_clk) begin
    axi_araddr <= load_read_valid ? load_read_address : merge_read_address;
  end

  // Write address and data channels, loaded together. A merger write waits
  // while a load read is at the read address pins, because the write may be
  // to the beat being read and must not reach memory ahead of the read. The
  // wait leaves out axi_arready to keep the input pin off this path.
  logic w_free;
  logic w_load;
  logic load_waiting;
  logic aw_clk;
  logic w_clk;

  assign w_free = (!axi_awvalid || axi_awready) && (!axi_wvalid || axi_wready);
  assign load_waiting = axi_arvalid && axi_arid == 4'd0;
  assign clean_write_ready = w_free && clean_write_valid;
  assign merge_write_ready = w_free && !clean_write_valid && merge_write_valid && !load_waiting;
  assign w_load = clean_write_ready || merge_write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
    end else begin
      if (w_load)
        axi_awvalid <= 1'b1;
      else if (axi_awready)
        axi_awvalid <= 1'b0;
      if (w_load)
        axi_wvalid <= 1'b1;
      else if (axi_wready)
        axi_wvalid <= 1'b0;
    end
  end

  vrd_clock_gate u_aw_gate (
    .clk(clk),
    .enable(w_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (!rst_n)
      axi_awid <= '0;
    else
      axi_awid <= clean_write_valid ? 4'd0 : merge_write_id;
  end

  always_ff @(posedge aw_clk) begin
    axi_awaddr <= clean_write_valid ? clean_write_address : merge_write_address;
  end

  vrd_clock_gate u_w_gate (
    .clk(clk),
    .enable(w_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (!rst_n)
      axi_wstrb <= '0;
    else
      axi_wstrb <= clean_write_valid ? clean_write_strobe : '1;
  end

  always_ff @(posedge w_clk) begin
    axi_wdata <= clean_write_valid ? clean_write_data : merge_write_data;
  end

  // Read data and write response registers
  logic r_take;
  logic b_take;
  logic r_clk;
  logic b_clk;
  logic [1:0] r_resp;
  logic [1:0] b_resp;

  assign r_take = axi_rvalid && axi_rready;
  assign b_take = axi_bvalid && axi_bready;

  always_ff @(posedge clk_trunk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      axi_bready <= 1'b0;
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      axi_rready <= merge_r_room;
      axi_bready <= 1'b1;
      r_valid <= r_take;
      b_valid <= b_take;
    end
  end

  vrd_clock_gate u_r_gate (
    .clk(clk_trunk),
    .enable(r_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_id <= axi_rid;
    r_data <= axi_rdata;
    r_resp <= axi_rresp;
  end

  vrd_clock_gate u_b_gate (
    .clk(clk_trunk),
    .enable(b_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk(b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_id <= axi_bid;
    b_resp <= axi_bresp;
  end

  // Error count
  // An R and a B error can arrive in one cycle, so the top takes a count of
  // up to two each cycle and no error waits.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ctl_axi_error <= '0;
    else
      ctl_axi_error <= 2'(r_valid && r_resp != 2'b00) + 2'(b_valid && b_resp != 2'b00);
  end

  assign wake = r_valid | b_valid;
  assign busy = axi_arvalid | axi_awvalid | axi_wvalid | (ctl_axi_error != '0);

endmodule
