// Event queues of a quad's cores, followed from the quad's ports
module vrd_tb_quad_checks
  import vrd_pkg::*;
  import vrd_model_pkg::*;
  import vrd_tb_pkg::*;
(
  input  logic mesh_clk,
  input  logic mesh_rst_n,
  input  logic [1:0] quad_id,
  input  logic west_evt_valid,
  input  logic [3:0] west_evt_core,
  input  logic [1:0] west_evt_kind,
  input  logic [6:0] west_evt_index,
  input  logic [7:0] west_rsp_credits
);

  timeunit 1ns;
  timeprecision 1ps;

  // An event reaches its core's queue two cycles after the quad's port, and
  // the credit of the event that leaves the queue is at the port one cycle
  // after it leaves. A credit is therefore checked against the events that
  // arrived at least three cycles before it.
  localparam int QUEUE_DELAY = 3;

  typedef struct {
    logic [1:0] kind;
    logic [6:0] index;
    int arrived;
  } entry_t;

  entry_t queue [4][$];
  bit second_due [4];
  bit single_done [4];
  bit was_released;
  int cycle;

  function automatic string core_name(int k);
    return $sformatf("quad %0d core %0d", quad_id, 4 * quad_id + k);
  endfunction

  // Queued events for one line share a read-modify-write, so the second
  // one's credit follows the first's in the next cycle. A read-modify-write
  // of one event returns one credit.
  function automatic void credit(int k);
    entry_t head;
    entry_t second;
    if (second_due[k]) begin
      second_due[k] = 0;
      void'(queue[k].pop_front());
      return;
    end
    if (single_done[k] && !(queue[k].size() > 0 && queue[k][0].index >= 7'(LINES)))
      fail($sformatf("%s: a credit in the cycle after the credit of a read-modify-write of one event", core_name(k)));
    single_done[k] = 0;
    if (queue[k].size() == 0)
      fail($sformatf("%s: credit with no event in its queue", core_name(k)));
    head = queue[k].pop_front();
    if (head.kind == CHAIN_FENCE || head.index >= 7'(LINES))
      return;
    if (queue[k].size() > 0) begin
      second = queue[k][0];
      if (second.arrived <= cycle - QUEUE_DELAY && second.kind != CHAIN_FENCE && second.index == head.index) begin
        second_due[k] = 1;
        return;
      end
    end
    single_done[k] = 1;
  endfunction

  always @(posedge mesh_clk) begin
    cycle++;
    if (!mesh_rst_n || !was_released) begin
      for (int k = 0; k < 4; k++) begin
        queue[k].delete();
        second_due[k] = 0;
        single_done[k] = 0;
      end
    end
    else begin
      for (int k = 0; k < 4; k++) begin
        if (west_rsp_credits[4 * quad_id[0] + k])
          credit(k);
        else begin
          if (second_due[k])
            fail($sformatf("%s: two queued events for line %0d did not share a read-modify-write", core_name(k),
                           queue[k][0].index));
          single_done[k] = 0;
        end
      end
      if (west_evt_valid && west_evt_core[3:2] == quad_id) begin
        entry_t item;
        item.kind = west_evt_kind;
        item.index = west_evt_index;
        item.arrived = cycle;
        queue[west_evt_core[1:0]].push_back(item);
        if (queue[west_evt_core[1:0]].size() > CORE_EVT_DEPTH)
          fail($sformatf("%s: more than %0d events sent to its queue without a credit", core_name(int'(west_evt_core[1:0])),
                         CORE_EVT_DEPTH));
      end
    end
    // The quad registers its reset, so its queues stay empty for a cycle
    // after mesh_rst_n rises
    was_released = mesh_rst_n;
  end

endmodule

bind vrd_quad vrd_tb_quad_checks u_queue_checks (
  .mesh_clk(mesh_clk),
  .mesh_rst_n(mesh_rst_n),
  .quad_id(quad_id),
  .west_evt_valid(west_evt_valid),
  .west_evt_core(west_evt_core),
  .west_evt_kind(west_evt_kind),
  .west_evt_index(west_evt_index),
  .west_rsp_credits(west_rsp_credits)
);
