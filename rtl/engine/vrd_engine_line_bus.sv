// Line bus output with the staging buffer. A fresh line goes straight to the
// bus when the quad has already cleaned it and the bus is free, otherwise it
// is written to the staging SRAM. The SRAM is read in cycles without a fresh
// line, lowest cleaned line first, and its data owns the bus the next cycle.
module vrd_engine_line_bus
  import vrd_pkg::*;
#(
  parameter bit FINAL = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic start,
  input  logic [3:0] core,
  input  logic [LINE_W:0] clean_count,

  input  logic [LINE_W-1:0] next_index,
  input  logic fresh_valid,
  input  logic [LINE_W-1:0] fresh_index,
  input  logic [255:0] fresh_data,
  input  logic fresh_sgi,
  input  logic clean_ended,

  // Merger write copies and their reads for the load
  input  logic copy_request,
  output logic copy_ready,
  input  logic copy_write,
  input  logic [5:0] copy_row,
  input  logic [255:0] copy_data,
  input  logic fill_read,
  input  logic [5:0] fill_row,
  output logic fill_grant,
  output logic [255:0] staged_data,

  input  logic event_valid,
  input  chain_event_t event_data,
  output logic event_taken,
  input  logic done_valid,
  output logic done_taken,
  output logic all_sent,

  output logic line_valid,
  output logic [3:0] line_core,
  output logic [6:0] line_index,
  output logic [1:0] line_kind,
  output logic [255:0] line_data,

  output logic busy
);

  // Lines the quad has cleaned, registered to keep the count compare off
  // the staging SRAM address path
  logic [LINES-1:0] cleaned;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      if (!rst_n || start)
        cleaned[i] <= 1'b0;
      else
        cleaned[i] <= (LINE_W+1)'(i) < clean_count;
    end
  end

  // Staged lines and the drain choice
  logic [LINES-1:0] staged;
  logic [LINES-1:0] drainable;
  logic [LINE_W-1:0] drain_index;
  logic drain_read;
  logic drain_out;
  logic [LINE_W-1:0] drain_out_index;
  logic fresh_direct;
  logic fresh_stage;

  assign drainable = staged & cleaned;

  always_comb begin
    drain_index = '0;
    for (int i = LINES - 1; i >= 0; i--) begin
      if (drainable[i])
        drain_index = LINE_W'(i);
    end
  end

  // Whether the fresh line was cleaned is looked up a cycle ahead, from the
  // line in the stage before. A clean response in between only sends the
  // line through the staging buffer.
  logic fresh_cleaned;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fresh_cleaned <= 1'b0;
    else
      fresh_cleaned <= (LINE_W+1)'(next_index) < clean_count;
  end

  // The SGI word goes after every line and after RSP_CLEAN_END, so it waits
  // in its own row until no line is left in the buffer
  logic sgi_staged;
  logic sgi_clear;
  logic sgi_drain;
  logic sgi_out;

  assign sgi_clear = clean_ended && staged == '0;
  assign fresh_direct = fresh_valid && (fresh_sgi ? sgi_clear : fresh_cleaned) && !drain_out;
  assign fresh_stage = fresh_valid && !fresh_direct;
  // Port order: a fresh line to stage, a read of a merger copy for the
  // load, a merger copy, then the drain. Rows 56 to 63 hold the copies, one
  // per merger write tracker, so LINES must stay at most 56.
  assign fill_grant = fill_read && !fresh_stage;
  assign copy_ready = !fresh_stage && !fill_read;
  assign drain_read = !fresh_valid && drainable != '0 && !fill_read && !copy_request;
  assign sgi_drain = !fresh_valid && sgi_staged && sgi_clear && !fill_read && !copy_request;

  if (LINES > 56) begin : g_rows
    $error("the staging SRAM holds the merger copies in rows 56 to 63, so LINES must be at most 56");
  end

  if (FINAL) begin : g_sgi
    if (LINES > 55) begin : g_sgi_row
      $error("the SGI word takes row LINES of the staging SRAM, below the merger copies");
    end

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        sgi_staged <= 1'b0;
        sgi_out <= 1'b0;
      end else begin
        if (fresh_stage && fresh_sgi)
          sgi_staged <= 1'b1;
        else if (sgi_drain)
          sgi_staged <= 1'b0;
        sgi_out <= sgi_drain;
      end
    end
  end else begin : g_base
    assign sgi_staged = 1'b0;
    assign sgi_out = 1'b0;
  end

  // Staging SRAM, one access a cycle
  logic [5:0] sram_address;

  always_comb begin
    if (fresh_stage)
      sram_address = fresh_sgi ? 6'(LINES) : 6'(fresh_index);
    else if (fill_grant)
      sram_address = fill_row;
    else if (copy_write)
      sram_address = copy_row;
    else if (sgi_drain)
      sram_address = 6'(LINES);
    else
      sram_address = 6'(drain_index);
  end

  vrd_sram_64x256 u_staging (
    .clk(clk),
    .enable(fresh_stage || fill_grant || copy_write || drain_read || sgi_drain),
    .write(fresh_stage || copy_write),
    .address(sram_address),
    .write_data(fresh_stage ? fresh_data : copy_data),
    .read_data(staged_data)
  );

  // Event spacing: LINE_EVENT and LINE_DONE at least four cycles after an event
  logic [1:0] spacing;
  logic quiet;
  logic send_event;
  logic send_done;

  assign quiet = spacing == 2'd3;
  assign send_event = event_valid && quiet && !drain_out && !fresh_valid;
  assign send_done = done_valid && !event_valid && quiet && !drain_out && !fresh_valid;
  assign event_taken = send_event;
  assign done_taken = send_done;

  logic [LINE_W:0] sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= '0;
      drain_out <= 1'b0;
      drain_out_index <= '0;
      spacing <= 2'd3;
      sent <= '0;
      line_valid <= 1'b0;
    end else begin
      if (start) begin
        staged <= '0;
        sent <= '0;
      end else begin
        for (int i = 0; i < LINES; i++) begin
          if (fresh_stage && !fresh_sgi && fresh_index == LINE_W'(i))
            staged[i] <= 1'b1;
          else if (drain_read && drain_index == LINE_W'(i))
            staged[i] <= 1'b0;
        end
        if (drain_out || fresh_direct)
          sent <= sent + 1'b1;
      end
      drain_out <= drain_read || sgi_drain;
      drain_out_index <= drain_index;
      if (send_event)
        spacing <= 2'd0;
      else if (!quiet)
        spacing <= spacing + 1'b1;
      line_valid <= drain_out || fresh_direct || send_event || send_done;
    end
  end

  assign all_sent = sent == (LINE_W+1)'(LINES + int'(FINAL));

  // Output register
  logic out_clk;

  vrd_clock_gate u_out_gate (
    .clk(clk),
    .enable(drain_out || fresh_direct || send_event || send_done || !rst_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      line_core <= '0;
      line_index <= '0;
      line_kind <= LINE_LOAD;
    end else begin
      line_core <= core;
      if (drain_out)
        line_index <= sgi_out ? 7'(SGI_INDEX) : 7'(drain_out_index);
      else if (fresh_direct)
        line_index <= fresh_sgi ? 7'(SGI_INDEX) : 7'(fresh_index);
      else
        line_index <= '0;
      if (send_event)
        line_kind <= LINE_EVENT;
      else if (send_done)
        line_kind <= LINE_DONE;
      else
        line_kind <= LINE_LOAD;
    end
  end

  always_ff @(posedge out_clk) begin
    if (drain_out)
      line_data <= staged_data;
    else if (fresh_direct)
      line_data <= fresh_data;
    else if (send_event)
      line_data <= 256'(event_data);
    else
      line_data <= '0;
  end

  assign busy = drain_out | line_valid | (spacing != 2'd3);

endmodule
