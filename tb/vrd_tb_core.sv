// Core at the far end of one CPU link
module vrd_tb_core
  import vrd_pkg::*;
  import vrd_model_pkg::*;
  import vrd_tb_pkg::*;
#(
  parameter int CORE = 0
) (
  input  logic mesh_clk,
  input  logic off_valid,
  output logic off_ready,
  input  logic [LINK_W-1:0] off_data,
  output logic req_valid,
  input  logic req_ready,
  output logic [LINK_W-1:0] req_data
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {RUNNING, LEAVING, RESTORING} phase_e;

  typedef struct {
    int vpe;
    int intid;
    int due;
    int remaining;
  } handler_t;

  // Pins as the last rising edge took them
  logic seen_off_valid = 0;
  logic seen_off_ready = 0;
  logic [LINK_W-1:0] seen_off_data = '0;
  logic seen_req_valid = 0;
  logic seen_req_ready = 0;
  logic offer_waiting = 0;
  logic [LINK_W-1:0] waiting_data = '0;
  bit was_in_reset = 0;

  logic [LINK_W-1:0] requests [$];
  int last_request_taken = NEVER;
  int head_wait = 0;

  // Offer and handlers
  bit standing = 0;
  int standing_intid = 0;
  int ack_due = 0;
  bit end_sent = 0;
  handler_t active [$];
  handler_t parked [$];

  // Saved priority context per vPE, as a hypervisor keeps it
  bit saved_valid [VPES];
  logic [4:0] saved_mask [VPES];
  logic [1:0] saved_groups [VPES];
  logic [15:0] saved_apr [VPES];

  bit has_vpe = 0;
  int vpe = 0;
  phase_e phase = RUNNING;

  initial begin
    off_ready = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    foreach (saved_valid[v])
      saved_valid[v] = 0;
  end

  function automatic logic [LINK_W-1:0] request(logic [1:0] kind, logic [31:0] payload);
    return {kind, payload};
  endfunction

  function automatic void forget_everything();
    logic [LINK_W-1:0] head;
    bit keep;
    keep = req_valid && requests.size() > 0;
    if (keep)
      head = requests[0];
    requests.delete();
    if (keep)
      requests.push_back(head);
    standing = 0;
    end_sent = 0;
    active.delete();
    parked.delete();
    foreach (saved_valid[v])
      saved_valid[v] = 0;
    has_vpe = 0;
    phase = RUNNING;
  endfunction

  function automatic void take_offer(logic [LINK_W-1:0] data);
    if (data[33:32] == OFFER_OFFER) begin
      if (phase == RUNNING) begin
        standing = 1;
        standing_intid = data[31:16];
        ack_due = now + random_range(core_ack_delay_min[CORE], core_ack_delay_max[CORE]);
      end
    end
    else if (standing && data[31:16] == standing_intid)
      standing = 0;
  endfunction

  function automatic void request_taken(logic [LINK_W-1:0] data);
    handler_t handler;
    last_request_taken = now;
    case (data[33:32])
      REQ_ACK: begin
        handler.vpe = vpe;
        handler.intid = data[15:0];
        handler.due = now + random_range(core_handler_min[CORE], core_handler_max[CORE]);
        handler.remaining = 0;
        active.push_back(handler);
      end
      REQ_EOI: begin
        if (end_sent && active.size() > 0)
          void'(active.pop_back());
        end_sent = 0;
      end
      REQ_MASK: begin
        if (data[7] && phase == RESTORING) begin
          phase = RUNNING;
          for (int i = 0; i < parked.size(); i++) begin
            if (parked[i].vpe == vpe) begin
              handler = parked[i];
              handler.due = now + handler.remaining;
              active.push_back(handler);
              parked.delete(i);
              i--;
            end
          end
        end
      end
      default: begin
        has_vpe = data[8];
        vpe = data[7:0];
        if (has_vpe) begin
          logic [31:0] payload;
          payload = '0;
          if (saved_valid[vpe]) begin
            payload[4:0] = saved_mask[vpe];
            payload[6:5] = saved_groups[vpe];
            payload[23:8] = saved_apr[vpe];
          end
          else begin
            payload[4:0] = core_default_mask[CORE];
            payload[6:5] = core_default_groups[CORE];
          end
          payload[7] = 1'b1;
          requests.push_back(request(REQ_MASK, payload));
          phase = RESTORING;
        end
        else
          phase = RUNNING;
      end
    endcase
  endfunction

  // Switch out: the context of the outgoing vPE is the mirror the model
  // holds, which matches the CPU interface once the last request is applied
  function automatic bit start_switch(int next_vpe, bit resident);
    logic [31:0] payload;
    if (requests.size() > 0 || phase != RUNNING || last_request_taken >= now)
      return 0;
    if (has_vpe) begin
      saved_valid[vpe] = 1;
      saved_mask[vpe] = model.core_mask[CORE];
      saved_groups[vpe] = model.core_groups[CORE];
      saved_apr[vpe] = model.core_apr[CORE];
      foreach (active[i]) begin
        handler_t handler;
        handler = active[i];
        handler.remaining = (handler.due > now) ? handler.due - now : 0;
        parked.push_back(handler);
      end
      active.delete();
    end
    end_sent = 0;
    standing = 0;
    payload = '0;
    payload[7:0] = next_vpe[7:0];
    payload[8] = resident;
    requests.push_back(request(REQ_RESIDENCY, payload));
    phase = LEAVING;
    return 1;
  endfunction

  function automatic bit run_command(core_command_t item);
    logic [31:0] payload;
    payload = '0;
    case (item.kind)
      COMMAND_RESIDENCY:
        return start_switch(item.a, item.b != 0);
      COMMAND_MASK: begin
        payload[4:0] = item.a[4:0];
        payload[6:5] = item.b[1:0];
        requests.push_back(request(REQ_MASK, payload));
      end
      COMMAND_ACK: begin
        payload[15:0] = (item.a < 0) ? standing_intid[15:0] : item.a[15:0];
        if (item.a < 0)
          standing = 0;
        requests.push_back(request(REQ_ACK, payload));
      end
      COMMAND_END: begin
        if (active.size() > 0)
          payload[15:0] = active[$].intid[15:0];
        end_sent = 1;
        requests.push_back(request(REQ_EOI, payload));
      end
      default:
        requests.push_back(item.raw);
    endcase
    return 1;
  endfunction

  always @(negedge mesh_clk) begin
    logic next_off_ready;
    logic next_req_valid;
    logic [LINK_W-1:0] next_req_data;
    if (live) begin
      // What the last rising edge took
      if (seen_off_valid) begin
        if (!offer_waiting)
          offer_shown.push_back('{CORE, seen_off_data});
        else if (seen_off_data != waiting_data)
          fail($sformatf("core %0d: offer %09h changed to %09h before it was taken", CORE, waiting_data, seen_off_data));
        if (seen_off_ready) begin
          offer_taken.push_back('{CORE, seen_off_data});
          take_offer(seen_off_data);
          offer_waiting = 0;
        end
        else begin
          offer_waiting = 1;
          waiting_data = seen_off_data;
        end
      end
      else if (offer_waiting) begin
        if (!mesh_reset_pin)
          fail($sformatf("core %0d: offer %09h dropped before it was taken", CORE, waiting_data));
        offer_waiting = 0;
      end

      // Cycles the request waited at the pin with ready low
      if (seen_req_valid && !seen_req_ready)
        head_wait++;
      if (seen_req_valid && seen_req_ready) begin
        request_waited[CORE] = head_wait;
        head_wait = 0;
        request_seen.push_back('{CORE, requests[0]});
        request_taken(requests[0]);
        void'(requests.pop_front());
      end

      if (mesh_reset_pin && !was_in_reset)
        forget_everything();
      was_in_reset = mesh_reset_pin;

      // Commands from the test, in order
      if (core_commands[CORE].size() > 0)
        if (run_command(core_commands[CORE][0]))
          void'(core_commands[CORE].pop_front());

      // Acknowledge and end handlers on its own
      if (core_auto[CORE] && !mesh_reset_pin && phase == RUNNING && requests.size() == 0) begin
        if (standing && now >= ack_due) begin
          requests.push_back(request(REQ_ACK, {16'd0, standing_intid[15:0]}));
          standing = 0;
        end
        else if (!end_sent && active.size() > 0 && active[$].due <= now) begin
          requests.push_back(request(REQ_EOI, {16'd0, active[$].intid[15:0]}));
          end_sent = 1;
        end
      end

      core_busy[CORE] = requests.size() > 0 || core_commands[CORE].size() > 0 || phase != RUNNING;
      core_in_switch[CORE] = phase != RUNNING;
      core_active_count[CORE] = active.size() + parked.size();

      // Drive the link for the next edge and keep what that edge will take
      case (core_ready_mode[CORE])
        1: next_off_ready = random_chance(70);
        2: next_off_ready = 1'b0;
        default: next_off_ready = 1'b1;
      endcase
      next_req_valid = requests.size() > 0;
      next_req_data = next_req_valid ? requests[0] : '0;
      off_ready <= next_off_ready;
      req_valid <= next_req_valid;
      req_data <= next_req_data;
      seen_off_valid = off_valid;
      seen_off_data = off_data;
      seen_off_ready = next_off_ready;
      seen_req_valid = next_req_valid;
      seen_req_ready = req_ready;
    end
    else begin
      req_valid <= 1'b0;
      off_ready <= 1'b1;
      seen_off_valid = 0;
      seen_off_ready = 0;
      seen_req_valid = 0;
      seen_req_ready = 0;
      offer_waiting = 0;
    end
  end

endmodule
