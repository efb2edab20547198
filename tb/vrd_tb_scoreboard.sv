// Scoreboard: each cycle's transfers applied to the model in a fixed order
module vrd_tb_scoreboard
  import vrd_pkg::*;
  import vrd_model_pkg::*;
  import vrd_tb_pkg::*;
(
  input  logic mesh_clk,
  input  logic [CORES-1:0] cpu_off_valid,
  input  logic [CORES-1:0] cpu_req_ready,
  input  logic evt_ready,
  input  logic dbl_valid,
  input  logic axi_awvalid,
  input  logic axi_wvalid,
  input  logic axi_arvalid,
  input  logic axi_bready,
  input  logic axi_rready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WITHDRAW_LIMIT = 16;
  localparam int QUIET = 32;
  localparam int EVENT_SETTLE = 64;
  localparam int STABLE = 48;
  localparam int CAPTURED_BEHIND = 1;
  localparam int OFFER_IN_FLIGHT = 1;
  localparam int OFFER_LIMIT = 9;
  localparam int EVENT_WAIT_LIMIT = 64;
  localparam int DECIDE_CYCLES = 2;
  localparam int GROUP_HOLD_SHOW = 3;
  localparam int SWITCH_LIMIT = 150;
  localparam int RESET_EFFECT = 4;

  // Each core's view of its link, besides what the package shares
  bit last_offer_valid [CORES];
  int last_offer_intid [CORES];
  bit withdraw_due [CORES];
  int withdraw_intid [CORES];
  int withdraw_deadline [CORES];
  int activity [CORES];
  int quiet_checked_at [CORES];

  // An acknowledge of the standing offer is timed from its transfer at the
  // pin to the first cycle in which the next offer is valid there, when the
  // acknowledge or a request following it closely (each presented at the pin
  // at most two cycles after the previous one's transfer) leaves a
  // candidate. An end of interrupt, or a mask request that keeps the group
  // enables, is timed the same way on its own.
  // The candidate must not be the standing offer and must have been pending
  // and configured for at least STABLE cycles. Nothing is timed during a
  // switch. A change of group enables keeps an open acknowledge's window
  // open while a candidate is due, and closes the other one. It opens
  // neither, since its own offer is timed from its transfer.
  //
  // Switch time is counted from the cycle in which the residency request is
  // taken at the pin to the first cycle in which the core's next offer is
  // valid, less the memory read latency. A switch is timed only when no other
  // switch is in progress or requested within eight cycles of it, and when its
  // restoring mask request leaves a candidate eligible, so that the first
  // offer marks the end of the switch.
  bit ack_armed [CORES];
  bit ack_open [CORES];
  int ack_start [CORES];
  int last_request [CORES];
  bit release_open [CORES];
  int release_start [CORES];
  int release_kind [CORES];

  // A mask request that changes the group enables, on its own, is timed to
  // the first offer after it as well. Its window opens even when the
  // candidate is the standing offer, because a withdraw that an earlier
  // request decided may still follow, and then the candidate is due again.
  // The window closes on any other request of the core, and at its end
  // when no offer is due.
  bit groups_open [CORES];
  int groups_start [CORES];

  // A group change waits in the link while the scan of an owed acknowledge
  // is past its tree, so an offer shown up to GROUP_HOLD_SHOW cycles after
  // the change reaches the head of the link can follow the mirror before
  // it. Without an owed acknowledge, only one shown within DECIDE_CYCLES of
  // the transfer can. The head is counted as if every request left the link
  // in the cycle after it got there.
  int owed_since [CORES];
  int link_head [CORES];
  int hold_from [CORES][$];
  int hold_until [CORES][$];

  bit switch_measure [CORES];
  int switch_measure_start [CORES];

  // Recent requests of each core and events of each vPE, to name the
  // sequence behind the worst offer time
  int recent_time [CORES][$];
  int recent_kind [CORES][$];
  int event_times [VPES][$];

  // An offer of an INTID that its acknowledge crossed is withdrawn or
  // replaced, since the acknowledge cleared it. Any message shown after it,
  // or the core's own acknowledge of it, settles the case.
  bit stale_due [CORES];
  int stale_intid [CORES];
  int stale_acked [CORES];
  int stale_deadline [CORES];

  // Event port. While the port stalls, the last event it took sits in the
  // router's input register. One for a resident vPE waits only for room in
  // its core's queue, which gives up an event at least every few cycles.
  int held_core;
  int held_vpe;
  int held_time;
  logic [63:0] held_data;

  // Doorbell order after a held dbl_ready
  int doorbell_mode_before = 1;
  bit doorbell_batch [VPES];
  int doorbell_batch_last;

  bit was_in_reset;

  function automatic void clear_links();
    for (int c = 0; c < CORES; c++) begin
      standing[c] = 0;
      last_offer_valid[c] = 0;
      shown_waiting[c] = 0;
      withdraw_due[c] = 0;
      activity[c] = now;
      quiet_checked_at[c] = NEVER;
      ack_armed[c] = 0;
      ack_open[c] = 0;
      release_open[c] = 0;
      groups_open[c] = 0;
      owed_since[c] = NEVER;
      link_head[c] = NEVER;
      hold_from[c].delete();
      hold_until[c].delete();
      stale_due[c] = 0;
      last_request[c] = NEVER;
      switch_measure[c] = 0;
      recent_time[c].delete();
      recent_kind[c].delete();
    end
  endfunction

  initial begin
    clear_links();
    foreach (doorbell_batch[v])
      doorbell_batch[v] = 0;
    doorbell_batch_last = -1;
    was_in_reset = 0;
    held_core = -1;
  end

  function automatic bit stable_candidate(int c, int intid);
    int vpe;
    int index;
    vpe = model.core_vpe[c];
    index = model.index_of(intid);
    return model.pending_rose[vpe][index] < now - STABLE && model.config_changed[vpe][index] < now - STABLE;
  endfunction

  // A stable candidate, whether or not it is the standing offer
  function automatic bit candidate_due(int c);
    int intid;
    logic [7:0] cfg;
    if (model.core_switching[c] || shown_waiting[c] || !model.core_best(c, intid, cfg, 1))
      return 0;
    return stable_candidate(c, intid);
  endfunction

  function automatic bit offer_due(int c);
    int intid;
    logic [7:0] cfg;
    if (model.core_switching[c] || shown_waiting[c])
      return 0;
    if (!model.core_best(c, intid, cfg, 1) || (standing[c] && standing_intid[c] == intid))
      return 0;
    return stable_candidate(c, intid);
  endfunction

  function automatic bit offer_beaten(int c, logic [33:0] data, logic [4:0] mask, logic [1:0] groups, logic [15:0] apr,
                                      output int best, output logic [7:0] cfg);
    if (!model.core_has_vpe[c] || !model.best_of(model.core_vpe[c], mask, groups, apr, best, cfg, 1))
      return 0;
    if (best == data[31:16] || !stable_candidate(c, best))
      return 0;
    return cfg[7:3] < data[15:11] || (cfg[7:3] == data[15:11] && best < data[31:16]);
  endfunction

  // The first cycle whose mirror an offer shown now can follow, or now
  function automatic int held_mirror_from(int c);
    int from;
    from = now;
    for (int i = hold_until[c].size() - 1; i >= 0; i--)
      if (hold_until[c][i] < now) begin
        hold_from[c].delete(i);
        hold_until[c].delete(i);
      end
      else if (hold_from[c][i] - 1 < from)
        from = hold_from[c][i] - 1;
    return from;
  endfunction

  // The offer that ends a timed window is the best eligible vLPI. A vLPI
  // that became pending or was configured within the window may still be
  // on its way, so only a stable one is held against the offer. Within a
  // group change's hold, any mirror since the cycle before it will do.
  function automatic void next_best_check(int c, logic [33:0] data, string what, int start);
    int best;
    logic [7:0] cfg;
    int from;
    from = held_mirror_from(c);
    if (from < now)
      for (int i = 0; i < model.history_length[c]; i++)
        if ((i == model.history_length[c] - 1 || model.history_time[c][i + 1] > from)
            && !offer_beaten(c, data, model.history_mask[c][i], model.history_groups[c][i], model.history_apr[c][i], best, cfg))
          return;
    if (offer_beaten(c, data, model.core_mask[c], model.core_groups[c], model.core_apr[c], best, cfg))
      fail($sformatf("core %0d: %s at cycle %0d was followed by an offer of INTID %0d priority %0d, while INTID %0d priority %0d has been eligible throughout",
                     c, what, start, data[31:16], data[15:11], best, cfg[7:3]));
  endfunction

  function automatic string request_name(int kind);
    case (kind)
      REQ_ACK: return "acknowledge";
      REQ_EOI: return "end of interrupt";
      REQ_MASK: return "mask request";
      default: return "residency request";
    endcase
  endfunction

  // The requests of the core and of its quad around a timed one, and the
  // events for its vPE until the offer
  function automatic string sequence_text(int c, string what, int start, int intid);
    return {$sformatf("core %0d: %s at cycle %0d, offer of INTID %0d valid %0d cycles later; ", c, what, start, intid, now - start),
            requests_text(c, start)};
  endfunction

  function automatic string requests_text(int c, int start);
    string text;
    int vpe;
    int count;
    text = "requests of the link at";
    for (int i = 0; i < recent_time[c].size(); i++)
      if (recent_time[c][i] >= start - 30)
        text = {text, $sformatf(" %0d (%s)", recent_time[c][i] - start, request_name(recent_kind[c][i]))};
    text = {text, "; other cores of the quad within 3 cycles:"};
    for (int d = c & ~3; d < (c & ~3) + 4; d++)
      if (d != c)
        for (int i = 0; i < recent_time[d].size(); i++)
          if (recent_time[d][i] >= start - 3 && recent_time[d][i] <= start + 3)
            text = {text, $sformatf(" core %0d %s at %0d", d, request_name(recent_kind[d][i]), recent_time[d][i] - start)};
    vpe = model.core_vpe[c];
    count = 0;
    if (vpe >= 0)
      foreach (event_times[vpe][i])
        if (event_times[vpe][i] >= start - 8)
          count++;
    text = {text, $sformatf("; %0d events for vPE %0d from 8 cycles before", count, vpe)};
    return text;
  endfunction

  function automatic void request(int c, logic [33:0] data);
    logic [31:0] payload;
    int intid;
    logic [7:0] cfg;
    bit behind;
    bit groups_changed;
    payload = data[31:0];
    groups_open[c] = 0;
    if (now - request_waited[c] - last_request[c] > 2)
      ack_armed[c] = 0;
    last_request[c] = now;
    groups_changed = 0;
    activity[c] = now;
    requests_taken[c]++;
    last_request_time[c] = now;
    recent_time[c].push_back(now);
    recent_kind[c].push_back(data[33:32]);
    link_head[c] = max2(now + 1, link_head[c] + 1);
    if (recent_time[c].size() > 8) begin
      void'(recent_time[c].pop_front());
      void'(recent_kind[c].pop_front());
    end

    // Ready is low from a residency request until its switch has ended, so a
    // request taken later than the cycle after it shows the end
    behind = 0;
    if (data[33:32] != REQ_RESIDENCY && model.core_switching[c]) begin
      int gap;
      gap = now - model.switch_request_time[c];
      if (gap <= CAPTURED_BEHIND)
        behind = 1;
      else begin
        if (gap < LINES)
          fail($sformatf("core %0d: %s taken %0d cycles after its residency request, before its switch can have ended",
                         c, request_name(data[33:32]), gap));
        if (reads_held_since != NEVER && reads_held_since <= model.switch_request_time[c])
          fail($sformatf("core %0d: %s taken %0d cycles after its residency request, while memory has held every read since before it",
                         c, request_name(data[33:32]), gap));
        if (switch_measure[c]) begin
          if (verbose)
            $display("%0d core %0d: ready again %0d cycles after the residency request", now, c, gap);
        end
        model.switch_seen_ended(c);
      end
    end

    case (data[33:32])
      REQ_ACK: begin
        if (stale_due[c] && stale_intid[c] == payload[15:0])
          stale_due[c] = 0;
        if (standing[c] && standing_intid[c] == payload[15:0] && !shown_waiting[c] && !ack_open[c]) begin
          ack_armed[c] = 1;
          ack_start[c] = now;
        end
        // An acknowledge captured behind a residency request names the
        // withdrawn offer and is dropped
        if (!behind) begin
          model.apply_ack(c, payload[15:0]);
          if (standing[c] && standing_intid[c] == payload[15:0])
            owed_since[c] = now;
        end
        if (standing[c] && standing_intid[c] == payload[15:0])
          standing[c] = 0;
      end
      REQ_EOI:
        model.apply_end_of_interrupt(c, payload[15:0]);
      REQ_MASK: begin
        groups_changed = payload[6:5] != model.core_groups[c];
        if (groups_changed) begin
          hold_from[c].push_back(now);
          hold_until[c].push_back(owed_since[c] != NEVER ? link_head[c] + GROUP_HOLD_SHOW : now + DECIDE_CYCLES - 1);
        end
        model.apply_mask(c, payload);
        if (payload[7] && switch_measure[c] && !model.core_best(c, intid, cfg))
          switch_measure[c] = 0;
      end
      default: begin
        stale_due[c] = 0;
        if (standing[c]) begin
          withdraw_due[c] = 1;
          withdraw_intid[c] = standing_intid[c];
          withdraw_deadline[c] = now + WITHDRAW_LIMIT;
        end
        // Requests that meet in one cycle wait for each other, so neither is timed
        for (int d = 0; d < CORES; d++)
          if (d != c && switch_measure[d] && switch_measure_start[d] >= now - 8)
            switch_measure[d] = 0;
        switch_measure[c] = switch_timing && payload[8] && !model.any_switching();
        switch_measure_start[c] = now;
        last_switch_cycles[c] = -1;
        model.apply_residency(c, payload[7:0], payload[8]);
        ack_armed[c] = 0;
        ack_open[c] = 0;
        release_open[c] = 0;
        owed_since[c] = NEVER;
        return;
      end
    endcase

    // Open or close the timing windows
    if (groups_changed && candidate_due(c)) begin
      groups_open[c] = 1;
      groups_start[c] = now;
    end
    if (!offer_due(c)) begin
      ack_open[c] = 0;
      release_open[c] = 0;
    end
    else if (ack_armed[c] && (ack_open[c] || !groups_changed))
      ack_open[c] = 1;
    else if (groups_changed)
      release_open[c] = 0;
    else if (data[33:32] != REQ_ACK && !release_open[c]) begin
      release_open[c] = 1;
      release_start[c] = now;
      release_kind[c] = data[33:32];
    end
  endfunction

  function automatic void offer_shown_check(int c, logic [33:0] data);
    int intid;
    string problem;
    bit keep_groups;
    keep_groups = 0;
    intid = data[31:16];
    shown_waiting[c] = 1;
    activity[c] = now;
    stale_due[c] = 0;
    if (data[33:32] > OFFER_WITHDRAW)
      fail($sformatf("core %0d: offer message %09h has kind %0d", c, data, data[33:32]));
    if (data[9:0] != 0)
      fail($sformatf("core %0d: offer message %09h has bits 9:0 set", c, data));
    if (data[33:32] == OFFER_WITHDRAW && data[15:10] != 0)
      fail($sformatf("core %0d: withdraw %09h carries priority %0d group %0d", c, data, data[15:11], data[10]));
    if (data[33:32] != OFFER_OFFER || mesh_reset_pin) begin
      ack_open[c] = 0;
      release_open[c] = 0;
      return;
    end
    offers_shown[c]++;

    // No offer from a residency request until its switch has ended. One that
    // was loaded in the cycle of the capture reaches the pin a cycle later,
    // and belongs to the old vPE.
    if (model.core_switching[c]) begin
      int gap;
      gap = now - model.switch_request_time[c];
      if (gap <= OFFER_IN_FLIGHT)
        return;
      if (reads_held_since != NEVER && reads_held_since <= model.switch_request_time[c])
        fail($sformatf("core %0d: offer of INTID %0d %0d cycles after its residency request, while memory has held every read since before it",
                       c, intid, gap));
      if (gap < max2(LINES, latency))
        fail($sformatf("core %0d: offer of INTID %0d %0d cycles after its residency request, before its switch can have ended",
                       c, intid, gap));
      if (!model.core_restored[c])
        fail($sformatf("core %0d: offer of INTID %0d while its switch is in progress and before the restoring mask request", c, intid));
    end
    problem = model.offer_problem(c, intid, data[15:11], data[10], now);
    if (problem != "")
      fail($sformatf("core %0d vPE %0d: offer of INTID %0d: %s%s", c, model.core_vpe[c], intid, problem,
                     model.core_switching[c] ? $sformatf(" (the core's switch, requested at cycle %0d, has not been seen to end)", model.switch_request_time[c]) : ""));
    begin
      int ahead;
      ahead = model.sgi_ahead(c, intid, data[15:11], now, STABLE);
      if (ahead >= 0)
        fail($sformatf("core %0d vPE %0d: offer of INTID %0d priority %0d, while SGI %0d priority %0d has been eligible throughout and ranks ahead",
                       c, model.core_vpe[c], intid, data[15:11], ahead, model.config_cached[model.core_vpe[c]][VLPIS + ahead][7:3]));
    end
    model.offered[model.core_vpe[c]][model.index_of(intid)] = now;
    model.offer_seen(model.core_vpe[c], model.index_of(intid), now);
    model.settle(model.core_vpe[c], model.index_of(intid), 1);

    if (ack_open[c]) begin
      next_best_check(c, data, "acknowledge", ack_start[c]);
      if (verbose)
        $display("%0d %s", now, sequence_text(c, "acknowledge", ack_start[c], intid));
      if (now - ack_start[c] > figure_ack_to_offer) begin
        figure_ack_to_offer = now - ack_start[c];
        worst_ack_sequence = sequence_text(c, "acknowledge", ack_start[c], intid);
      end
      ack_to_offer_samples++;
      if (now - ack_start[c] > OFFER_LIMIT)
        fail($sformatf("offer later than %0d cycles after an acknowledge, %s", OFFER_LIMIT,
                       sequence_text(c, "acknowledge", ack_start[c], intid)));
    end
    if (release_open[c]) begin
      next_best_check(c, data, request_name(release_kind[c]), release_start[c]);
      if (verbose)
        $display("%0d %s", now, sequence_text(c, request_name(release_kind[c]), release_start[c], intid));
      if (now - release_start[c] > figure_release_to_offer) begin
        figure_release_to_offer = now - release_start[c];
        worst_release_sequence = sequence_text(c, request_name(release_kind[c]), release_start[c], intid);
      end
      release_to_offer_samples++;
      if (now - release_start[c] > OFFER_LIMIT)
        fail($sformatf("offer later than %0d cycles after a request, %s", OFFER_LIMIT,
                       sequence_text(c, request_name(release_kind[c]), release_start[c], intid)));
    end
    // An offer shown within the hold was decided under the mirror before the
    // request, so the window stays open past it
    if (groups_open[c] && held_mirror_from(c) < now)
      keep_groups = 1;
    else if (groups_open[c]) begin
      next_best_check(c, data, "mask request that changes the group enables", groups_start[c]);
      if (verbose)
        $display("%0d %s", now, sequence_text(c, "mask request that changes the group enables", groups_start[c], intid));
      if (now - groups_start[c] > OFFER_LIMIT)
        fail($sformatf("offer later than %0d cycles after a mask request that changes the group enables, %s", OFFER_LIMIT,
                       sequence_text(c, "mask request", groups_start[c], intid)));
    end
    ack_armed[c] = 0;
    ack_open[c] = 0;
    release_open[c] = 0;
    groups_open[c] = keep_groups;
    if (switch_measure[c]) begin
      if (verbose)
        $display("%0d core %0d: switch of %0d cycles from %0d", now, c, now - switch_measure_start[c], switch_measure_start[c]);
      last_switch_cycles[c] = now - switch_measure_start[c] - latency;
      if (last_switch_cycles[c] > figure_switch)
        figure_switch = last_switch_cycles[c];
      switch_samples++;
      if (last_switch_cycles[c] > SWITCH_LIMIT)
        fail($sformatf("core %0d vPE %0d: switch of %0d cycles from its residency request at cycle %0d, %0d beyond the read latency of %0d, more than %0d",
                       c, model.core_vpe[c], now - switch_measure_start[c], switch_measure_start[c], last_switch_cycles[c], latency, SWITCH_LIMIT));
    end
    if (model.core_switching[c])
      model.switch_seen_ended(c);
    switch_measure[c] = 0;
  endfunction

  function automatic void offer_taken_check(int c, logic [33:0] data);
    int intid;
    intid = data[31:16];
    shown_waiting[c] = 0;
    activity[c] = now;
    stale_due[c] = 0;
    owed_since[c] = NEVER;
    if (data[33:32] == OFFER_OFFER) begin
      stale_check(c, intid);
      if (withdraw_due[c]) begin
        if (now <= model.switch_request_time[c] + 8)
          withdraw_intid[c] = intid;
        else if (!mesh_reset_pin)
          fail($sformatf("core %0d: offer of INTID %0d before the withdraw of INTID %0d that its residency request owes",
                         c, intid, withdraw_intid[c]));
      end
      standing[c] = 1;
      standing_intid[c] = intid;
      standing_prio[c] = data[15:11];
      standing_group[c] = data[10];
      last_offer_valid[c] = 1;
      last_offer_intid[c] = intid;
      offers_taken[c]++;
    end
    else begin
      if (standing[c]) begin
        if (intid != standing_intid[c])
          fail($sformatf("core %0d: withdraw of INTID %0d, the standing offer is INTID %0d", c, intid, standing_intid[c]));
        standing[c] = 0;
      end
      else if (!(last_offer_valid[c] && intid == last_offer_intid[c]))
        fail($sformatf("core %0d: withdraw of INTID %0d with no offer standing", c, intid));
      if (withdraw_due[c] && intid == withdraw_intid[c])
        withdraw_due[c] = 0;
      withdraws_taken[c]++;
    end
  endfunction

  function automatic void quiet_check(int c);
    int quiet_from;
    int intid;
    logic [7:0] cfg;
    bit found;
    if (model.core_switching[c] || shown_waiting[c] || withdraw_due[c])
      return;
    quiet_from = max2(activity[c], model.switch_end_time[c]);
    if (model.core_has_vpe[c])
      quiet_from = max2(quiet_from, model.last_event[model.core_vpe[c]] + EVENT_SETTLE);
    if (now - quiet_from < QUIET || quiet_checked_at[c] == quiet_from)
      return;
    quiet_checked_at[c] = quiet_from;
    found = model.core_best(c, intid, cfg);

    // An unsure vLPI that a quiet core does not offer was cleared by its
    // acknowledge
    while (found && !(standing[c] && standing_intid[c] == intid) && model.unsure[model.core_vpe[c]][model.index_of(intid)]) begin
      model.settle(model.core_vpe[c], model.index_of(intid), 0);
      found = model.core_best(c, intid, cfg);
    end
    if (found && !standing[c])
      fail($sformatf("core %0d vPE %0d: quiet since cycle %0d with no offer standing, the best eligible is INTID %0d priority %0d",
                     c, model.core_vpe[c], quiet_from, intid, cfg[7:3]));
    // A new priority or group of the standing vLPI alone is not sent again
    if (found && standing_intid[c] != intid)
      fail($sformatf("core %0d vPE %0d: quiet since cycle %0d, standing offer INTID %0d priority %0d, the best eligible is INTID %0d priority %0d",
                     c, model.core_vpe[c], quiet_from, standing_intid[c], standing_prio[c], intid, cfg[7:3]));
    if (!found && standing[c])
      fail($sformatf("core %0d: quiet since cycle %0d, offer of INTID %0d stands but nothing is eligible (mask %0d groups %02b APR %04h)",
                     c, quiet_from, standing_intid[c], model.core_mask[c], model.core_groups[c], model.core_apr[c]));
  endfunction

  // An offer taken after an acknowledge of its INTID that was applied too
  // late for the offer's decision, with no set pending since
  function automatic void stale_check(int c, int intid);
    int vpe;
    int index;
    if (!model.core_has_vpe[c] || model.core_switching[c] || !model.known_intid(intid))
      return;
    vpe = model.core_vpe[c];
    index = model.index_of(intid);
    if (model.acked[vpe][index] < model.offered[vpe][index] - 2 || model.is_pending(vpe, index) || model.unsure[vpe][index])
      return;
    stale_due[c] = 1;
    stale_intid[c] = intid;
    stale_acked[c] = model.acked[vpe][index];
    stale_deadline[c] = now + WITHDRAW_LIMIT;
  endfunction

  // The window of a mask request that changes the group enables ends with
  // the candidate's offer, which is due by now
  function automatic void groups_deadline(int c);
    int intid;
    logic [7:0] cfg;
    if (now - groups_start[c] <= OFFER_LIMIT)
      return;
    groups_open[c] = 0;
    if (!offer_due(c))
      return;
    void'(model.core_best(c, intid, cfg, 1));
    fail($sformatf("core %0d vPE %0d: no offer %0d cycles after a mask request at cycle %0d that changes the group enables (mask %0d groups %02b), INTID %0d priority %0d eligible throughout; %s",
                   c, model.core_vpe[c], now - groups_start[c], groups_start[c], model.core_mask[c], model.core_groups[c], intid, cfg[7:3],
                   requests_text(c, groups_start[c])));
  endfunction

  // The event in the router's input register is for a vPE resident on a
  // core outside a switch, so it leaves once that core's queue has room
  function automatic void event_wait_check();
    if (held_core < 0 || event_stall_run <= EVENT_WAIT_LIMIT)
      return;
    if (model.core_switching[held_core] || model.switch_request_time[held_core] >= held_time || model.place[held_vpe] != RESIDENT)
      return;
    fail($sformatf("event port: no event taken for %0d cycles since cycle %0d, when it took kind %0d INTID %0d for vPE %0d, resident on core %0d outside a switch",
                   event_stall_run, held_time, held_data[EVT_KIND_LSB +: 2], held_data[EVT_INTID_LSB +: 16], held_vpe, held_core));
  endfunction

  // A transfer at edge k after mesh_rst_n fell reaches the scoreboard at
  // mesh_reset_fell + k, and none may come once the reset has taken effect
  function automatic void reset_transfer_check(string what);
    if (mesh_reset_pin && now > mesh_reset_fell + RESET_EFFECT)
      fail($sformatf("%s transferred at edge %0d after mesh_rst_n fell, with the mesh domain in reset",
                     what, now - mesh_reset_fell));
  endfunction

  function automatic void doorbell_check(logic [31:0] data);
    int vpe;
    vpe = data[23:16];
    doorbell_count++;
    doorbells_of[vpe]++;
    if (doorbell_batch[vpe]) begin
      if (vpe < doorbell_batch_last)
        fail($sformatf("doorbell of vPE %0d left after that of vPE %0d, both waiting since dbl_ready was held", vpe, doorbell_batch_last));
      doorbell_batch_last = vpe;
      doorbell_batch[vpe] = 0;
    end
    model.doorbell_seen(data);
  endfunction

  always @(posedge mesh_clk) begin
    if (live) begin
      // Reset: the model follows memory once the pin rises
      if (was_in_reset && !mesh_reset_pin) begin
        model.resync_from_memory();
        clear_links();
      end
      was_in_reset = mesh_reset_pin;

      while (request_seen.size() > 0) begin
        link_item_t item;
        item = request_seen.pop_front();
        reset_transfer_check($sformatf("core %0d: request %09h", item.core, item.data));
        if (item.core == trace_core)
          $display("%0d core %0d request kind %0d payload %08h", now, item.core, item.data[33:32], item.data[31:0]);
        request(item.core, item.data);
      end
      while (event_seen.size() > 0) begin
        event_item_t item;
        item = event_seen.pop_front();
        reset_transfer_check($sformatf("event %016h", item.data));
        if (item.data[EVT_VPE_LSB +: 8] == trace_vpe)
          $display("%0d event %016h place %0d", now, item.data, model.place[trace_vpe]);
        held_core = -1;
        if (model.apply_event(item.data) == EVENT_CORE) begin
          int vpe;
          vpe = item.data[EVT_VPE_LSB +: 8];
          event_times[vpe].push_back(now);
          if (event_times[vpe].size() > 8)
            void'(event_times[vpe].pop_front());
          if (model.place[vpe] == RESIDENT && !model.core_switching[model.place_core[vpe]]) begin
            held_core = model.place_core[vpe];
            held_vpe = vpe;
            held_time = now;
            held_data = item.data;
          end
        end
      end
      while (offer_shown.size() > 0) begin
        link_item_t item;
        item = offer_shown.pop_front();
        if (item.core == trace_core)
          $display("%0d core %0d shows %09h", now, item.core, item.data);
        offer_shown_check(item.core, item.data);
      end
      while (offer_taken.size() > 0) begin
        link_item_t item;
        item = offer_taken.pop_front();
        reset_transfer_check($sformatf("core %0d: offer %09h", item.core, item.data));
        if (item.core == trace_core)
          $display("%0d core %0d takes %09h", now, item.core, item.data);
        offer_taken_check(item.core, item.data);
      end

      // Doorbells waiting when dbl_ready is released must leave in vPE order
      if (doorbell_mode_before == 0 && doorbell_ready_mode != 0) begin
        doorbell_batch_last = -1;
        for (int v = 0; v < VPES; v++)
          doorbell_batch[v] = model.doorbell_must[v] && model.doorbell_must_time[v] < now - 32;
      end
      doorbell_mode_before = doorbell_ready_mode;
      while (doorbell_seen_queue.size() > 0) begin
        reset_transfer_check($sformatf("doorbell %08h", doorbell_seen_queue[0]));
        doorbell_check(doorbell_seen_queue.pop_front());
      end

      // After a mesh reset the domain acts as in reset until the vPE table is
      // clear. Every queue is empty then, so evt_ready marks the end.
      if (mesh_reset_pin)
        mesh_ready_time = NEVER;
      else if (mesh_ready_time == NEVER) begin
        if (evt_ready)
          mesh_ready_time = now;
        else if (cpu_off_valid != 0 || cpu_req_ready != 0 || dbl_valid || axi_awvalid || axi_wvalid || axi_arvalid)
          fail($sformatf("mesh_rst_n released %0d cycles ago, evt_ready still low, but valid or ready high (offer %04h request ready %04h doorbell %0d aw %0d w %0d ar %0d)",
                         now - mesh_reset_rose, cpu_off_valid, cpu_req_ready, dbl_valid, axi_awvalid, axi_wvalid, axi_arvalid));
      end

      // Pins while the mesh domain is in reset. The scoreboard sees them as
      // the previous edge left them, so at mesh_reset_fell + k it checks them
      // after the k-th edge since the pin fell.
      if (mesh_reset_pin && now >= mesh_reset_fell + RESET_EFFECT) begin
        if (cpu_off_valid != 0 || cpu_req_ready != 0 || evt_ready || dbl_valid || axi_awvalid || axi_wvalid ||
            axi_arvalid || axi_bready || axi_rready)
          fail($sformatf("mesh domain in reset since %0d edges: valid or ready high (offer %04h request ready %04h event %0d doorbell %0d aw %0d w %0d ar %0d b %0d r %0d)",
                         now - mesh_reset_fell, cpu_off_valid, cpu_req_ready, evt_ready, dbl_valid, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready));
      end
      if (cpu_off_valid != 0 || dbl_valid || axi_awvalid || axi_wvalid || axi_arvalid)
        output_activity++;

      if (mesh_reset_pin)
        held_core = -1;
      else
        event_wait_check();

      if (!mesh_reset_pin) begin
        for (int c = 0; c < CORES; c++) begin
          // A switch that a test holds up says nothing about switch time
          if (reads_held_since != NEVER)
            switch_measure[c] = 0;
          if (withdraw_due[c] && now > withdraw_deadline[c])
            fail($sformatf("core %0d: no withdraw of INTID %0d within %0d cycles of its residency request",
                           c, withdraw_intid[c], WITHDRAW_LIMIT));
          if (ack_open[c] && now - ack_start[c] > 200)
            ack_open[c] = 0;
          if (release_open[c] && now - release_start[c] > 200)
            release_open[c] = 0;
          if (groups_open[c])
            groups_deadline(c);
          if (stale_due[c] && now > stale_deadline[c])
            fail($sformatf("core %0d vPE %0d: offer of INTID %0d taken at cycle %0d and not withdrawn, while its acknowledge at cycle %0d crossed it and it is not pending",
                           c, model.core_vpe[c], stale_intid[c], stale_deadline[c] - WITHDRAW_LIMIT, stale_acked[c]));
          quiet_check(c);
        end
      end
    end
    now++;
  end

endmodule
