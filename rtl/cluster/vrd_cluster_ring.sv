// Register-ring node: the ring-clock side and the crossing to the mesh side.
// Requests and responses cross in two asynchronous FIFOs that are held and
// released as a unit. The ring side zeroes its pointers once the mesh side
// has stopped, then raises a request level; the mesh side zeroes its own
// once it sees the level low, and acknowledges when it sees it high again.
// Each side drops out when the other does, so neither sees a pointer jump
// back. The ring side keeps the addresses of its outstanding requests, so a
// request that is not forwarded, or whose response is lost to a mesh reset,
// is answered in order with an error.
module vrd_cluster_ring (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic mesh_clk,
  input  logic mesh_rst_n,
  input  logic scan_en,

  // Ring pins
  input  logic ring_in_valid,
  input  logic [39:0] ring_in_data,
  output logic ring_out_valid,
  output logic [39:0] ring_out_data,

  // Mesh side
  output logic request_valid,
  output logic [39:0] request_data,
  input  logic request_pop,
  output logic response_ready,
  input  logic response_push,
  input  logic [39:0] response_data,
  output logic link_up,
  output logic mesh_wake
);

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_REQUEST,
    RING_RUN
  } ring_state_t;

  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_WRITE = 2'd2;
  localparam logic [1:0] RING_ERROR = 2'd3;

  // Ring side
  logic in_valid;
  logic [39:0] in_data;
  logic in_clk;
  ring_state_t ring_state;
  logic ring_request;
  logic mesh_ack_at_ring;
  logic mesh_alive_at_ring;
  logic ring_forward;
  logic ring_answer;
  logic ring_leaving;
  logic ring_clear;

  logic request_full;
  logic request_write_zero;
  logic request_write_remote_zero;
  logic response_empty;
  logic response_read_zero;
  logic response_read_remote_zero;
  logic [39:0] response_at_ring;

  logic [5:0] pending_address [4];
  logic [3:0] pending_forwarded;
  logic [2:0] pending_write;
  logic [2:0] pending_read;
  logic pending_full;
  logic pending_empty;
  logic accept;
  logic forward;
  logic answer_error;
  logic answer_response;
  logic answer;
  logic out_clk;

  // Mesh side
  logic ring_request_at_mesh;
  logic mesh_up;
  logic seen_low;
  logic mesh_clear;
  logic request_empty;
  logic request_read_zero;
  logic response_full;
  logic response_write_zero;
  logic response_write_remote_zero;

  // Input register
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
  end

  vrd_clock_gate u_in_gate (
    .clk(ring_clk),
    .enable(ring_in_valid),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= ring_in_data;
  end

  // Ring side of the handshake
  vrd_sync #(
    .WIDTH(2)
  ) u_mesh_sync (
    .clk(ring_clk),
    .async_in({mesh_up, mesh_rst_n}),
    .sync_out({mesh_ack_at_ring, mesh_alive_at_ring})
  );

  // Requests are forwarded from the request phase on, while the mesh side is
  // out of reset, so the first request after a ring reset is served. The
  // request phase is abandoned if the mesh side goes into reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
    end else begin
      case (ring_state)
        RING_IDLE:
          if (!mesh_ack_at_ring && request_write_zero && request_write_remote_zero
              && response_read_zero && response_read_remote_zero)
            ring_state <= RING_REQUEST;
        RING_REQUEST:
          if (!mesh_alive_at_ring)
            ring_state <= RING_IDLE;
          else if (mesh_ack_at_ring)
            ring_state <= RING_RUN;
        default:
          if (!mesh_ack_at_ring)
            ring_state <= RING_IDLE;
      endcase
    end
  end

  // The level that crosses to the mesh side comes straight from a flop,
  // because a decode of the two state bits can glitch into the synchroniser
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_request <= 1'b0;
    else if (ring_state == RING_IDLE)
      ring_request <= !mesh_ack_at_ring && request_write_zero && request_write_remote_zero
        && response_read_zero && response_read_remote_zero;
    else if (ring_state == RING_REQUEST)
      ring_request <= mesh_alive_at_ring;
    else
      ring_request <= mesh_ack_at_ring;
  end
  assign ring_answer = ring_state == RING_RUN && mesh_ack_at_ring;
  assign ring_forward = ring_answer || (ring_state == RING_REQUEST && mesh_alive_at_ring);
  assign ring_leaving = (ring_state == RING_RUN && !mesh_ack_at_ring)
    || (ring_state == RING_REQUEST && !mesh_alive_at_ring);
  assign ring_clear = ring_state == RING_IDLE && !mesh_ack_at_ring;

  // Outstanding requests
  assign accept = in_valid && (in_data[39:38] == RING_READ || in_data[39:38] == RING_WRITE) && !pending_full;
  assign forward = accept && ring_forward && !request_full;
  assign pending_empty = pending_write == pending_read;
  assign pending_full = pending_write == {~pending_read[2], pending_read[1:0]};
  assign answer_error = !pending_empty && !pending_forwarded[pending_read[1:0]];
  assign answer_response = !pending_empty && pending_forwarded[pending_read[1:0]] && ring_answer && !response_empty;
  assign answer = answer_error || answer_response;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending_write <= '0;
      pending_read <= '0;
      pending_forwarded <= '0;
    end else begin
      if (accept)
        pending_write <= pending_write + 1'b1;
      if (answer)
        pending_read <= pending_read + 1'b1;
      for (int e = 0; e < 4; e++) begin
        if (accept && pending_write[1:0] == 2'(e))
          pending_forwarded[e] <= forward;
        else if (ring_leaving)
          pending_forwarded[e] <= 1'b0;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_pending
    logic entry_clk;
    logic [5:0] entry_address;

    vrd_clock_gate u_gate (
      .clk(ring_clk),
      .enable(accept && pending_write[1:0] == 2'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_address <= in_data[37:32];
    end

    assign pending_address[e] = entry_address;
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= answer;
  end

  vrd_clock_gate u_out_gate (
    .clk(ring_clk),
    .enable(answer),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (answer_error)
      ring_out_data <= {RING_ERROR, pending_address[pending_read[1:0]], 32'b0};
    else
      ring_out_data <= response_at_ring;
  end

  // Crossing
  vrd_async_fifo #(
    .WIDTH(40),
    .DEPTH(4)
  ) u_request_fifo (
    .write_clk(ring_clk),
    .write_clear(ring_clear),
    .write_push(forward),
    .write_data(in_data),
    .write_full(request_full),
    .write_zero(request_write_zero),
    .write_remote_zero(request_write_remote_zero),
    .test_enable(scan_en),
    .read_clk(mesh_clk),
    .read_clear(mesh_clear),
    .read_pop(request_pop && request_valid),
    .read_data(request_data),
    .read_empty(request_empty),
    .read_zero(request_read_zero),
    .read_remote_zero()
  );

  vrd_async_fifo #(
    .WIDTH(40),
    .DEPTH(4)
  ) u_response_fifo (
    .write_clk(mesh_clk),
    .write_clear(mesh_clear),
    .write_push(response_push && response_ready),
    .write_data(response_data),
    .write_full(response_full),
    .write_zero(response_write_zero),
    .write_remote_zero(response_write_remote_zero),
    .test_enable(scan_en),
    .read_clk(ring_clk),
    .read_clear(ring_clear),
    .read_pop(answer_response),
    .read_data(response_at_ring),
    .read_empty(response_empty),
    .read_zero(response_read_zero),
    .read_remote_zero(response_read_remote_zero)
  );

  // Mesh side of the handshake, on the ungated trunk
  vrd_sync u_request_sync (
    .clk(mesh_clk),
    .async_in(ring_request),
    .sync_out(ring_request_at_mesh)
  );

  // The mesh side comes up only after it has seen the ring side drop its
  // request since it was last up, so even a short mesh reset takes the ring
  // side down and gets its lost requests answered. It does not wait for its
  // copy of the ring's write pointer to read zero: the ring side may already
  // be forwarding, and it zeroed that pointer a ring cycle before raising
  // its request, so no older value can arrive after the request level.
  always_ff @(posedge mesh_clk) begin
    if (mesh_up)
      seen_low <= 1'b0;
    else if (!ring_request_at_mesh)
      seen_low <= 1'b1;
  end

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n)
      mesh_up <= 1'b0;
    else if (mesh_up)
      mesh_up <= ring_request_at_mesh;
    else
      mesh_up <= seen_low && ring_request_at_mesh && request_read_zero
        && response_write_zero && response_write_remote_zero;
  end

  assign mesh_clear = !mesh_up && !ring_request_at_mesh;

  // mesh_up clears a cycle after the reset reaches the top logic, so the
  // reset closes both mesh ports itself and the register block, already in
  // reset, neither takes a request nor hands over a response
  assign request_valid = mesh_up && mesh_rst_n && !request_empty;
  assign response_ready = mesh_up && mesh_rst_n && !response_full;
  assign link_up = mesh_up;
  assign mesh_wake = request_valid;

endmodule
