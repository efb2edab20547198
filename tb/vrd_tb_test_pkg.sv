// Test sequences of the cluster testbench; +test=NAME picks one
package vrd_tb_test_pkg;
  import vrd_pkg::*;
  import vrd_model_pkg::*;
  import vrd_tb_pkg::*;

  localparam int REG_ID = 'h00;
  localparam int REG_STATUS = 'h01;
  localparam int REG_RANGE_DROPS = 'h02;
  localparam int REG_TAG_ERRORS = 'h03;
  localparam int REG_AXI_ERRORS = 'h04;
  localparam int REG_TABLE_INDEX = 'h08;
  localparam int REG_TABLE_LOW = 'h09;
  localparam int REG_TABLE_HIGH = 'h0A;
  localparam int REG_TABLE_COMMAND = 'h0B;
  localparam logic [31:0] ID_VALUE = 32'h5652_4400;

  localparam int RING_READ = 1;
  localparam int RING_WRITE = 2;
  localparam int RING_ERROR = 3;

  localparam int SETTLE_CYCLES = 32;
  localparam int OFFER_CYCLES = 9;
  localparam int HELD_CYCLES = 2;
  localparam int SWITCH_BUDGET = 150;
  localparam int CORE_INTERVAL = 4;

  // Final revision: SGI operations, the switch bound that the SGI beat
  // leaves, and the offer latencies of an idle core
  localparam int SGI_SET = 0;
  localparam int SGI_CLEAR = 1;
  localparam int SGI_CONFIGURE = 2;
  localparam int SGI_SWITCH_BUDGET = 116;
  localparam int SGI_EVENT_OFFER = 6;
  localparam int SGI_EOI_OFFER = 3;

  // The engine zeroes all 256 vPE table entries after a mesh reset, one a
  // cycle, and the mesh domain stays as in reset until it has done so
  localparam int RESET_READY_LIMIT = 320;

  localparam int TAG_RATE = 1;
  localparam int TAG_AWAY = 2;
  localparam int TAG_BURST = 3;

  class vrd_tb_test;

    string test_name = "workload";

    // Background traffic
    bit traffic_on = 0;
    logic [CORES-1:0] traffic_cores = '0;
    int traffic_away_percent = 3;
    int sgi_percent = 12;
    int figure_sgi_event_offer = -1;
    int traffic_moving_percent = 25;
    int traffic_rate_core = -1;
    int traffic_slot = 0;
    bit traffic_away_only = 0;
    int traffic_tag = 0;
    bit traffic_masks = 0;
    int mask_every = 400;
    int next_mask = 0;
    bit traffic_switches = 0;
    int switch_every = 800;
    int next_switch = 0;
    int away_pool [$];
    int switch_pool [$];
    int slot_order [$];
    int status_idle_asked = NEVER;
    bit poll_on = 0;
    bit poll_waiting = 0;
    int poll_asked = 0;
    int poll_next = 0;
    int core_slot [CORES];
    int recent [VPES][8];
    int recent_next [VPES];
    vpe_entry_t software_table [VPES];

    // ---------------------------------------------------------------- time

    function int time_ns();
      return int'(now * period_ns);
    endfunction

    // Tests act a quarter period after the rising edge: after the scoreboard,
    // before the drivers
    task step(int cycles = 1);
      repeat (cycles)
        @(tick);
    endtask

    // ---------------------------------------------------------------- ring

    task ring_access(int kind, int address, logic [31:0] data, output int response_kind, output logic [31:0] response_data);
      ring_item_t item;
      int start;
      item.kind = kind;
      item.address = address;
      item.data = data;
      item.not_before = 0;
      ring_requests.push_back(item);
      start = ring_now;
      while (ring_responses.size() == 0) begin
        step();
        if (ring_now - start > 200)
          fail($sformatf("no ring response to a request of kind %0d at %02h within 200 ring cycles", kind, address));
      end
      item = ring_responses.pop_front();
      response_kind = item.kind;
      response_data = item.data;
    endtask

    task ring_read(int address, output logic [31:0] value);
      int kind;
      ring_access(RING_READ, address, '0, kind, value);
      if (kind != RING_READ)
        fail($sformatf("ring read of %02h answered with kind %0d", address, kind));
    endtask

    task ring_write(int address, logic [31:0] value);
      int kind;
      logic [31:0] data;
      ring_access(RING_WRITE, address, value, kind, data);
      if (kind != RING_WRITE)
        fail($sformatf("ring write of %02h answered with kind %0d", address, kind));
      case (address)
        REG_TABLE_INDEX: model.table_index_register = value[7:0];
        REG_TABLE_LOW: model.table_low_register = value;
        REG_TABLE_HIGH: model.table_high_register = value;
        REG_RANGE_DROPS: model.range_drops = 0;
        REG_AXI_ERRORS: model.axi_errors = 0;
        REG_TAG_ERRORS: model.tag_errors_known = 1;
        default: ;
      endcase
    endtask

    task ring_expect(int address, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] value;
      if (address == REG_RANGE_DROPS && model.sgi_taken())
        $display("%0d SGI events for vPEs not resident, %0d of kind 3 dropped by the range check", model.sgi_engine_events, model.sgi_drops);
      ring_read(address, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("register %s (%02h) reads %08h, expected %08h (bits %08h)", what, address, value, expected, mask));
    endtask

    task wait_table_idle();
      logic [31:0] value;
      for (int i = 0; i < 40; i++) begin
        ring_read(REG_STATUS, value);
        if (!value[17])
          return;
      end
      fail("STATUS table busy bit stays set");
    endtask

    // The four writes go out together; a table command completes within 64
    // mesh cycles of reaching the mesh side, so we wait that long after its
    // response instead of polling STATUS
    task program_vpe(int vpe, vpe_entry_t entry);
      int address [4] = '{REG_TABLE_INDEX, REG_TABLE_LOW, REG_TABLE_HIGH, REG_TABLE_COMMAND};
      logic [31:0] value [4];
      int start;
      value[0] = vpe;
      value[1] = entry[31:0];
      value[2] = entry[63:32];
      value[3] = 2;
      for (int i = 0; i < 4; i++) begin
        ring_item_t item;
        item.kind = RING_WRITE;
        item.address = address[i];
        item.data = value[i];
        item.not_before = 0;
        ring_requests.push_back(item);
      end
      start = ring_now;
      while (ring_responses.size() < 4) begin
        step();
        if (ring_now - start > 200)
          fail("no ring responses to the table writes within 200 ring cycles");
      end
      for (int i = 0; i < 4; i++) begin
        ring_item_t item;
        item = ring_responses.pop_front();
        if (item.kind != RING_WRITE)
          fail($sformatf("ring write of %02h answered with kind %0d", item.address, item.kind));
      end
      model.table_index_register = vpe;
      model.table_low_register = value[1];
      model.table_high_register = value[2];
      model.write_entry(vpe, entry);
      software_table[vpe] = entry;
      step(64);
    endtask

    // Software loads the table again after a mesh reset has cleared it
    task reload_vpe(int vpe);
      vpe_entry_t entry;
      entry = software_table[vpe];
      entry.doorbell_sent = 1'b0;
      program_vpe(vpe, entry);
    endtask

    task reload_table();
      for (int v = 0; v < VPES; v++)
        if (software_table[v] != '0)
          reload_vpe(v);
    endtask

    task read_entry(int vpe, output logic [63:0] value);
      int asked;
      asked = now;
      ring_write(REG_TABLE_INDEX, vpe);
      ring_write(REG_TABLE_COMMAND, 1);
      wait_table_idle();
      ring_read(REG_TABLE_LOW, value[31:0]);
      ring_read(REG_TABLE_HIGH, value[63:32]);
      model.entry_read_check(vpe, value, asked);
    endtask

    task check_registers();
      logic [31:0] value;
      ring_expect(REG_RANGE_DROPS, model.counter_value(model.range_drops), '1, "RANGE_DROPS");
      ring_expect(REG_AXI_ERRORS, model.axi_errors, '1, "AXI_ERRORS");
      if (model.tag_errors_known)
        ring_expect(REG_TAG_ERRORS, 0, '1, "TAG_ERRORS");
      ring_read(REG_STATUS, value);
      if (value[16:0] != model.status_expected() || value[31:18] != 0)
        fail($sformatf("STATUS reads %08h, expected resident cores %04h and no switch", value, model.status_expected()));
    endtask

    // ---------------------------------------------------------------- resets

    task mesh_reset_assert();
      mesh_reset_pin = 1;
      mesh_reset_fell = now;
    endtask

    task mesh_reset_release();
      mesh_reset_pin = 0;
      mesh_reset_rose = now;
    endtask

    task wait_event_ready(int limit);
      int start;
      start = now;
      while (!pin_evt_ready) begin
        step();
        if (now - start > limit * wait_scale)
          fail($sformatf("pin_evt_ready still low %0d cycles after mesh_rst_n rose", limit));
      end
    endtask

    // The ring side learns of the end of a mesh reset through a synchroniser,
    // so errors are accepted for a few ring cycles after evt_ready rises. A
    // read answered before evt_ready rose was answered during the table
    // clear, which must give an error.
    task wait_ring_after_mesh_reset();
      int kind;
      logic [31:0] value;
      int addresses [5] = '{REG_ID, REG_STATUS, REG_RANGE_DROPS, REG_TAG_ERRORS, REG_AXI_ERRORS};
      int attempt;
      attempt = 0;
      forever begin
        // Each read goes to another register, so an error response that
        // carries the address of an older request shows
        ring_access(RING_READ, addresses[attempt % 5], '0, kind, value);
        attempt++;
        if (kind == RING_READ && mesh_ready_time == NEVER)
          fail("ring read answered with data after mesh_rst_n rose but before evt_ready did, while the vPE table is being cleared");
        if (kind == RING_READ)
          return;
        if (mesh_ready_time != NEVER && now - mesh_ready_time > 200)
          fail("ring node still answers with errors 200 cycles after evt_ready rose at the end of a mesh reset");
        if (now - mesh_reset_rose > RESET_READY_LIMIT + 400)
          fail("ring node still answers with errors long after mesh_rst_n rose");
      end
    endtask

    // Ring reads start right after the release, so that some fall into the
    // table clear
    task mesh_reset_pulse(int hold);
      mesh_reset_assert();
      step(hold);
      mesh_reset_release();
      wait_ring_after_mesh_reset();
      wait_event_ready(RESET_READY_LIMIT);
    endtask

    task start_bench();
      logic [31:0] value;
      repeat (8)
        @(ring_rise);
      live = 1;
      mesh_reset_fell = now;
      repeat (2)
        @(ring_rise);
      @(ring_fall);
      ring_reset_pin = 0;
      step();
      mesh_reset_release();
      wait_event_ready(RESET_READY_LIMIT);
      wait_ring_after_mesh_reset();
      ring_read(REG_ID, value);
      if (value[31:8] != ID_VALUE[31:8] || value[7:0] > 1)
        fail($sformatf("ID reads %08h, expected %08h or %08h", value, ID_VALUE, ID_VALUE + 1));
      revision = value[7:0];
    endtask

    // ---------------------------------------------------------------- vPEs and memory

    function vpe_entry_t standard_entry(int vpe, bit doorbell_enable);
      vpe_entry_t entry;
      entry = '0;
      entry.valid = 1'b1;
      entry.base = 36'h7_0000_0000 + vpe * 36'h1_0001;
      entry.doorbell_id = 16'hD000 + vpe;
      entry.home = vpe % 16;
      entry.doorbell_enable = doorbell_enable;
      return entry;
    endfunction

    function logic [7:0] random_config();
      logic [7:0] value;
      value = '0;
      value[7:3] = random_range(0, 31);
      value[1] = random_chance(50);
      value[0] = random_chance(90);
      return value;
    endfunction

    function logic [7:0] config_of(int prio, int group, bit enable);
      logic [7:0] value;
      value = '0;
      value[7:3] = prio;
      value[1] = group;
      value[0] = enable;
      return value;
    endfunction

    // Random configuration, a few pending bits and one candidate that any
    // restored mask lets through, so the end of a switch shows as an offer
    function void fill_vpe(int vpe, int pending_count);
      for (int x = 0; x < VLPIS; x++)
        model.set_config_image(vpe, x, random_config());
      for (int i = 0; i < pending_count; i++)
        model.set_pending_image(vpe, random_range(0, VLPIS - 1), 1);
      fill_starter(vpe);
    endfunction

    function void fill_starter(int vpe);
      int index;
      index = random_range(0, VLPIS - 1);
      model.set_config_image(vpe, index, config_of(random_range(0, 15), 0, 1));
      model.set_pending_image(vpe, index, 1);
    endfunction

    function void fill_quiet_vpe(int vpe);
      for (int x = 0; x < VLPIS; x++) begin
        model.set_config_image(vpe, x, config_of(24, x % 2, 1));
        model.set_pending_image(vpe, x, 0);
      end
      model.set_config_image(vpe, VLPIS - 1, config_of(28, 0, 1));
      model.set_pending_image(vpe, VLPIS - 1, 1);
    endfunction

    task prepare_vpes(int first, int count, int pending_count);
      for (int v = first; v < first + count; v++) begin
        program_vpe(v, standard_entry(v, v % 4 != 3));
        fill_vpe(v, pending_count);
      end
    endtask

    // ---------------------------------------------------------------- cores

    function void core_auto_mode(int c, int ack_min, int ack_max, int handler_min, int handler_max);
      core_auto[c] = 1;
      core_ack_delay_min[c] = ack_min;
      core_ack_delay_max[c] = ack_max;
      core_handler_min[c] = handler_min;
      core_handler_max[c] = handler_max;
    endfunction

    function void core_manual_mode(int c);
      core_auto[c] = 0;
      core_ack_delay_min[c] = 0;
      core_ack_delay_max[c] = 0;
      core_handler_min[c] = 0;
      core_handler_max[c] = 0;
    endfunction

    task wait_core_idle(int c, int limit);
      int start;
      start = now;
      while (core_busy[c] || core_commands[c].size() > 0) begin
        step();
        if (now - start > limit * wait_scale)
          fail($sformatf("core %0d still busy after %0d cycles", c, limit));
      end
    endtask

    // STATUS ends switches: two reads in a row without a switch in progress
    // end every switch requested well before the first of them whose core
    // shows the expected resident bit
    function void status_seen(logic [31:0] value, int asked);
      if (value[16]) begin
        status_idle_asked = NEVER;
        return;
      end
      if (status_idle_asked != NEVER)
        for (int d = 0; d < CORES; d++)
          if (model.core_switching[d] && model.switch_request_time[d] + 32 < status_idle_asked && value[d] == model.core_has_vpe[d])
            model.end_switch(d);
      status_idle_asked = asked;
    endfunction

    // Waits for a switch to end: its first offer shows it, else STATUS does
    task wait_switch(int c);
      int start;
      logic [31:0] value;
      start = now;
      while (model.core_switching[c]) begin
        step();
        if (now - start > 150 + latency + 60 && (now - start) % 64 == 0) begin
          int asked;
          asked = now;
          ring_read(REG_STATUS, value);
          status_seen(value, asked);
        end
        if (now - start > 40 * (150 + latency))
          fail($sformatf("switch of core %0d has not ended after %0d cycles", c, now - start));
      end
    endtask

    // STATUS reads in the background while traffic runs, for switches whose
    // end no offer shows; only where the test itself leaves the ring alone
    function void poll_tick();
      if (poll_waiting) begin
        if (ring_responses.size() > 0) begin
          ring_item_t item;
          item = ring_responses.pop_front();
          poll_waiting = 0;
          if (item.kind == RING_READ)
            status_seen(item.data, poll_asked);
        end
      end
      else if (poll_on && now >= poll_next && ring_requests.size() == 0 && ring_outstanding == 0 && model.any_switching()) begin
        ring_item_t item;
        item.kind = RING_READ;
        item.address = REG_STATUS;
        item.data = '0;
        item.not_before = 0;
        ring_requests.push_back(item);
        poll_waiting = 1;
        poll_asked = now;
        poll_next = now + 200;
      end
    endfunction

    task switch_core(int c, int vpe, bit resident);
      command(c, COMMAND_RESIDENCY, vpe, resident);
      while (core_commands[c].size() > 0 || core_in_switch[c] && !model.core_switching[c])
        step();
      step(2);
    endtask

    task wait_residency_taken(int c);
      while (core_commands[c].size() > 0 || core_in_switch[c] && !model.core_switching[c])
        step();
    endtask

    task make_resident(int c, int vpe);
      switch_core(c, vpe, 1);
      wait_switch(c);
    endtask

    task wait_cores_settled(int limit);
      int start;
      bit busy;
      for (int c = 0; c < CORES; c++)
        if (model.core_switching[c] && !poll_on)
          wait_switch(c);
      start = now;
      do begin
        busy = 0;
        for (int c = 0; c < CORES; c++)
          if (core_busy[c] || model.core_switching[c] || shown_waiting[c])
            busy = 1;
        if (busy)
          step();
        if (now - start > limit * wait_scale)
          fail($sformatf("cores still busy after %0d cycles", limit));
      end while (busy);
    endtask

    // ---------------------------------------------------------------- expectations

    task expect_standing(int c, int intid, int limit, string what);
      int start;
      start = now;
      while (!(standing[c] && standing_intid[c] == intid)) begin
        step();
        if (now - start > limit * wait_scale)
          fail($sformatf("%s: core %0d has no offer of INTID %0d after %0d cycles (standing %0d INTID %0d)",
                         what, c, intid, limit, standing[c], standing_intid[c]));
      end
    endtask

    // The limit counts from the transfer of the core's request number taken
    task expect_standing_after(int c, int taken, int intid, int limit, string what);
      wait_requests(c, taken);
      while (!(standing[c] && standing_intid[c] == intid)) begin
        if (now - last_request_time[c] > limit * wait_scale)
          fail($sformatf("%s: core %0d has no offer of INTID %0d %0d cycles after its request (standing %0d INTID %0d)",
                         what, c, intid, limit, standing[c], standing_intid[c]));
        step();
      end
    endtask

    task expect_nothing_standing(int c, int limit, string what);
      int start;
      start = now;
      while (standing[c] || shown_waiting[c]) begin
        step();
        if (now - start > limit * wait_scale)
          fail($sformatf("%s: core %0d still has an offer of INTID %0d after %0d cycles", what, c, standing_intid[c], limit));
      end
    endtask

    task expect_doorbell(int vpe, int count, int limit, string what);
      int start;
      start = now;
      while (doorbells_of[vpe] < count) begin
        step();
        if (now - start > limit * wait_scale)
          fail($sformatf("%s: no doorbell for vPE %0d within %0d cycles", what, vpe, limit));
      end
    endtask

    // The handlers of the core's vPE have ended
    task wait_no_active(int c);
      int start;
      start = now;
      while (model.core_apr[c] != 0 || core_busy[c]) begin
        step();
        if (now - start > 400 * wait_scale)
          fail($sformatf("core %0d still has an interrupt active after 400 cycles", c));
      end
    endtask

    task wait_requests(int c, int count);
      int start;
      start = now;
      while (requests_taken[c] < count) begin
        step();
        if (now - start > 200)
          fail($sformatf("core %0d: request not taken within 200 cycles", c));
      end
    endtask

    // Sends one event now and waits until the port takes it
    task event_now(int kind, int vpe, int intid, logic [7:0] config_byte);
      send_event(kind, vpe, intid, config_byte);
      while (event_queue.size() > 0)
        step();
    endtask

    task wait_events_sent();
      while (event_queue.size() > 0)
        step();
    endtask

    // The limit counts from the given cycle of the scoreboard
    task expect_standing_from(int c, int start, int intid, int limit, string what);
      while (!(standing[c] && standing_intid[c] == intid)) begin
        if (now - start > limit * wait_scale)
          fail($sformatf("%s: core %0d has no offer of INTID %0d %0d cycles after its request (standing %0d INTID %0d)",
                         what, c, intid, limit, standing[c], standing_intid[c]));
        step();
      end
    endtask

    // Cycle of the scoreboard at which the core's next request is taken
    task next_request_time(int c, output int taken_at);
      wait_requests(c, requests_taken[c] + 1);
      taken_at = last_request_time[c];
    endtask

    function bit memory_pending(int vpe, int intid);
      logic [255:0] word;
      int index;
      index = intid - INTID_BASE;
      word = model.memory_read(model.area_address(vpe) + longint'(AREA_PENDING) + (index / 256) * 32);
      return word[index % 256];
    endfunction

    task expect_memory_pending(int vpe, int intid, bit value, string what);
      if (memory_pending(vpe, intid) != value)
        fail($sformatf("%s: pending bit of vPE %0d INTID %0d in memory is %0d, expected %0d",
                       what, vpe, intid, !value, value));
    endtask

    // A switch is timed from its residency request to the first offer after
    // it, and the test makes sure that one is due
    task expect_switch_budget(int c, string what, int budget = SWITCH_BUDGET);
      while (last_switch_cycles[c] < 0) begin
        step();
        if (now - model.switch_request_time[c] > 2 * (SWITCH_BUDGET + latency) + 200)
          fail($sformatf("%s: switch of core %0d was not timed", what, c));
      end
      $display("%s: switch of core %0d took %0d cycles beyond the read latency", what, c, last_switch_cycles[c]);
      if (last_switch_cycles[c] > budget)
        fail($sformatf("%s: switch of core %0d took %0d cycles beyond the read latency, more than %0d",
                       what, c, last_switch_cycles[c], budget));
    endtask

    // ---------------------------------------------------------------- traffic

    function bit queued(int vpe, int intid);
      foreach (event_queue[i])
        if (event_queue[i].tag >= 0 && event_queue[i].data[EVT_VPE_LSB +: 8] == vpe && event_queue[i].data[EVT_INTID_LSB +: 16] == intid)
          return 1;
      return 0;
    endfunction

    // A set or configure never races an acknowledge of the same vLPI, whose
    // order against the event the pins cannot show
    function bit quiet_vlpi(int vpe, int index);
      return !model.is_pending(vpe, index) && model.acked[vpe][index] < now - 16 && model.offered[vpe][index] < now - EVENT_WINDOW &&
             !queued(vpe, INTID_BASE + index);
    endfunction

    function logic [7:0] junk_config();
      logic [7:0] value;
      value = random_next();
      value[2] = 1'b0;
      return value;
    endfunction

    function bit pick_event(int vpe, bit allow_configure, int tag, int set_percent = 60);
      int roll;
      int index;
      if (model.sgi_taken() && random_chance(sgi_percent))
        for (int t = 0; t < 4; t++)
          if (pick_sgi_event(vpe, tag))
            return 1;
      roll = random_range(0, 99);
      if (roll < set_percent || (!allow_configure && roll >= 90)) begin
        for (int t = 0; t < 6; t++) begin
          index = random_range(0, VLPIS - 1);
          if (quiet_vlpi(vpe, index)) begin
            send_event(EVT_SET, vpe, INTID_BASE + index, junk_config(), tag);
            recent[vpe][recent_next[vpe]] = index;
            recent_next[vpe] = (recent_next[vpe] + 1) % 8;
            return 1;
          end
        end
        return 0;
      end
      if (roll < 90) begin
        index = random_chance(60) ? recent[vpe][random_range(0, 7)] : random_range(0, VLPIS - 1);
        send_event(EVT_CLEAR, vpe, INTID_BASE + index, junk_config(), tag);
        return 1;
      end
      for (int t = 0; t < 6; t++) begin
        index = random_range(0, VLPIS - 1);
        if (quiet_vlpi(vpe, index)) begin
          send_event(EVT_CONFIGURE, vpe, INTID_BASE + index, random_config(), tag);
          return 1;
        end
      end
      return 0;
    endfunction

    function bit core_event(int c, int tag);
      int vpe;
      if (!model.core_has_vpe[c])
        return 0;
      vpe = model.core_vpe[c];
      if (model.place[vpe] != RESIDENT && !random_chance(traffic_moving_percent))
        return 0;
      return pick_event(vpe, model.place[vpe] == RESIDENT, tag);
    endfunction

    function bit away_event(int tag);
      int choices [$];
      foreach (away_pool[i])
        if (model.place[away_pool[i]] == AWAY || model.place[away_pool[i]] == LEAVING)
          choices.push_back(away_pool[i]);
      if (choices.size() == 0)
        return 0;
      return pick_event(choices[random_range(0, choices.size() - 1)], 0, tag, 80);
    endfunction

    function int next_core();
      if (slot_order.size() == 0) begin
        for (int c = 0; c < CORES; c++)
          if (traffic_cores[c] && c != traffic_rate_core)
            slot_order.push_back(c);
        slot_order.shuffle();
      end
      if (slot_order.size() == 0)
        return -1;
      return slot_order.pop_front();
    endfunction

    // A core gets at most one event in four slots, the rate a core is
    // specified to take; more would only measure its queue
    function int next_core_within_rate();
      for (int t = 0; t < 4; t++) begin
        int c;
        c = next_core();
        if (c < 0)
          return -1;
        if (traffic_slot - core_slot[c] >= 4)
          return c;
        slot_order.push_back(c);
      end
      return -1;
    endfunction

    function void generate_one();
      int c;
      if (traffic_away_only) begin
        void'(away_event(traffic_tag));
        return;
      end
      if (traffic_rate_core >= 0) begin
        // One event for the measured core in every four slots, bubbles
        // where another core has nothing to take
        if (traffic_slot % 4 == 0) begin
          if (!core_event(traffic_rate_core, TAG_RATE))
            send_bubble();
        end
        else begin
          c = next_core_within_rate();
          if (c >= 0 && core_event(c, traffic_tag))
            core_slot[c] = traffic_slot;
          else
            send_bubble();
        end
        traffic_slot++;
        return;
      end
      traffic_slot++;
      if (random_chance(traffic_away_percent)) begin
        if (!away_event(traffic_tag))
          send_bubble();
        return;
      end
      c = next_core_within_rate();
      if (c >= 0 && core_event(c, traffic_tag))
        core_slot[c] = traffic_slot;
      else
        send_bubble();
    endfunction

    function void background_masks();
      int c;
      int masks [4] = '{31, 30, 24, 16};
      int groups [5] = '{3, 3, 3, 1, 2};
      if (now < next_mask)
        return;
      next_mask = now + random_range(mask_every / 2, mask_every * 3 / 2);
      c = random_range(0, CORES - 1);
      if (!traffic_cores[c] || core_busy[c] || model.core_switching[c] || !model.core_has_vpe[c])
        return;
      command(c, COMMAND_MASK, masks[random_range(0, 3)], groups[random_range(0, 4)]);
    endfunction

    function int switching_count();
      int count;
      count = 0;
      for (int c = 0; c < CORES; c++)
        count += model.core_switching[c] || core_in_switch[c];
      return count;
    endfunction

    function void background_switches();
      int c;
      int choices [$];
      if (now < next_switch)
        return;
      next_switch = now + random_range(switch_every / 2, switch_every * 3 / 2);
      c = random_range(0, CORES - 1);
      if (!traffic_cores[c] || core_busy[c] || model.core_switching[c] || switching_count() >= 2)
        return;
      if (model.core_has_vpe[c] && random_chance(10)) begin
        command(c, COMMAND_RESIDENCY, 0, 0);
        return;
      end
      foreach (switch_pool[i])
        if (model.place[switch_pool[i]] == AWAY && model.last_event[switch_pool[i]] < now - 8)
          choices.push_back(switch_pool[i]);
      if (choices.size() > 0)
        command(c, COMMAND_RESIDENCY, choices[random_range(0, choices.size() - 1)], 1);
    endfunction

    function void traffic_tick();
      if (live)
        poll_tick();
      if (live && traffic_on && !mesh_reset_pin) begin
        for (int i = 0; i < 8 && event_queue.size() < 4; i++)
          generate_one();
        if (traffic_masks)
          background_masks();
        if (traffic_switches)
          background_switches();
      end
    endfunction

    // Merges of events for vPEs away can queue for a long time behind a slow
    // memory, so we wait for the memory port to go quiet
    task wait_memory_quiet();
      int start;
      start = now;
      step(20);
      while (now - memory_last_active < 2 * latency + 100) begin
        step();
        if (now - start > 40000)
          fail("memory traffic has not settled within 40000 cycles");
      end
    endtask

    task stop_traffic();
      poll_on = 0;
      while (poll_waiting)
        step();
      traffic_on = 0;
      traffic_masks = 0;
      traffic_switches = 0;
      traffic_rate_core = -1;
      traffic_away_only = 0;
      traffic_tag = 0;
      while (event_queue.size() > 0)
        step();
    endtask

    // ---------------------------------------------------------------- figures

    // Sustained interval of the measured core: the mean spacing of accepted
    // events over every run of 16 after the first 32, rounded up, worst run
    function int interval_figure(int tag);
      int worst;
      worst = -1;
      for (int k = 32; k + 16 < tag_times[tag].size(); k++) begin
        int span;
        span = tag_times[tag][k + 16] - tag_times[tag][k];
        if ((span + 15) / 16 > worst)
          worst = (span + 15) / 16;
      end
      return worst;
    endfunction

    function void check_interval(int tag, string what);
      int interval;
      interval = interval_figure(tag);
      if (interval < 0)
        fail($sformatf("%s: too few events to measure the core's interval", what));
      if (interval > CORE_INTERVAL)
        fail($sformatf("%s: events to one core every %0d cycles, slower than one every %0d", what, interval, CORE_INTERVAL));
    endfunction

    function void print_common_figures();
      if (ack_to_offer_samples > 0) begin
        $display("FIGURE ack_to_offer_cycles %0d", figure_ack_to_offer);
        $display("worst acknowledge to offer, %0d of %0d: %s", figure_ack_to_offer, ack_to_offer_samples, worst_ack_sequence);
      end
      if (release_to_offer_samples > 0) begin
        $display("FIGURE release_to_offer_cycles %0d", figure_release_to_offer);
        $display("worst end of interrupt or mask request to offer, %0d of %0d: %s", figure_release_to_offer,
                 release_to_offer_samples, worst_release_sequence);
      end
      if (switch_samples > 0)
        $display("FIGURE switch_cycles %0d", figure_switch);
    endfunction

    // ---------------------------------------------------------------- end of a run

    task finish_checks(bit switch_out_all);
      stop_traffic();
      wait_cores_settled(4000);
      if (switch_out_all) begin
        for (int c = 0; c < CORES; c++) begin
          if (model.core_has_vpe[c]) begin
            switch_core(c, 0, 0);
            wait_switch(c);
          end
        end
      end
      doorbell_ready_mode = 1;
      wait_memory_quiet();
      step(100);
      wait_cores_settled(4000);

      for (int v = 0; v < VPES; v++)
        if (model.table_entry[v].valid && model.place[v] == AWAY)
          model.check_pending_image(v, "at the end of the run");
      if (model.sgi_taken())
        for (int v = 0; v < VPES; v++)
          if (model.table_entry[v].valid && model.place[v] == AWAY)
            model.check_sgi_image(v, "at the end of the run");
      for (int v = 0; v < VPES; v++)
        if (model.doorbell_must[v])
          fail($sformatf("doorbell for vPE %0d owed since cycle %0d never left", v, model.doorbell_must_time[v]));
      check_registers();
    endtask

    task pass();
      $display("%s: %0d mesh cycles", test_name, now);
      print_common_figures();
      if (figure_sgi_event_offer >= 0)
        $display("FIGURE sgi_event_to_offer_cycles %0d", figure_sgi_event_offer);
      if (model.sgi_taken() && switch_samples > 0 && figure_switch > SGI_SWITCH_BUDGET)
        fail($sformatf("switch took %0d cycles beyond the read latency, more than the %0d that the final revision allows at 32 lines",
                       figure_switch, SGI_SWITCH_BUDGET));
      if (!failed)
        $display("BENCH PASS");
      $finish;
    endtask

    // ---------------------------------------------------------------- standard setup

    task standard_setup(int vpes, int cores, int pending_count);
      start_bench();
      prepare_vpes(0, vpes, pending_count);
      for (int c = 0; c < CORES; c++) begin
        core_auto_mode(c, 0, 3, 0, 24);
        core_default_mask[c] = 31;
        core_default_groups[c] = 2'b11;
      end
      for (int c = 0; c < cores; c++)
        command(c, COMMAND_RESIDENCY, c, 1);
      for (int c = 0; c < cores; c++) begin
        wait_residency_taken(c);
        wait_switch(c);
      end
      ring_write(REG_TAG_ERRORS, 0);
      away_pool.delete();
      switch_pool.delete();
      for (int v = cores; v < vpes; v++) begin
        away_pool.push_back(v);
        switch_pool.push_back(v);
      end
      traffic_cores = '0;
      for (int c = 0; c < cores; c++)
        traffic_cores[c] = 1'b1;
    endtask

    // ---------------------------------------------------------------- SGIs

    function logic [63:0] make_sgi(int operation, int vpe, int n, logic [7:0] config_byte);
      logic [63:0] data;
      data = make_event(EVT_SGI, vpe, n, config_byte);
      data[EVT_SGI_OP_LSB +: 2] = operation[1:0];
      return data;
    endfunction

    function void send_sgi(int operation, int vpe, int n, logic [7:0] config_byte = '0, int tag = 0);
      event_item_t item;
      item.data = make_sgi(operation, vpe, n, config_byte);
      item.tag = tag;
      event_queue.push_back(item);
    endfunction

    task sgi_now(int operation, int vpe, int n, logic [7:0] config_byte = '0);
      send_sgi(operation, vpe, n, config_byte);
      wait_events_sent();
    endtask

    // As for a vLPI, a set or configure never races an acknowledge of the SGI
    function bit quiet_sgi(int vpe, int n);
      return !model.sgi_pending[vpe][n] && !model.sgi_active[vpe][n] && model.acked[vpe][VLPIS + n] < now - 16 &&
             model.offered[vpe][VLPIS + n] < now - EVENT_WINDOW && !queued(vpe, n);
    endfunction

    function bit pick_sgi_event(int vpe, int tag);
      int roll;
      int n;
      roll = random_range(0, 99);
      n = random_range(0, SGIS - 1);
      if (roll < 55) begin
        if (!quiet_sgi(vpe, n))
          return 0;
        send_sgi(SGI_SET, vpe, n, junk_config(), tag);
      end
      else if (roll < 85)
        send_sgi(SGI_CLEAR, vpe, n, junk_config(), tag);
      else begin
        if (!quiet_sgi(vpe, n))
          return 0;
        send_sgi(SGI_CONFIGURE, vpe, n, random_config(), tag);
      end
      return 1;
    endfunction

    task expect_not_offered(int c, int intid, int since, int cycles, string what);
      int vpe;
      vpe = model.core_vpe[c];
      step(cycles);
      if (model.offered[vpe][model.index_of(intid)] >= since)
        fail($sformatf("%s: core %0d offered INTID %0d at cycle %0d", what, c, intid, model.offered[vpe][model.index_of(intid)]));
    endtask

    // The model's best candidate must come to stand, one after another
    task expect_model_best(int c, int limit, string what);
      int intid;
      logic [7:0] cfg;
      if (!model.core_best(c, intid, cfg))
        expect_nothing_standing(c, limit, what);
      else
        expect_standing(c, intid, limit, $sformatf("%s, best INTID %0d", what, intid));
    endtask

    task end_named(int c, int intid);
      command(c, COMMAND_RAW, 0, 0, {REQ_EOI, 16'd0, intid[15:0]});
    endtask

    // Nothing pending or active on the core's vPE, mask 31 with both groups
    // and no APR bit, restored so that no end of interrupt is needed
    task sgi_quiet_core(int c);
      int vpe;
      vpe = model.core_vpe[c];
      for (int index = 0; index < VLPIS; index++)
        if (model.is_pending(vpe, index))
          send_event(EVT_CLEAR, vpe, INTID_BASE + index, 0);
      for (int n = 0; n < SGIS; n++)
        if (model.sgi_pending[vpe][n])
          send_sgi(SGI_CLEAR, vpe, n);
      wait_events_sent();
      for (int n = 0; n < SGIS; n++)
        if (model.sgi_active[vpe][n])
          end_named(c, n);
      command(c, COMMAND_RAW, 0, 0, {REQ_MASK, 32'h0000_00FF});
      wait_core_idle(c, 200);
      expect_nothing_standing(c, 60, "core quiet before the SGI cases");
      step(20);
    endtask

    // Set, clear and configure of one SGI, and the mask and group enables
    task sgi_basics(int c);
      int vpe;
      int taken_at;
      int count;
      vpe = model.core_vpe[c];
      sgi_now(SGI_CONFIGURE, vpe, 5, config_of(8, 0, 1));
      expect_not_offered(c, 5, now - 1, 30, "configure of SGI 5 while not pending");
      sgi_now(SGI_SET, vpe, 5);
      expect_standing(c, 5, 20, "SGI 5 set");
      sgi_now(SGI_CLEAR, vpe, 5);
      expect_nothing_standing(c, 20, "SGI 5 cleared");
      sgi_now(SGI_SET, vpe, 5);
      expect_standing(c, 5, 20, "SGI 5 set again");
      sgi_now(SGI_CONFIGURE, vpe, 5, config_of(8, 0, 0));
      expect_nothing_standing(c, 20, "SGI 5 disabled by a configure");
      sgi_now(SGI_CONFIGURE, vpe, 5, config_of(8, 1, 1));
      expect_standing(c, 5, 20, "SGI 5 enabled again in group 1, its pending bit kept");
      command(c, COMMAND_MASK, 31, 2'b01);
      expect_nothing_standing(c, 20, "SGI 5 with group 1 disabled");
      command(c, COMMAND_MASK, 31, 2'b11);
      next_request_time(c, taken_at);
      expect_standing_from(c, taken_at, 5, OFFER_CYCLES, "SGI 5 after group 1 is enabled");
      command(c, COMMAND_MASK, 8, 2'b11);
      expect_nothing_standing(c, 20, "SGI 5 at priority 8 under mask 8");
      command(c, COMMAND_MASK, 31, 2'b11);
      next_request_time(c, taken_at);
      expect_standing_from(c, taken_at, 5, HELD_CYCLES, "SGI 5 after a mask request that keeps the group enables");
      command(c, COMMAND_ACK, -1);
      next_request_time(c, taken_at);
      command(c, COMMAND_END);
      wait_core_idle(c, 60);
      expect_not_offered(c, 5, taken_at + 3, 30, "SGI 5 after its acknowledge and end of interrupt");

      // A set of a disabled SGI sends nothing; a set or clear ignores the
      // configuration byte
      sgi_now(SGI_CONFIGURE, vpe, 6, config_of(3, 0, 0));
      step(20);
      count = offers_shown[c];
      sgi_now(SGI_SET, vpe, 6, config_of(1, 1, 1));
      step(30);
      if (offers_shown[c] != count)
        fail($sformatf("core %0d: a set of the disabled SGI 6 led to an offer message", c));
      sgi_now(SGI_CLEAR, vpe, 6, 8'hFB);
      sgi_now(SGI_CONFIGURE, vpe, 6, config_of(3, 0, 1));
      expect_not_offered(c, 6, now - 1, 30, "SGI 6 enabled after its clear");
      step(20);
    endtask

    // SGIs against vLPIs: priority first, then INTID, so an SGI wins a tie
    task sgi_ordering(int c);
      int vpe;
      int x;
      int taken_at;
      vpe = model.core_vpe[c];
      x = INTID_BASE + 40;
      event_now(EVT_CONFIGURE, vpe, x, config_of(0, 0, 1));
      sgi_now(SGI_CONFIGURE, vpe, 3, config_of(0, 0, 1));
      step(30);
      event_now(EVT_SET, vpe, x, 0);
      expect_standing(c, x, 30, "vLPI 8232 at priority 0 alone");
      sgi_now(SGI_SET, vpe, 3);
      expect_standing(c, 3, 30, "PL14: SGI 3 and vLPI 8232 both at priority 0");
      step(40);
      command(c, COMMAND_ACK, -1);
      expect_nothing_standing(c, 20, "vLPI 8232 behind the active SGI 3");
      step(20);
      command(c, COMMAND_END);
      next_request_time(c, taken_at);
      expect_standing_from(c, taken_at, x, SGI_EOI_OFFER, "vLPI 8232 after the end of interrupt naming SGI 3");
      command(c, COMMAND_ACK, -1);
      command(c, COMMAND_END);
      wait_core_idle(c, 60);
      step(20);

      // The SGI first, then the vLPI of equal priority
      sgi_now(SGI_SET, vpe, 3);
      expect_standing(c, 3, 30, "SGI 3 at priority 0 alone");
      event_now(EVT_SET, vpe, x, 0);
      step(40);
      if (!(standing[c] && standing_intid[c] == 3))
        fail($sformatf("core %0d: vLPI 8232 at priority 0 took the place of SGI 3 at priority 0", c));
      command(c, COMMAND_ACK, -1);
      command(c, COMMAND_END);
      expect_standing(c, x, 30, "vLPI 8232 after SGI 3");
      command(c, COMMAND_ACK, -1);
      command(c, COMMAND_END);
      wait_core_idle(c, 60);

      // Two SGIs of equal priority go by number
      sgi_now(SGI_CONFIGURE, vpe, 9, config_of(7, 0, 1));
      sgi_now(SGI_CONFIGURE, vpe, 4, config_of(7, 1, 1));
      sgi_now(SGI_SET, vpe, 9);
      expect_standing(c, 9, 30, "SGI 9 alone");
      sgi_now(SGI_SET, vpe, 4);
      expect_standing(c, 4, 30, "SGI 4 ahead of SGI 9 at equal priority");
      command(c, COMMAND_ACK, -1);
      command(c, COMMAND_END);
      expect_standing(c, 9, 30, "SGI 9 after SGI 4");
      command(c, COMMAND_ACK, -1);
      command(c, COMMAND_END);
      wait_core_idle(c, 60);

      // A vLPI one priority better goes first
      event_now(EVT_CONFIGURE, vpe, x, config_of(5, 0, 1));
      sgi_now(SGI_CONFIGURE, vpe, 3, config_of(6, 0, 1));
      step(30);
      sgi_now(SGI_SET, vpe, 3);
      event_now(EVT_SET, vpe, x, 0);
      expect_standing(c, x, 30, "vLPI 8232 at priority 5 ahead of SGI 3 at 6");
      command(c, COMMAND_ACK, -1);
      step(30);
      if (standing[c])
        fail($sformatf("core %0d: INTID %0d offered while vLPI 8232 at priority 5 is active", c, standing_intid[c]));
      command(c, COMMAND_END);
      next_request_time(c, taken_at);
      expect_standing_from(c, taken_at, 3, OFFER_CYCLES, "SGI 3 after the end of interrupt of vLPI 8232");
      command(c, COMMAND_ACK, -1);
      command(c, COMMAND_END);
      wait_core_idle(c, 60);
      step(20);
    endtask

    // Preemption by running priority, and the mask
    task sgi_preemption(int c);
      int vpe;
      vpe = model.core_vpe[c];
      sgi_now(SGI_CONFIGURE, vpe, 6, config_of(20, 0, 1));
      sgi_now(SGI_CONFIGURE, vpe, 7, config_of(20, 1, 1));
      sgi_now(SGI_CONFIGURE, vpe, 8, config_of(19, 0, 1));
      sgi_now(SGI_SET, vpe, 6);
      expect_standing(c, 6, 30, "SGI 6 at priority 20");
      command(c, COMMAND_MASK, 16, 2'b11);
      expect_nothing_standing(c, 20, "SGI 6 under mask 16");
      command(c, COMMAND_MASK, 31, 2'b11);
      expect_standing(c, 6, 20, "SGI 6 with mask 31");
      command(c, COMMAND_ACK, -1);
      wait_core_idle(c, 60);

      // APR bit 10: priority 20 waits, 19 preempts
      sgi_now(SGI_SET, vpe, 7);
      expect_not_offered(c, 7, now - 1, 40, "SGI 7 at priority 20 while SGI 6 at 20 is active");
      sgi_now(SGI_SET, vpe, 8);
      expect_standing(c, 8, 30, "SGI 8 at priority 19 preempts the active SGI 6 at 20");
      command(c, COMMAND_ACK, -1);
      step(30);
      if (standing[c])
        fail($sformatf("core %0d: INTID %0d offered while SGIs 6 and 8 are active", c, standing_intid[c]));
      command(c, COMMAND_END);
      expect_not_offered(c, 7, now - 1, 30, "SGI 7 after the end of interrupt of SGI 8, SGI 6 still active");
      command(c, COMMAND_END);
      expect_standing(c, 7, 30, "SGI 7 after the end of interrupt of SGI 6");
      command(c, COMMAND_ACK, -1);
      command(c, COMMAND_END);
      wait_core_idle(c, 60);
      step(20);
    endtask

    // An active SGI is never offered, whatever its priority (PL13)
    task sgi_active_case(int c);
      int vpe;
      int acked_at;
      vpe = model.core_vpe[c];
      sgi_now(SGI_CONFIGURE, vpe, 10, config_of(12, 0, 1));
      sgi_now(SGI_SET, vpe, 10);
      expect_standing(c, 10, 30, "SGI 10 at priority 12");
      command(c, COMMAND_ACK, -1);
      next_request_time(c, acked_at);
      step(10);
      sgi_now(SGI_SET, vpe, 10);
      step(10);
      sgi_now(SGI_CONFIGURE, vpe, 10, config_of(2, 0, 1));
      expect_not_offered(c, 10, acked_at + 1, 60, "PL13: SGI 10 set again and configured to priority 2 while its handler runs");
      command(c, COMMAND_END);
      expect_standing(c, 10, 30, "SGI 10 at priority 2 after its end of interrupt");
      command(c, COMMAND_ACK, -1);
      command(c, COMMAND_END);
      wait_core_idle(c, 60);
      step(20);
    endtask

    // An SGI set and then cleared in the next cycle is not offered after
    // its clear (PL15). With the core's queue empty, events accepted in
    // consecutive cycles at the pin leave the queue in consecutive cycles,
    // so the set's decision falls in the clear's cycle and offers nothing.
    task sgi_set_then_clear(int c);
      int vpe;
      vpe = model.core_vpe[c];
      for (int n = 0; n < 4; n++) begin
        int start;
        sgi_now(SGI_CONFIGURE, vpe, 11 + n, config_of(4 + n, n % 2, 1));
        step(20);
        tag_times[TAG_BURST].delete();
        start = now;
        send_sgi(SGI_SET, vpe, 11 + n, 0, TAG_BURST);
        send_sgi(SGI_CLEAR, vpe, 11 + n, 0, TAG_BURST);
        wait_events_sent();
        if (tag_times[TAG_BURST][1] != tag_times[TAG_BURST][0] + 1)
          fail($sformatf("PL15 case: set and clear of SGI %0d accepted %0d cycles apart, not in consecutive cycles",
                         11 + n, tag_times[TAG_BURST][1] - tag_times[TAG_BURST][0]));
        expect_not_offered(c, 11 + n, start, 40, $sformatf("PL15: SGI %0d set and cleared in the next cycle", 11 + n));
        expect_nothing_standing(c, 10, "PL15 case settled");
      end

      // Two and three cycles apart the set may be offered, but must be withdrawn
      for (int gap = 2; gap <= 3; gap++) begin
        sgi_now(SGI_SET, vpe, 11);
        step(gap - 1);
        sgi_now(SGI_CLEAR, vpe, 11);
        expect_nothing_standing(c, 30, $sformatf("SGI 11 set and cleared %0d cycles apart", gap));
        step(20);
      end
    endtask

    // A held vLPI is offered after an SGI set and cleared during a scan
    // (review case V1). The scan is that of a mask request that enables
    // group 1, where the held vLPI waits; the SGI events are placed around
    // its tree and read cycles. A second form sets the vLPI itself and the
    // SGI pair a few cycles behind it.
    task sgi_scan_race(int c);
      int vpe;
      int v;
      int taken_at;
      vpe = model.core_vpe[c];
      v = INTID_BASE + 300;
      sgi_now(SGI_CONFIGURE, vpe, 2, config_of(6, 0, 1));
      event_now(EVT_CONFIGURE, vpe, v, config_of(10, 1, 1));
      command(c, COMMAND_MASK, 31, 2'b01);
      step(30);
      event_now(EVT_SET, vpe, v, 0);
      expect_nothing_standing(c, 30, "V1: vLPI 8492 while group 1 is disabled");
      for (int offset = -6; offset <= 3; offset++) begin
        if (offset <= 0) begin
          send_sgi(SGI_SET, vpe, 2);
          send_sgi(SGI_CLEAR, vpe, 2);
          step(-offset);
          command(c, COMMAND_MASK, 31, 2'b11);
        end
        else begin
          command(c, COMMAND_MASK, 31, 2'b11);
          step(offset);
          send_sgi(SGI_SET, vpe, 2);
          send_sgi(SGI_CLEAR, vpe, 2);
        end
        wait_events_sent();
        expect_standing(c, v, 40, $sformatf("V1: vLPI 8492 after group 1 is enabled, SGI 2 set and cleared %0d cycles from the mask request", offset));
        step(20);
        command(c, COMMAND_MASK, 31, 2'b01);
        expect_nothing_standing(c, 30, "V1: group 1 disabled again");
        step(20);
      end
      command(c, COMMAND_MASK, 31, 2'b11);
      expect_standing(c, v, 30, "vLPI 8492 with group 1 enabled");
      event_now(EVT_CLEAR, vpe, v, 0);
      expect_nothing_standing(c, 30, "vLPI 8492 cleared");

      for (int gap = 0; gap <= 8; gap++) begin
        send_event(EVT_SET, vpe, v, 0);
        for (int i = 0; i < gap; i++)
          send_bubble();
        send_sgi(SGI_SET, vpe, 2);
        send_sgi(SGI_CLEAR, vpe, 2);
        wait_events_sent();
        expect_standing(c, v, 40, $sformatf("V1: vLPI 8492 set with SGI 2 set and cleared %0d cycles behind it", gap));
        step(20);
        event_now(EVT_CLEAR, vpe, v, 0);
        expect_nothing_standing(c, 30, "vLPI 8492 cleared");
        step(20);
      end
    endtask

    // Outcome of an acknowledge or end of interrupt followed by an event
    // on the same SGI
    task sgi_pairs(int c);
      int vpe;
      int u;
      vpe = model.core_vpe[c];
      u = INTID_BASE + 75;

      // Acknowledge, then set: pending and active, offered after the end
      sgi_now(SGI_CONFIGURE, vpe, 12, config_of(8, 0, 1));
      sgi_now(SGI_SET, vpe, 12);
      expect_standing(c, 12, 30, "SGI 12");
      command(c, COMMAND_ACK, -1);
      wait_core_idle(c, 60);
      step(10);
      sgi_now(SGI_SET, vpe, 12);
      expect_not_offered(c, 12, now - 1, 40, "SGI 12 set again after its acknowledge");
      command(c, COMMAND_END);
      expect_standing(c, 12, 30, "SGI 12 pending and active, after its end of interrupt");

      // Acknowledge, then clear: the APR bit stays until the end of
      // interrupt, so vLPI 8267 at priority 9 waits behind priority 8
      event_now(EVT_CONFIGURE, vpe, u, config_of(9, 0, 1));
      step(20);
      command(c, COMMAND_ACK, -1);
      wait_core_idle(c, 60);
      step(10);
      sgi_now(SGI_CLEAR, vpe, 12);
      event_now(EVT_SET, vpe, u, 0);
      expect_not_offered(c, u, now - 1, 40, "vLPI 8267 at priority 9 after SGI 12 at 8 was acknowledged and cleared");
      command(c, COMMAND_END);
      expect_standing(c, u, 30, "vLPI 8267 after the end of interrupt naming SGI 12");
      command(c, COMMAND_ACK, -1);
      command(c, COMMAND_END);
      wait_core_idle(c, 60);

      // Acknowledge, then configure: the APR bit is that of the priority
      // when acknowledged (20, bit 10), so vLPI 8267 at 12 preempts
      event_now(EVT_CONFIGURE, vpe, u, config_of(12, 0, 1));
      sgi_now(SGI_CONFIGURE, vpe, 13, config_of(20, 0, 1));
      sgi_now(SGI_SET, vpe, 13);
      expect_standing(c, 13, 30, "SGI 13 at priority 20");
      command(c, COMMAND_ACK, -1);
      wait_core_idle(c, 60);
      step(10);
      sgi_now(SGI_CONFIGURE, vpe, 13, config_of(4, 0, 1));
      step(20);
      event_now(EVT_SET, vpe, u, 0);
      expect_standing(c, u, 30, "vLPI 8267 at 12 with SGI 13 acknowledged at 20 and configured to 4");
      command(c, COMMAND_ACK, -1);
      command(c, COMMAND_END);
      step(10);
      command(c, COMMAND_END);
      wait_core_idle(c, 60);
      step(20);

      // Configure, then acknowledge (V8): SGI 4 offered at 4 and configured
      // to 20 gives way to vLPI 8267 at 12, and the acknowledge of SGI 4 that
      // follows sets APR bit 10, under which 8267 still passes
      sgi_now(SGI_CONFIGURE, vpe, 4, config_of(4, 0, 1));
      sgi_now(SGI_SET, vpe, 4);
      expect_standing(c, 4, 30, "SGI 4 at priority 4");
      event_now(EVT_SET, vpe, u, 0);
      step(30);
      sgi_now(SGI_CONFIGURE, vpe, 4, config_of(20, 0, 1));
      expect_standing(c, u, 30, "vLPI 8267 at 12 once SGI 4 is configured to 20");
      begin
        int withdraws;
        withdraws = withdraws_taken[c];
        command(c, COMMAND_ACK, 4);
        wait_core_idle(c, 60);
        step(40);
        if (!(standing[c] && standing_intid[c] == u) || withdraws_taken[c] != withdraws)
          fail($sformatf("core %0d: vLPI 8267 at 12 not kept after the acknowledge of SGI 4 configured to 20 (APR %04h in the model)",
                         c, model.core_apr[c]));
      end
      command(c, COMMAND_ACK, -1);
      command(c, COMMAND_END);
      command(c, COMMAND_END);
      wait_core_idle(c, 60);
      expect_not_offered(c, 4, now - 1, 20, "SGI 4 after its end of interrupt, not pending");

      // End of interrupt, then set: eligible at once
      sgi_now(SGI_SET, vpe, 14);
      sgi_now(SGI_CONFIGURE, vpe, 14, config_of(10, 1, 1));
      expect_standing(c, 14, 30, "SGI 14 set, then enabled by a configure");
      command(c, COMMAND_ACK, -1);
      command(c, COMMAND_END);
      wait_core_idle(c, 60);
      sgi_now(SGI_SET, vpe, 14);
      expect_standing(c, 14, 30, "SGI 14 set after its end of interrupt");

      // Acknowledge and end of interrupt back to back, then a configure
      // and a set
      command(c, COMMAND_ACK, -1);
      command(c, COMMAND_END);
      wait_core_idle(c, 60);
      sgi_now(SGI_CONFIGURE, vpe, 14, config_of(1, 0, 1));
      sgi_now(SGI_SET, vpe, 14);
      expect_standing(c, 14, 30, "SGI 14 at priority 1");
      command(c, COMMAND_ACK, -1);
      command(c, COMMAND_END);
      wait_core_idle(c, 60);

      // Two events in one burst take effect in accepted order
      send_sgi(SGI_CLEAR, vpe, 15);
      send_sgi(SGI_SET, vpe, 15);
      send_sgi(SGI_CONFIGURE, vpe, 15, config_of(3, 1, 1));
      wait_events_sent();
      expect_standing(c, 15, 30, "SGI 15 cleared, set and configured in consecutive cycles");
      send_sgi(SGI_CONFIGURE, vpe, 15, config_of(3, 1, 0));
      send_sgi(SGI_CONFIGURE, vpe, 15, config_of(3, 1, 1));
      send_sgi(SGI_CLEAR, vpe, 15);
      wait_events_sent();
      expect_nothing_standing(c, 30, "SGI 15 disabled, enabled and cleared in consecutive cycles");
      step(20);
    endtask

    // Offer latency of an SGI event for an idle core: 6 cycles from the
    // event's transfer for the cores of quads 0 and 2, and 7 for quads 1 and 3
    task sgi_event_latency(int c);
      int vpe;
      int limit;
      int seen;
      vpe = model.core_vpe[c];
      limit = SGI_EVENT_OFFER + (c / 4) % 2;
      sgi_now(SGI_CONFIGURE, vpe, 7, config_of(9, 0, 1));
      step(30);
      for (int round = 0; round < 4; round++) begin
        int shown_before;
        shown_before = model.offered[vpe][VLPIS + 7];
        tag_times[TAG_BURST].delete();
        send_sgi(SGI_SET, vpe, 7, 0, TAG_BURST);
        wait_events_sent();
        expect_standing(c, 7, 30, "SGI 7 for the latency of an SGI event");
        seen = model.offered[vpe][VLPIS + 7] - tag_times[TAG_BURST][0];
        if (seen > figure_sgi_event_offer)
          figure_sgi_event_offer = seen;
        if (seen > limit)
          fail($sformatf("core %0d: offer of SGI 7 valid %0d cycles after its set's transfer, more than %0d", c, seen, limit));
        sgi_now(SGI_CLEAR, vpe, 7);
        expect_nothing_standing(c, 30, "SGI 7 cleared");
        step(10 + round);
      end
      $display("core %0d: SGI event to offer in %0d cycles at most", c, figure_sgi_event_offer);
    endtask

    task sgi_cases(int c);
      sgi_quiet_core(c);
      sgi_event_latency(c);
      sgi_basics(c);
      sgi_ordering(c);
      sgi_preemption(c);
      sgi_active_case(c);
      sgi_set_then_clear(c);
      sgi_scan_race(c);
      sgi_pairs(c);
      sgi_quiet_core(c);
    endtask

    // Resident traffic with SGIs and no switches, ahead of the mixed phase:
    // the event port takes an event every cycle, core 6 one every four
    // cycles, and every acknowledge has its next offer within 9 cycles
    task sgi_workload();
      int start;
      traffic_away_percent = 0;
      event_valid_cycles = 0;
      event_accepted = 0;
      event_measure = 1;
      traffic_on = 1;
      step(3000);
      event_measure = 0;
      $display("FIGURE sgi_event_rate_pct %0d", (event_valid_cycles == 0) ? 0 : 100 * event_accepted / event_valid_cycles);
      if (event_valid_cycles == 0 || event_accepted != event_valid_cycles)
        fail($sformatf("resident traffic with SGIs: event port took %0d events in %0d valid cycles", event_accepted, event_valid_cycles));

      traffic_rate_core = 6;
      traffic_slot = 0;
      tag_times[TAG_RATE].delete();
      start = now;
      while (tag_times[TAG_RATE].size() < 160) begin
        step();
        if (now - start > 4000)
          fail($sformatf("%0d events with SGIs for core 6 at the rate limit in %0d cycles, expected 160", tag_times[TAG_RATE].size(), now - start));
      end
      traffic_rate_core = -1;
      $display("FIGURE sgi_core_event_interval %0d", interval_figure(TAG_RATE));
      check_interval(TAG_RATE, "core 6 at the rate limit with SGIs");
      stop_traffic();
      wait_cores_settled(4000);
      $display("FIGURE sgi_ack_to_offer_cycles %0d", figure_ack_to_offer);
      event_valid_cycles = 0;
      event_accepted = 0;
      event_stall_notes.delete();
      tag_times[TAG_RATE].delete();
    endtask

    // SGIs saved and restored as core 2 switches back and forth among vPEs
    // 20, 21 and 22, with SGI events for each side of a switch and for a
    // vPE away
    task sgi_switches();
      int a;
      int b;
      int away;
      int invalid;
      a = 20;
      b = 21;
      away = 22;
      invalid = 23;
      stop_traffic();
      wait_cores_settled(6000);
      wait_no_active(2);
      core_manual_mode(2);
      for (int v = a; v <= away; v++) begin
        program_vpe(v, standard_entry(v, 1));
        fill_quiet_vpe(v);
      end
      begin
        vpe_entry_t entry;
        entry = standard_entry(invalid, 1);
        entry.valid = 1'b0;
        program_vpe(invalid, entry);
      end

      // Software's beat for vPE 21 before its first residency: SGI 7
      // pending at priority 2, SGI 8 pending and active at 1
      model.set_sgi_image(b, 7, config_of(2, 0, 1), 1);
      model.set_sgi_image(b, 8, config_of(1, 0, 1), 1, 1);

      // vPE 20: SGI 1 pending at 5, SGI 2 pending and disabled, SGI 3
      // configured only, SGI 4 acknowledged at 4 and pending again
      make_resident(2, a);
      expect_model_best(2, 60, "vPE 20 resident");
      sgi_now(SGI_CONFIGURE, a, 1, config_of(5, 0, 1));
      sgi_now(SGI_CONFIGURE, a, 2, config_of(3, 0, 0));
      sgi_now(SGI_CONFIGURE, a, 3, config_of(9, 1, 1));
      sgi_now(SGI_CONFIGURE, a, 4, config_of(4, 0, 1));
      sgi_now(SGI_SET, a, 1);
      sgi_now(SGI_SET, a, 2);
      sgi_now(SGI_SET, a, 4);
      expect_standing(2, 4, 30, "SGI 4 of vPE 20");
      command(2, COMMAND_ACK, -1);
      wait_core_idle(2, 60);
      step(10);
      sgi_now(SGI_SET, a, 4);
      step(60);
      expect_nothing_standing(2, 10, "vPE 20 with SGI 4 active at priority 4");

      // Out to vPE 21, whose beat comes from memory
      switch_core(2, b, 1);
      wait_switch(2);
      expect_model_best(2, 150 + latency + 200, "vPE 21 restored from the beat that software wrote");
      step(60);
      wait_memory_quiet();
      model.check_sgi_image(a, "save beat of vPE 20 after its switch out");
      end_named(2, 8);
      expect_standing(2, 8, 30, "SGI 8 of vPE 21 after the end of interrupt naming it");
      command(2, COMMAND_ACK, -1);
      wait_core_idle(2, 60);
      step(20);

      // Merges into the beats of vPEs away. vPE 22 rings its doorbell only
      // once its SGI 6 is both pending and enabled (review case V4).
      sgi_now(SGI_CLEAR, a, 1);
      sgi_now(SGI_CONFIGURE, a, 3, config_of(7, 0, 1));
      sgi_now(SGI_SET, away, 6);
      step(200 + 4 * latency);
      if (doorbells_of[away] != 0)
        fail("doorbell for vPE 22 after a set of its disabled SGI 6");
      sgi_now(SGI_CONFIGURE, away, 6, config_of(3, 0, 1));
      expect_doorbell(away, 1, 200 + 4 * latency, "V4: SGI 6 of vPE 22 enabled by a configure while pending");
      wait_memory_quiet();
      model.check_sgi_image(a, "beat of vPE 20 after merges");
      model.check_sgi_image(away, "beat of vPE 22 after merges");

      // Back to vPE 20 with reads held, while events for both vPEs of the
      // switch wait: vPE 20's take effect after its restore, vPE 21's in
      // its save beat
      reads_held_since = now;
      switch_core(2, a, 1);
      step(20);
      send_sgi(SGI_CONFIGURE, a, 9, config_of(6, 0, 1));
      send_sgi(SGI_SET, a, 9);
      send_sgi(SGI_SET, b, 10);
      send_sgi(SGI_CONFIGURE, b, 11, config_of(3, 1, 1));
      send_sgi(SGI_CLEAR, b, 7);
      wait_events_sent();
      step(200);
      reads_held_since = NEVER;
      wait_switch(2);
      step(60);
      expect_nothing_standing(2, 10, "vPE 20 restored with SGI 4 active, APR bit 2");
      command(2, COMMAND_END);
      expect_model_best(2, 30, "vPE 20 after the end of interrupt naming SGI 4");
      step(60);
      wait_memory_quiet();
      model.check_sgi_image(b, "save beat of vPE 21 with events in its switch");

      // Back to the vPE the core holds, then to no vPE and back
      switch_core(2, a, 1);
      wait_switch(2);
      expect_model_best(2, 150 + latency + 200, "vPE 20 switched back in on its own core");
      step(60);
      switch_core(2, 0, 0);
      wait_switch(2);
      wait_memory_quiet();
      model.check_sgi_image(a, "save beat of vPE 20 after a switch to no vPE");
      make_resident(2, a);
      expect_model_best(2, 150 + latency + 200, "vPE 20 after a switch from no vPE");
      step(60);

      // A vPE without a valid entry starts with zero SGIs and saves none
      make_resident(2, invalid);
      expect_nothing_standing(2, 60, "vPE 23, entry not valid");
      sgi_now(SGI_CONFIGURE, invalid, 1, config_of(2, 0, 1));
      sgi_now(SGI_SET, invalid, 1);
      expect_standing(2, 1, 30, "SGI 1 of vPE 23, resident with no valid entry");
      make_resident(2, b);
      expect_model_best(2, 150 + latency + 200, "vPE 21 after vPE 23");
      step(60);
      make_resident(2, invalid);
      expect_nothing_standing(2, 60, "vPE 23 switched in again, zero SGIs");
      make_resident(2, b);
      step(60);

      // Leave the handlers to the automatic core
      for (int n = 0; n < SGIS; n++)
        if (model.sgi_active[b][n])
          end_named(2, n);
      command(2, COMMAND_RAW, 0, 0, {REQ_MASK, 32'h0000_00FF});
      wait_core_idle(2, 200);
      core_auto_mode(2, 0, 3, 0, 24);
      step(200);
    endtask

    // SGI merges into the beats of vPEs that were never resident, so their
    // doorbell-sent bits are clear. Each merge is a read-modify-write of its
    // own, and every case runs on two vPEs so that both of the merger's write
    // buffers take it, whatever the count of merges before.
    task sgi_merges();
      int vpe;
      wait_memory_quiet();

      // A set of the enabled SGI 0 rings
      for (int v = 24; v < 26; v++) begin
        program_vpe(v, standard_entry(v, 1));
        fill_quiet_vpe(v);
        model.set_sgi_image(v, 0, config_of(6, 0, 1), 0);
        sgi_now(SGI_SET, v, 0);
        expect_doorbell(v, 1, 200 + 4 * latency, $sformatf("set of the enabled SGI 0 of vPE %0d away", v));
        wait_memory_quiet();
      end

      // A set of SGI 0 that is pending and enabled already rings nothing,
      // and neither does SGI 3, enabled and clear before and after
      for (int v = 26; v < 28; v++) begin
        program_vpe(v, standard_entry(v, 1));
        fill_quiet_vpe(v);
        model.set_sgi_image(v, 0, config_of(6, 0, 1), 1);
        model.set_sgi_image(v, 3, config_of(2, 1, 1), 0);
        sgi_now(SGI_SET, v, 0);
        wait_memory_quiet();
        if (doorbells_of[v] != 0)
          fail($sformatf("doorbell for vPE %0d after a set of its SGI 0, which was pending and enabled already", v));
        model.check_sgi_image(v, "set of an SGI that was pending and enabled");
      end

      // Two configures of SGI 7 share the last operation slot of a merge,
      // which waits for its read behind the merge of a pending beat of the
      // same vPE, and keep the SGI's pending bit as it was. Clears of SGIs 1,
      // 2 and 4, which are not pending, fill the slots ahead.
      vpe = 30;
      program_vpe(vpe, standard_entry(vpe, 0));
      fill_quiet_vpe(vpe);
      model.set_sgi_image(vpe, 7, config_of(5, 0, 1), 1);
      reads_held_since = now;
      send_event(EVT_SET, vpe, INTID_BASE + 40, 0);
      send_sgi(SGI_CLEAR, vpe, 1);
      send_sgi(SGI_CLEAR, vpe, 2);
      send_sgi(SGI_CLEAR, vpe, 4);
      send_sgi(SGI_CONFIGURE, vpe, 7, config_of(9, 0, 1));
      send_sgi(SGI_CONFIGURE, vpe, 7, config_of(11, 1, 1));
      wait_events_sent();
      step(40);
      reads_held_since = NEVER;
      wait_memory_quiet();
      model.check_sgi_image(vpe, "two configures of SGI 7 merged in one slot");
      expect_memory_pending(vpe, INTID_BASE + 40, 1, "set-pending merged beside the SGI configures");
    endtask

    // The incoming vPE's SGI beat has a merger write in flight when the load
    // reaches it. Memory holds every write response, so the write stays in
    // flight, and every read, so the clean's save messages are in before the
    // load can pass the SGIs on. The load must wait until the clean has
    // passed the SGI store, take the merger's copy and never read the beat.
    task sgi_load_behind_merge(int c, int vpe, int kept, int merged);
      int start;
      int reads_before;
      program_vpe(vpe, standard_entry(vpe, 1));
      fill_quiet_vpe(vpe);
      model.set_sgi_image(vpe, kept, config_of(4, 0, 1), 1);
      model.set_sgi_image(vpe, merged, config_of(2, 1, 1), 0);
      wait_memory_quiet();
      responses_held = 1;
      sgi_now(SGI_SET, vpe, merged);
      start = now;
      while (sgi_writes_open[vpe] == 0) begin
        step();
        if (now - start > 200 + 4 * latency)
          fail($sformatf("no merger write of the SGI beat of vPE %0d after a set of its SGI %0d", vpe, merged));
      end

      reads_before = sgi_beats_read[vpe];
      reads_held_since = now;
      switch_core(c, vpe, 1);
      step(300);
      reads_held_since = NEVER;
      responses_held = 0;
      wait_switch(c);
      if (sgi_beats_read[vpe] != reads_before)
        fail($sformatf("the load of vPE %0d read its SGI beat while the merger's write of that beat was in flight", vpe));
      expect_model_best(c, 150 + latency + 200, $sformatf("vPE %0d loaded with the merger's copy of its SGI beat", vpe));
    endtask

    task sgi_loads_behind_merges();
      wait_no_active(2);
      core_manual_mode(2);
      switch_core(2, 0, 0);
      wait_switch(2);

      // From no vPE, then from a vPE with SGIs of its own
      sgi_load_behind_merge(2, 28, 5, 9);
      step(60);
      sgi_load_behind_merge(2, 29, 6, 11);
      step(60);
      wait_memory_quiet();
      model.check_sgi_image(28, "save beat of vPE 28, switched out as the load took a merger's copy");
      core_auto_mode(2, 0, 3, 0, 24);
      step(200);
    endtask

    // ================================================================ tests

    task test_workload();
      int start;
      int start_ns;
      int end_ns;
      int away_accepted;
      standard_setup(28, 16, 8);
      for (int v = 0; v < 16; v++) begin
        away_pool.push_back(v);
        switch_pool.push_back(v);
      end
      if (model.sgi_taken())
        sgi_workload();
      start_ns = time_ns();

      // Mixed traffic with switches and mask changes
      traffic_away_percent = 3;
      traffic_masks = 1;
      traffic_switches = 1;
      switch_every = 700;
      next_switch = now + 200;
      for (int c = 12; c < CORES; c++)
        core_ready_mode[c] = 1;
      event_measure = 1;
      poll_on = 1;
      traffic_on = 1;
      step(6500);
      event_measure = 0;
      end_ns = time_ns();
      for (int c = 12; c < CORES; c++)
        core_ready_mode[c] = 0;

      // One core at one event per four cycles. A background switch can
      // leave core 6 without a vPE, and then no event would be sent to it.
      traffic_switches = 0;
      wait_cores_settled(6000);
      if (!model.core_has_vpe[6])
        foreach (switch_pool[i])
          if (model.place[switch_pool[i]] == AWAY) begin
            make_resident(6, switch_pool[i]);
            break;
          end
      traffic_rate_core = 6;
      traffic_slot = 0;
      tag_times[TAG_RATE].delete();
      start = now;
      while (tag_times[TAG_RATE].size() < 160) begin
        step();
        if (now - start > 4000)
          fail($sformatf("%0d events for core 6 at the rate limit in %0d cycles, expected 160", tag_times[TAG_RATE].size(), now - start));
      end
      traffic_rate_core = -1;

      // Sustained events for vPEs that are not resident
      traffic_away_only = 1;
      traffic_tag = TAG_AWAY;
      step(400);
      tag_times[TAG_AWAY].delete();
      start = now;
      step(1000);
      away_accepted = tag_times[TAG_AWAY].size();
      traffic_away_only = 0;

      $display("FIGURE event_rate_pct %0d", (event_valid_cycles == 0) ? 0 : 100 * event_accepted / event_valid_cycles);
      $display("event port: %0d of %0d valid cycles accepted", event_accepted, event_valid_cycles);
      foreach (event_stall_notes[i])
        $display("event port held at %s", event_stall_notes[i]);
      $display("FIGURE core_event_interval %0d", interval_figure(TAG_RATE));
      check_interval(TAG_RATE, "core 6 at the rate limit");
      if (event_valid_cycles == 0 || 100 * event_accepted / event_valid_cycles < 100)
        fail($sformatf("event port took %0d events in %0d valid cycles", event_accepted, event_valid_cycles));
      $display("FIGURE nonresident_rate_pct %0d", 100 * away_accepted / (now - start > 1000 ? 1000 : now - start));
      $display("FIGURE workload_start_ns %0d", start_ns);
      $display("FIGURE workload_end_ns %0d", end_ns);
      finish_checks(1);
      pass();
    endtask

    task test_idle();
      int activity;
      int from_ns;
      logic [31:0] value;
      standard_setup(16, 16, 0);
      wait_cores_settled(4000);
      for (int c = 0; c < CORES; c++)
        while (core_active_count[c] > 0)
          step();
      step(200);

      // Residency steady, no events
      from_ns = time_ns();
      activity = output_activity;
      step(1200);
      if (output_activity != activity)
        fail($sformatf("%0d cycles of output activity while idle", output_activity - activity));
      $display("FIGURE idle_start_ns %0d", from_ns);
      $display("FIGURE idle_end_ns %0d", time_ns());

      // A ring read while idle must wake the mesh side
      ring_read(REG_STATUS, value);
      if (value[15:0] != 16'hFFFF || value[16] || value[17])
        fail($sformatf("STATUS reads %08h while idle, expected every core resident", value));

      // A mesh reset while idle reaches every gated flop
      mesh_reset_assert();
      step(24);
      mesh_reset_release();
      wait_event_ready(RESET_READY_LIMIT);
      wait_ring_after_mesh_reset();
      check_registers();
      if (output_activity != activity)
        fail("cluster outputs active after a mesh reset while idle");
      reload_vpe(0);
      reload_vpe(5);
      reload_vpe(9);
      make_resident(0, 0);
      make_resident(5, 5);
      event_now(EVT_SET, 5, INTID_BASE + 100, 0);
      event_now(EVT_SET, 9, INTID_BASE + 100, 0);
      finish_checks(1);
      pass();
    endtask

    task test_reset_mesh();
      int kind;
      int count;
      logic [31:0] value;
      logic [63:0] entry;
      standard_setup(12, 4, 8);
      traffic_away_percent = 10;
      traffic_on = 1;
      for (int i = 0; i < 5; i++)
        send_event(EVT_SET, 1, 100 + i, 0);
      step(800);

      // Reset in the middle of a switch, with memory traffic in flight
      command(3, COMMAND_RESIDENCY, 8, 1);
      while (!model.core_switching[3])
        step();
      step(40);
      traffic_on = 0;
      for (int i = 0; i < 4; i++) begin
        ring_item_t item;
        item.kind = RING_READ;
        item.address = REG_ID;
        item.data = '0;
        item.not_before = 0;
        ring_requests.push_back(item);
      end
      step(12);
      mesh_reset_assert();
      step(6);
      while (event_queue.size() > 1)
        void'(event_queue.pop_back());
      send_event(EVT_SET, 10, INTID_BASE + 77, 0);
      for (int c = 0; c < CORES; c++)
        core_commands[c].delete();
      command(0, COMMAND_RESIDENCY, 0, 0);
      step(30);

      // Ring reads in flight when the reset starts are all answered in
      // order, with errors from the first one the reset caught
      begin
        int start;
        bit error_seen;
        start = ring_now;
        while (ring_responses.size() < 4) begin
          step();
          if (ring_now - start > 200)
            fail($sformatf("%0d of 4 ring reads in flight at a mesh reset answered", ring_responses.size()));
        end
        error_seen = 0;
        for (int i = 0; i < 4; i++) begin
          ring_item_t item;
          item = ring_responses.pop_front();
          if (item.kind == RING_READ && error_seen)
            fail("ring read answered with data after an earlier one got an error at a mesh reset");
          error_seen |= item.kind == RING_ERROR;
        end
        if (!error_seen)
          fail("no ring read in flight at a mesh reset got an error");
      end
      ring_access(RING_READ, REG_ID, '0, kind, value);
      if (kind != RING_ERROR)
        fail($sformatf("ring read during a mesh reset answered with kind %0d, expected an error", kind));
      while (now - mesh_reset_fell < 300)
        step();
      mesh_reset_release();

      // The held event and residency request are taken in the first cycle of
      // ready. The table is clear by then, so the event is dropped and
      // counted, and the request takes core 0 to no vPE.
      wait_event_ready(RESET_READY_LIMIT);
      step(20);
      if (event_queue.size() != 0)
        fail("events held through the mesh reset not taken");
      wait_residency_taken(0);
      wait_switch(0);
      wait_ring_after_mesh_reset();
      check_registers();

      // Table clear after the reset
      read_entry(9, entry);
      if (entry != '0)
        fail($sformatf("vPE table entry 9 reads %016h after the mesh reset, expected zero", entry));
      event_now(EVT_SET, 4, INTID_BASE + 5, 0);
      event_now(EVT_CLEAR, 6, INTID_BASE + 6, 0);
      wait_memory_quiet();
      ring_expect(REG_RANGE_DROPS, model.counter_value(model.range_drops), '1, "RANGE_DROPS with the table clear");

      reload_table();
      if (model.sgi_taken())
        model.set_sgi_image(9, 3, config_of(1, 0, 1), 1);
      command(0, COMMAND_RESIDENCY, 9, 1);
      for (int c = 1; c < 4; c++)
        command(c, COMMAND_RESIDENCY, c, 1);
      for (int c = 0; c < 4; c++) begin
        wait_residency_taken(c);
        wait_switch(c);
      end
      if (model.sgi_taken()) begin
        int start;
        start = now;
        while (model.offered[9][VLPIS + 3] < mesh_reset_rose) begin
          step();
          if (now - start > 200)
            fail("SGI 3 of vPE 9, written by software after the mesh reset, not offered after its switch in");
        end
      end
      traffic_on = 1;
      step(800);

      // A doorbell held by dbl_ready is lost with the vector at a mesh reset,
      // and its vPE rings again once software has loaded the table
      stop_traffic();
      wait_cores_settled(4000);
      wait_memory_quiet();
      reload_vpe(5);
      doorbell_ready_mode = 0;
      count = doorbells_of[5];
      event_now(EVT_SET, 5, INTID_BASE + 12, 0);
      begin
        int start;
        start = now;
        while (!doorbell_waiting) begin
          step();
          if (now - start > 200 + 4 * latency)
            fail("no doorbell for vPE 5 waits at the pins behind the held dbl_ready");
        end
      end
      step(10);
      mesh_reset_pulse(30);
      doorbell_ready_mode = 1;
      step(100);
      reload_table();
      event_now(EVT_SET, 5, INTID_BASE + 13, 0);
      expect_doorbell(5, count + 1, 200 + 4 * latency, "vPE 5 after a mesh reset dropped its held doorbell");

      // A ring read that is inside the crossing when a mesh reset starts gets
      // an error, whether it waits in the request FIFO or the mesh side has
      // just taken it. It cannot reach the mesh side before the ring edge
      // after the one that captured it, and a reset takes effect within four
      // mesh cycles, so a reset up to four cycles after the capture must
      // catch it. Later offsets may also find it answered.
      for (int offset = 0; offset <= 28; offset += 4) begin
        ring_item_t item;
        int due;
        int start;
        due = ring_now + 4;
        item.kind = RING_READ;
        item.address = REG_ID;
        item.data = '0;
        item.not_before = due;
        ring_requests.push_back(item);
        while (ring_now < due - 1)
          step();
        @(ring_rise);
        step(offset);
        mesh_reset_assert();
        start = ring_now;
        while (ring_responses.size() == 0) begin
          step();
          if (ring_now - start > 200)
            fail($sformatf("no ring response to a read in the crossing at a mesh reset %0d cycles after its ring edge", offset));
        end
        item = ring_responses.pop_front();
        if (item.kind == RING_READ && item.data != ID_VALUE + revision)
          fail($sformatf("ring read in the crossing at a mesh reset answered with data %08h", item.data));
        if (item.kind != RING_ERROR && offset <= 4)
          fail($sformatf("ring read in the crossing at a mesh reset %0d cycles after its ring edge answered with kind %0d, expected an error",
                         offset, item.kind));
        step(20);
        mesh_reset_release();
        wait_ring_after_mesh_reset();
        wait_event_ready(RESET_READY_LIMIT);
      end
      ring_expect(REG_ID, ID_VALUE + revision, '1, "ID after the resets");

      reload_table();
      for (int c = 0; c < 4; c++)
        command(c, COMMAND_RESIDENCY, c, 1);
      for (int c = 0; c < 4; c++) begin
        wait_residency_taken(c);
        wait_switch(c);
      end
      traffic_on = 1;
      step(400);
      finish_checks(1);
      pass();
    endtask

    task test_reset_ring();
      int withdraws_before;
      logic [31:0] value;
      logic [63:0] entry;
      standard_setup(8, 4, 8);
      traffic_away_percent = 10;
      traffic_on = 1;
      for (int i = 0; i < 5; i++)
        send_event(EVT_SET, 2, 10240 + i, 0);
      step(300);
      if (model.sgi_taken()) begin
        stop_traffic();
        traffic_cores[3] = 1'b0;
        core_manual_mode(3);
        wait_core_idle(3, 200);
        sgi_quiet_core(3);
        sgi_now(SGI_CONFIGURE, 3, 9, config_of(0, 0, 1));
        sgi_now(SGI_SET, 3, 9);
        expect_standing(3, 9, 30, "SGI 9 before the ring reset");
        withdraws_before = withdraws_taken[3];
        traffic_on = 1;
      end
      ring_write(REG_TABLE_INDEX, 7);

      // Four reads in flight when the ring reset arrives
      for (int i = 0; i < 4; i++) begin
        ring_item_t item;
        item.kind = RING_READ;
        item.address = (i % 2) ? REG_STATUS : REG_RANGE_DROPS;
        item.data = '0;
        item.not_before = 0;
        ring_requests.push_back(item);
      end
      while (ring_requests.size() > 0)
        @(ring_fall);
      @(ring_fall);
      ring_reset_pin = 1;
      repeat (10)
        @(ring_fall);
      ring_responses.delete();
      ring_reset_pin = 0;

      // First ring cycle after the synchroniser has released the reset
      begin
        ring_item_t item;
        int start;
        item.kind = RING_READ;
        item.address = REG_ID;
        item.data = '0;
        item.not_before = ring_now + 7;
        ring_requests.push_back(item);
        start = ring_now;
        while (ring_responses.size() == 0) begin
          step();
          if (ring_now - start > 200)
            fail("no ring response to the first request after the ring reset");
        end
        item = ring_responses.pop_front();
        if (item.kind != RING_READ || item.data != ID_VALUE + revision)
          fail($sformatf("first ring read after the ring reset answered kind %0d data %08h", item.kind, item.data));
      end

      // The mesh side kept its registers
      step(200);
      ring_expect(REG_TABLE_INDEX, 7, 32'hFF, "TABLE_INDEX");
      if (model.sgi_taken()) begin
        if (!(standing[3] && standing_intid[3] == 9) || withdraws_taken[3] != withdraws_before)
          fail("core 3: the offer of SGI 9 did not stand through the ring reset");
        command(3, COMMAND_ACK, -1);
        command(3, COMMAND_END);
        wait_core_idle(3, 60);
        expect_not_offered(3, 9, now - 1, 30, "SGI 9 after its end of interrupt");
        core_auto_mode(3, 0, 3, 0, 24);
        traffic_cores[3] = 1'b1;
      end
      read_entry(2, entry);
      if ((entry & ~(64'h1 << 21)) != (model.table_entry[2] & ~(64'h1 << 21)))
        fail($sformatf("vPE table entry 2 reads %016h, expected %016h", entry, model.table_entry[2]));
      step(600);
      finish_checks(1);
      pass();
    endtask

    task test_redecide();
      int a;
      int b;
      int taken_at;
      int tie_cores [4] = '{0, 4, 8, 12};
      standard_setup(10, 0, 0);
      for (int v = 0; v < 10; v++)
        fill_quiet_vpe(v);
      for (int c = 0; c < 8; c++) begin
        core_manual_mode(c);
        command(c, COMMAND_RESIDENCY, c, 1);
      end
      core_manual_mode(8);
      command(8, COMMAND_RESIDENCY, 8, 1);
      core_manual_mode(12);
      command(12, COMMAND_RESIDENCY, 9, 1);
      for (int c = 0; c < CORES; c++) begin
        if (c <= 8 || c == 12) begin
          wait_residency_taken(c);
          wait_switch(c);
        end
      end
      for (int c = 0; c < 8; c++)
        traffic_cores[c] = 1'b1;
      // The starter vLPI (priority 28) is offered; clear it away once the
      // switches are well over, since events near a switch end are the
      // subject of another run
      step(200);
      for (int c = 0; c < CORES; c++) begin
        if (!model.core_has_vpe[c])
          continue;
        expect_standing(c, INTID_BASE + VLPIS - 1, 400, "starter offer");
        event_now(EVT_CLEAR, model.core_vpe[c], INTID_BASE + VLPIS - 1, 0);
        expect_nothing_standing(c, 60, "starter withdrawn");
      end
      ring_write(REG_TAG_ERRORS, 0);

      // End of interrupt: A (2) and B (6), B waits for A's end of interrupt
      a = INTID_BASE + 10;
      b = INTID_BASE + 20;
      event_now(EVT_CONFIGURE, 0, a, config_of(2, 0, 1));
      event_now(EVT_CONFIGURE, 0, b, config_of(6, 0, 1));
      step(60);
      event_now(EVT_SET, 0, a, 0);
      event_now(EVT_SET, 0, b, 0);
      expect_standing(0, a, 60, "end of interrupt case");
      step(60);
      command(0, COMMAND_ACK, -1);
      step(60);
      expect_nothing_standing(0, 10, "after acknowledging A");
      command(0, COMMAND_END);
      expect_standing(0, b, 20, "B after the end of interrupt of A");
      command(0, COMMAND_ACK, -1);
      command(0, COMMAND_END);
      step(60);

      // Mask lowering and raising
      a = INTID_BASE + 300;
      event_now(EVT_CONFIGURE, 1, a, config_of(20, 1, 1));
      command(1, COMMAND_MASK, 16, 3);
      step(60);
      event_now(EVT_SET, 1, a, 0);
      step(100);
      expect_nothing_standing(1, 10, "masked vLPI");
      command(1, COMMAND_MASK, 31, 3);
      expect_standing(1, a, 20, "after the mask is lowered");
      step(60);
      command(1, COMMAND_MASK, 10, 3);
      expect_nothing_standing(1, 20, "after the mask is raised");
      command(1, COMMAND_MASK, 31, 3);
      expect_standing(1, a, 20, "after the mask is lowered again");
      command(1, COMMAND_ACK, -1);
      command(1, COMMAND_END);
      step(60);

      // Crossed acknowledge: X (2) is cleared and replaced by Z (6), the core's
      // acknowledge of X crosses the offer of Z
      a = INTID_BASE + 500;
      b = INTID_BASE + 900;
      event_now(EVT_CONFIGURE, 2, a, config_of(2, 0, 1));
      event_now(EVT_CONFIGURE, 2, b, config_of(6, 0, 1));
      step(60);
      event_now(EVT_SET, 2, a, 0);
      event_now(EVT_SET, 2, b, 0);
      expect_standing(2, a, 60, "crossed case, X");
      step(60);
      core_ready_mode[2] = 2;
      step(2);
      event_now(EVT_CLEAR, 2, a, 0);
      begin
        int start;
        start = now;
        while (!shown_waiting[2]) begin
          step();
          if (now - start > 60)
            fail("core 2: no new offer after the clear-pending of the standing offer");
        end
      end
      command(2, COMMAND_ACK, a);
      wait_requests(2, requests_taken[2] + 1);
      step(3);
      core_ready_mode[2] = 0;
      step(60);
      expect_nothing_standing(2, 10, "Z after the crossed acknowledge of X");
      command(2, COMMAND_END);
      expect_standing(2, b, 20, "Z after the end of interrupt of X");
      command(2, COMMAND_ACK, -1);
      command(2, COMMAND_END);
      step(60);

      // Four cores of a quad acknowledge in the same cycle, then end at once
      for (int c = 4; c < 8; c++) begin
        event_now(EVT_CONFIGURE, c, INTID_BASE + 40 + c, config_of(4, 0, 1));
        event_now(EVT_CONFIGURE, c, INTID_BASE + 1000 + c, config_of(12, 0, 1));
      end
      step(60);
      for (int c = 4; c < 8; c++) begin
        event_now(EVT_SET, c, INTID_BASE + 40 + c, 0);
        event_now(EVT_SET, c, INTID_BASE + 1000 + c, 0);
      end
      for (int c = 4; c < 8; c++)
        expect_standing(c, INTID_BASE + 40 + c, 60, "quad case");
      step(60);
      for (int c = 4; c < 8; c++)
        command(c, COMMAND_ACK, -1);
      for (int c = 4; c < 8; c++)
        command(c, COMMAND_END);
      for (int c = 4; c < 8; c++)
        expect_standing(c, INTID_BASE + 1000 + c, 30, "quad case, next offer");
      for (int c = 4; c < 8; c++) begin
        command(c, COMMAND_ACK, -1);
        command(c, COMMAND_END);
      end
      step(60);

      // Group 1 enabled with 8192 (group 1, priority 2) pending alone in line
      // 0. The summaries keep both groups, so the offer needs no sweep.
      command(3, COMMAND_MASK, 31, 2'b01);
      event_now(EVT_CONFIGURE, 3, INTID_BASE, config_of(2, 1, 1));
      step(60);
      event_now(EVT_SET, 3, INTID_BASE, 0);
      step(60);
      expect_nothing_standing(3, 10, "8192 pending while group 1 is disabled");
      command(3, COMMAND_MASK, 31, 2'b11);
      next_request_time(3, taken_at);
      expect_standing_from(3, taken_at, INTID_BASE, OFFER_CYCLES, "8192 after group 1 is enabled");
      command(3, COMMAND_ACK, -1);
      command(3, COMMAND_END);
      step(60);

      // Candidates of both groups: group 1 at 2 (line 0) and 3 (line 3), group 0
      // at 20 (line 3), 4 (line 7) and 6 (line 12)
      command(3, COMMAND_MASK, 31, 2'b01);
      send_event(EVT_CONFIGURE, 3, INTID_BASE + 97, config_of(3, 1, 1));
      send_event(EVT_CONFIGURE, 3, INTID_BASE + 101, config_of(20, 0, 1));
      send_event(EVT_CONFIGURE, 3, INTID_BASE + 226, config_of(4, 0, 1));
      send_event(EVT_CONFIGURE, 3, INTID_BASE + 227, config_of(29, 0, 0));
      send_event(EVT_CONFIGURE, 3, INTID_BASE + 400, config_of(6, 0, 1));
      wait_events_sent();
      step(60);
      event_now(EVT_SET, 3, INTID_BASE, 0);
      event_now(EVT_SET, 3, INTID_BASE + 97, 0);
      event_now(EVT_SET, 3, INTID_BASE + 101, 0);
      event_now(EVT_SET, 3, INTID_BASE + 226, 0);
      event_now(EVT_SET, 3, INTID_BASE + 400, 0);
      expect_standing(3, INTID_BASE + 226, 60, "group 1 disabled");
      step(60);

      // Group 1 enabled over a standing group-0 offer, then disabled again
      command(3, COMMAND_MASK, 31, 2'b11);
      next_request_time(3, taken_at);
      expect_standing_from(3, taken_at, INTID_BASE, OFFER_CYCLES, "8192 after group 1 is enabled over 8418");
      step(60);
      command(3, COMMAND_MASK, 31, 2'b01);
      next_request_time(3, taken_at);
      expect_standing_from(3, taken_at, INTID_BASE + 226, OFFER_CYCLES, "8418 after group 1 is disabled");
      step(60);

      // Acknowledge and end of interrupt after the disable: lines 0 and 3
      // hold better vLPIs of the disabled group
      command(3, COMMAND_ACK, -1);
      command(3, COMMAND_END);
      next_request_time(3, taken_at);
      expect_standing_from(3, taken_at, INTID_BASE + 400, OFFER_CYCLES, "8592 after the acknowledge of 8418 with group 1 disabled");
      command(3, COMMAND_ACK, -1);
      command(3, COMMAND_END);
      expect_standing(3, INTID_BASE + 101, 30, "8293 after the acknowledge of 8592");
      step(60);

      // A mask request that keeps the group enables compares with the held
      // candidate
      command(3, COMMAND_MASK, 16, 2'b01);
      expect_nothing_standing(3, 20, "8293 masked");
      step(60);
      command(3, COMMAND_MASK, 31, 2'b01);
      next_request_time(3, taken_at);
      expect_standing_from(3, taken_at, INTID_BASE + 101, HELD_CYCLES, "8293 after the mask is lowered");
      step(40);
      command(3, COMMAND_MASK, 31, 2'b10);
      next_request_time(3, taken_at);
      expect_standing_from(3, taken_at, INTID_BASE, OFFER_CYCLES, "8192 after group 0 is disabled");
      step(40);
      command(3, COMMAND_MASK, 31, 2'b00);
      expect_nothing_standing(3, 30, "both groups disabled");
      step(40);
      for (int c = 0; c < 8; c++)
        command(c, COMMAND_MASK, 31, 2'b11);
      step(60);

      // Configure bursts, four events for one vLPI in a row, at every slot.
      // The core's queue fills, so the quad applies them two to a row write,
      // and pending must survive the second of each pair. Priority 0 makes
      // a wrongly set pending bit the best candidate of the core.
      for (int c = 0; c < 8; c++) begin
        for (int s = 0; s < 32; s++) begin
          int index;
          index = 32 * ((5 * s + c) % LINES) + s;
          for (int i = 0; i < 4; i++)
            send_event(EVT_CONFIGURE, c, INTID_BASE + index, config_of(i % 2 == 0 ? 1 : 0, 0, 1));
        end
        wait_events_sent();
      end
      step(100);

      // Best vLPI in each line in turn, found by the scan that follows
      // group 1 being enabled again. The competitor (priority 10, group 0)
      // must give way to it within the 9 cycles of a scan.
      for (int c = 0; c < 8; c++) begin
        event_now(EVT_CONFIGURE, c, INTID_BASE + VLPIS - 2, config_of(10, 0, 1));
        event_now(EVT_SET, c, INTID_BASE + VLPIS - 2, 0);
      end
      for (int line = 0; line < LINES; line++) begin
        int best [8];
        for (int c = 0; c < 8; c++) begin
          best[c] = INTID_BASE + 32 * line + (line + 7 * c) % 32;
          send_event(EVT_CONFIGURE, c, best[c], config_of(1, 1, 1));
          send_event(EVT_SET, c, best[c], 0);
        end
        wait_events_sent();
        for (int c = 0; c < 8; c++)
          expect_standing(c, best[c], 60, $sformatf("line %0d, best vLPI set", line));
        for (int c = 0; c < 8; c++)
          command(c, COMMAND_MASK, 31, 2'b01);
        for (int c = 0; c < 8; c++)
          expect_standing(c, INTID_BASE + VLPIS - 2, 30, $sformatf("line %0d, group 1 disabled", line));
        for (int c = 0; c < 8; c++) begin
          command(c, COMMAND_MASK, 31, 2'b11);
          next_request_time(c, taken_at);
          expect_standing_from(c, taken_at, best[c], OFFER_CYCLES, $sformatf("line %0d, group 1 enabled again", line));
        end
        for (int c = 0; c < 8; c++) begin
          command(c, COMMAND_ACK, -1);
          command(c, COMMAND_END);
        end
        for (int c = 0; c < 8; c++)
          wait_no_active(c);
      end
      for (int c = 0; c < 8; c++)
        event_now(EVT_CLEAR, c, INTID_BASE + VLPIS - 2, 0);
      step(60);

      // Equal priorities in two lines of a group of eight, for every pair
      // of lines, go to the lower line. Both are set while group 1 is
      // disabled, so the scan that follows its enable decides the tie. One
      // core of each quad takes part, since each quad has its own tree.
      foreach (tie_cores[k])
        command(tie_cores[k], COMMAND_MASK, 31, 2'b01);
      foreach (tie_cores[k]) begin
        for (int line = 0; line < LINES; line++)
          send_event(EVT_CONFIGURE, model.core_vpe[tie_cores[k]], INTID_BASE + 32 * line + 9, config_of(4, 1, 1));
        wait_events_sent();
      end
      step(60);
      for (int first = 0; first < LINES; first++) begin
        for (int second = first + 1; second < (first / 8 + 1) * 8; second++) begin
          foreach (tie_cores[k]) begin
            send_event(EVT_SET, model.core_vpe[tie_cores[k]], INTID_BASE + 32 * second + 9, 0);
            send_event(EVT_SET, model.core_vpe[tie_cores[k]], INTID_BASE + 32 * first + 9, 0);
          end
          wait_events_sent();
          step(10);
          foreach (tie_cores[k])
            command(tie_cores[k], COMMAND_MASK, 31, 2'b11);
          foreach (tie_cores[k])
            expect_standing(tie_cores[k], INTID_BASE + 32 * first + 9, 30, $sformatf("lines %0d and %0d tied", first, second));
          foreach (tie_cores[k]) begin
            command(tie_cores[k], COMMAND_MASK, 31, 2'b01);
            send_event(EVT_CLEAR, model.core_vpe[tie_cores[k]], INTID_BASE + 32 * first + 9, 0);
            send_event(EVT_CLEAR, model.core_vpe[tie_cores[k]], INTID_BASE + 32 * second + 9, 0);
          end
          wait_events_sent();
          foreach (tie_cores[k])
            expect_nothing_standing(tie_cores[k], 30, $sformatf("lines %0d and %0d cleared", first, second));
        end
      end
      foreach (tie_cores[k])
        command(tie_cores[k], COMMAND_MASK, 31, 2'b11);
      step(60);
      paired_events(tie_cores);

      // Random candidates in both groups and random mask and group changes
      for (int c = 0; c < 8; c++) begin
        for (int i = 0; i < 12; i++) begin
          int index;
          index = random_range(0, VLPIS - 2);
          if (quiet_vlpi(c, index)) begin
            event_now(EVT_CONFIGURE, c, INTID_BASE + index, config_of(random_range(0, 30), random_range(0, 1), 1));
            event_now(EVT_SET, c, INTID_BASE + index, 0);
          end
        end
      end
      for (int i = 0; i < 40; i++) begin
        int c;
        c = random_range(0, 7);
        case (random_range(0, 3))
          0: if (standing[c]) begin
               command(c, COMMAND_ACK, -1);
               command(c, COMMAND_END);
             end
          default: command(c, COMMAND_MASK, random_range(8, 31), random_range(0, 3));
        endcase
        step(random_range(2, 60));
      end
      for (int c = 0; c < 8; c++)
        command(c, COMMAND_MASK, 31, 3);
      step(100);
      acknowledge_races();
      if (model.sgi_taken()) begin
        sgi_cases(3);
        sgi_cases(6);
      end
      events_across_switch_end(0, 10);
      events_across_switch_end(4, 11);
      finish_checks(1);
      pass();
    endtask

    // Queued events for one line share a read-modify-write, the second
    // applied on top of the first. Each burst ends with a set that must be
    // offered. One to three clears of idle vLPIs on its line go ahead of it,
    // so that the set falls at different places in the pairs. Each core of
    // the list takes every fourth slot as the set's.
    task paired_events(int cores [4]);
      for (int round = 0; round < 8; round++) begin
        for (int fillers = 1; fillers <= 3; fillers++) begin
          foreach (cores[k]) begin
            int slot;
            int line;
            slot = 4 * round + k;
            line = (5 * slot + fillers) % LINES;
            for (int f = 1; f <= fillers; f++)
              send_event(EVT_CLEAR, model.core_vpe[cores[k]], INTID_BASE + 32 * line + (slot + f) % 32, 0);
            send_event(EVT_SET, model.core_vpe[cores[k]], INTID_BASE + 32 * line + slot, 0);
          end
          wait_events_sent();

          foreach (cores[k]) begin
            int slot;
            int line;
            slot = 4 * round + k;
            line = (5 * slot + fillers) % LINES;
            expect_standing(cores[k], INTID_BASE + 32 * line + slot, 40,
                            $sformatf("set at slot %0d after %0d events for its line", slot, fillers));
            send_event(EVT_CLEAR, model.core_vpe[cores[k]], INTID_BASE + 32 * line + slot, 0);
          end
          wait_events_sent();
          foreach (cores[k])
            expect_nothing_standing(cores[k], 30, "paired set cleared");
          step(10);
        end
      end
    endtask

    // Sets for the incoming vPE, one every other cycle, from the residency
    // request until well after the switch ends. The last ones before the
    // core is marked resident reach it over the line bus just ahead of
    // LINE_DONE, and the next ones wait in its queue until LINE_DONE. The
    // pending image checked at the end shows a lost set.
    task events_across_switch_end(int c, int vpe);
      int index;
      int tail;
      program_vpe(vpe, standard_entry(vpe, 0));
      fill_quiet_vpe(vpe);
      switch_core(c, vpe, 1);
      index = 0;
      tail = 0;
      while (tail < 40) begin
        send_event(EVT_SET, vpe, INTID_BASE + index, 0);
        index = (index + 1) % (VLPIS - 1);
        step(2);
        if (!model.core_switching[c])
          tail++;
      end
      wait_events_sent();
      wait_cores_settled(4000);
    endtask

    // A set pending of the standing offer taken at the pin a few cycles
    // before its acknowledge may reach the line before or after it. The model
    // decides the order from the set's path to the line where the timing
    // allows only one, and the pins show the rest. A set taken with the
    // acknowledge lands after it, so the vLPI is offered again after the end
    // of interrupt, and one taken 40 cycles earlier is on the line and is
    // cleared.
    task acknowledge_race(int c, int lead);
      int index;
      int intid;
      do
        index = random_range(0, VLPIS - 2);
      while (!quiet_vlpi(c, index));
      intid = INTID_BASE + index;
      event_now(EVT_CONFIGURE, c, intid, config_of(0, 0, 1));
      event_now(EVT_SET, c, intid, 0);
      expect_standing(c, intid, 60, $sformatf("INTID %0d before the race", intid));

      send_event(EVT_SET, c, intid, 0);
      step(lead);
      command(c, COMMAND_ACK, -1);
      command(c, COMMAND_END);
      wait_events_sent();
      wait_core_idle(c, 60);
      if (lead == 0)
        expect_standing(c, intid, 60, $sformatf("INTID %0d set pending with its acknowledge", intid));
      step(60);
      if (lead >= 40 && standing[c] && standing_intid[c] == intid)
        fail($sformatf("core %0d: INTID %0d offered again after its acknowledge, its last set pending was taken %0d cycles before it",
                       c, intid, lead));

      if (standing[c] && standing_intid[c] == intid) begin
        command(c, COMMAND_ACK, -1);
        command(c, COMMAND_END);
        wait_core_idle(c, 60);
        step(20);
      end
    endtask

    // Sets of two other vLPIs, one on the offer's line and one on the next,
    // reach the core around the acknowledge of the offer. Neither beats the
    // acknowledged vLPI, whose clear the events' rows may not yet hold, so
    // after the end of interrupt the one on the offer's line must be next.
    task line_race(int c, int lead);
      int line;
      int offered;
      int same_line;
      int next_line;
      do begin
        line = random_range(0, LINES - 3);
        offered = INTID_BASE + 32 * line + random_range(0, 15);
        same_line = offered + random_range(1, 16);
        next_line = offered + 32;
      end while (!quiet_vlpi(c, offered - INTID_BASE) || !quiet_vlpi(c, same_line - INTID_BASE) ||
                 !quiet_vlpi(c, next_line - INTID_BASE));
      event_now(EVT_CONFIGURE, c, offered, config_of(2, 0, 1));
      event_now(EVT_CONFIGURE, c, same_line, config_of(12, 0, 1));
      event_now(EVT_CONFIGURE, c, next_line, config_of(14, 0, 1));
      event_now(EVT_SET, c, offered, 0);
      expect_standing(c, offered, 60, $sformatf("INTID %0d before the line race", offered));

      send_event(EVT_SET, c, same_line, 0);
      send_event(EVT_SET, c, next_line, 0);
      step(lead);
      command(c, COMMAND_ACK, -1);
      command(c, COMMAND_END);
      wait_events_sent();
      wait_core_idle(c, 60);
      expect_standing(c, same_line, 60, $sformatf("INTID %0d after the acknowledge of INTID %0d, %0d cycles behind its set",
                                                   same_line, offered, lead));

      command(c, COMMAND_ACK, -1);
      command(c, COMMAND_END);
      wait_core_idle(c, 60);
      event_now(EVT_CLEAR, c, next_line, 0);
      expect_nothing_standing(c, 60, "line race cleared");
      step(20);
    endtask

    task acknowledge_races();
      int race_cores [4] = '{0, 1, 4, 5};
      foreach (race_cores[k]) begin
        int c;
        c = race_cores[k];
        for (int index = 0; index < VLPIS; index++)
          if (model.is_pending(c, index))
            send_event(EVT_CLEAR, c, INTID_BASE + index, 0);
        wait_events_sent();
        expect_nothing_standing(c, 60, "vLPIs cleared before the races");
        step(20);
        for (int lead = 0; lead <= 5; lead++)
          acknowledge_race(c, lead);
        acknowledge_race(c, 40);
        for (int lead = 0; lead <= 8; lead++)
          line_race(c, lead);
      end
      $display("FIGURE ack_after_set %0d", model.ack_orders[ACK_AFTER_SET]);
      $display("FIGURE ack_before_set %0d", model.ack_orders[ACK_BEFORE_SET]);
      $display("FIGURE ack_order_open %0d", model.ack_orders[ACK_ORDER_OPEN]);
    endtask

    // Merges of two pending beats of a vPE away, whose read beats memory
    // returns in consecutive cycles, then a switch to that vPE while memory
    // holds both write responses. The load takes both beats from the staging
    // SRAM and applies each write's own operations again. INTID 8244 is
    // enabled at priority 0 and sits in the first beat where 8500 sits in the
    // second, so it would be offered at once if the first beat took the
    // second one's operations.
    task merged_beats_in_flight(int c, int vpe);
      int start;
      int reads_before;
      program_vpe(vpe, standard_entry(vpe, 0));
      fill_quiet_vpe(vpe);
      model.set_config_image(vpe, 3, config_of(20, 0, 1));
      model.set_config_image(vpe, 308, config_of(10, 0, 1));
      model.set_config_image(vpe, 52, config_of(0, 0, 1));
      wait_memory_quiet();

      // Both reads wait in memory until due, then return together
      reads_before = pending_beats_read[vpe];
      reads_held_since = now;
      send_event(EVT_SET, vpe, INTID_BASE + 3, 0);
      send_event(EVT_SET, vpe, INTID_BASE + 308, 0);
      wait_events_sent();
      start = now;
      while (pending_beats_read[vpe] < reads_before + 2) begin
        step();
        if (now - start > 200)
          fail($sformatf("vPE %0d: %0d merge reads after two set-pendings in different beats, expected 2",
                         vpe, pending_beats_read[vpe] - reads_before));
      end
      step(latency + 10);
      responses_held = 1;
      reads_held_since = NEVER;
      while (pending_writes_open[vpe] < 2) begin
        step();
        if (now - start > 400 + 2 * latency)
          fail($sformatf("vPE %0d: %0d merge writes in flight, expected 2", vpe, pending_writes_open[vpe]));
      end

      // The switch can only end once the writes are answered
      switch_timing = 0;
      switch_core(c, vpe, 1);
      step(200 + latency);
      responses_held = 0;
      wait_switch(c);
      switch_timing = 1;
      expect_model_best(c, 60, $sformatf("vPE %0d loaded with two merger writes in flight", vpe));
    endtask

    task test_switch_context();
      int p3;
      int p1;
      int p3b;
      int q2;
      int q6;
      int count;
      int taken;
      int start;
      start_bench();
      for (int v = 0; v < 12; v++) begin
        program_vpe(v, standard_entry(v, v != 3));
        fill_quiet_vpe(v);
      end
      p3 = INTID_BASE + 8;
      p1 = INTID_BASE + 9;
      p3b = INTID_BASE + 10;
      q2 = INTID_BASE + 108;
      q6 = INTID_BASE + 109;
      model.set_config_image(5, 8, config_of(3, 0, 1));
      model.set_config_image(5, 9, config_of(1, 0, 1));
      model.set_config_image(5, 10, config_of(3, 0, 1));
      model.set_config_image(9, 108, config_of(2, 1, 1));
      model.set_config_image(9, 109, config_of(6, 0, 1));
      model.set_pending_image(9, 108, 1);
      model.set_pending_image(9, 109, 1);
      for (int c = 0; c < CORES; c++) begin
        core_auto_mode(c, 0, 3, 0, 24);
        core_default_mask[c] = 31;
        core_default_groups[c] = 2'b11;
      end
      core_manual_mode(2);
      make_resident(0, 0);
      make_resident(1, 1);
      make_resident(3, 3);
      make_resident(2, 5);
      expect_standing(2, INTID_BASE + VLPIS - 1, 400, "starter offer");
      step(200);
      event_now(EVT_CLEAR, 5, INTID_BASE + VLPIS - 1, 0);
      expect_nothing_standing(2, 60, "starter withdrawn");
      ring_write(REG_TAG_ERRORS, 0);

      // vPE 5 takes P3 and is switched out before its end of interrupt
      event_now(EVT_SET, 5, p3, 0);
      expect_standing(2, p3, 60, "P3");
      command(2, COMMAND_ACK, -1);
      step(20);
      event_now(EVT_SET, 5, p3b, 0);
      step(100);
      expect_nothing_standing(2, 10, "P3b blocked by the active P3");
      switch_core(2, 9, 1);
      expect_standing(2, q2, 150 + latency + 200, "vPE 9 does not inherit the active priority of vPE 5");
      wait_switch(2);
      command(2, COMMAND_ACK, -1);
      command(2, COMMAND_END);
      expect_standing(2, q6, 30, "Q6 after Q2");
      command(2, COMMAND_ACK, -1);
      command(2, COMMAND_END);
      step(60);

      // vPE 5 away: its first set-pending rings its doorbell, the second does not
      event_now(EVT_SET, 5, p1, 0);
      expect_doorbell(5, 1, 200 + 4 * latency, "set-pending for a vPE switched out");
      event_now(EVT_SET, 5, INTID_BASE + 2000, 0);
      step(200 + 4 * latency);
      if (doorbells_of[5] != 1)
        fail("second doorbell for vPE 5 before it was resident again");

      // Back to vPE 5: P1 preempts the restored active P3, P3b waits for both ends
      switch_core(2, 5, 1);
      expect_standing(2, p1, 150 + latency + 200, "P1 preempts the restored P3");
      wait_switch(2);
      command(2, COMMAND_ACK, -1);
      step(20);
      command(2, COMMAND_END);
      step(100);
      expect_nothing_standing(2, 10, "P3b still blocked by the restored P3");
      command(2, COMMAND_END);
      expect_standing(2, p3b, 20, "P3b after the end of interrupt of P3");
      command(2, COMMAND_ACK, -1);
      command(2, COMMAND_END);
      step(60);

      // Switching out with a candidate rings the doorbell, unless disabled
      count = doorbells_of[5];
      event_now(EVT_SET, 5, p1, 0);
      expect_standing(2, p1, 60, "P1 again");
      switch_core(2, 9, 1);
      expect_doorbell(5, count + 1, 150 + latency + 400, "vPE 5 switched out with a candidate");
      wait_switch(2);
      core_auto_mode(3, 200, 200, 0, 0);
      event_now(EVT_SET, 3, INTID_BASE + 3, 0);
      step(60);
      switch_core(3, 4, 1);
      wait_switch(3);
      step(200);
      if (doorbells_of[3] != 0)
        fail("doorbell for vPE 3, whose doorbell is disabled");
      core_auto_mode(3, 0, 3, 0, 24);

      // No offer during a switch. Core 2 leaves vPE 9 with 8200 standing, the
      // restore for vPE 10 is presented right behind the residency request,
      // and memory holds every read, so the switch cannot end until released.
      // cpu_req_ready is low until the switch ends, so the restore must not
      // be taken while the reads are held.
      event_now(EVT_CONFIGURE, 9, INTID_BASE + 8, config_of(1, 0, 1));
      event_now(EVT_SET, 9, INTID_BASE + 8, 0);
      expect_standing(2, INTID_BASE + 8, 60, "8200 of vPE 9");
      model.set_config_image(10, 50, config_of(4, 0, 1));
      model.set_pending_image(10, 50, 1);
      step(20);
      count = offers_shown[2];
      taken = requests_taken[2];
      reads_held_since = now;
      switch_core(2, 10, 1);
      step(300);
      if (offers_shown[2] != count)
        fail("core 2: offer while its switch was held");
      if (requests_taken[2] != taken + 1)
        fail($sformatf("core 2: %0d requests taken while its switch was held, expected only the residency request",
                       requests_taken[2] - taken));
      reads_held_since = NEVER;
      expect_standing(2, INTID_BASE + 50, 150 + latency + 100, "vPE 10 after the switch");
      if (requests_taken[2] != taken + 2)
        fail("core 2: the restoring mask request was not taken after its switch");
      expect_memory_pending(9, INTID_BASE + 8, 1, "8200 of vPE 9 after its switch out");
      step(60);

      // Clear-pending and set and clear pairs for a vPE away
      model.set_config_image(11, 8, config_of(1, 0, 1));
      model.set_pending_image(11, 8, 1);
      model.set_config_image(11, 20, config_of(0, 0, 1));
      model.set_config_image(11, 21, config_of(3, 0, 1));
      model.set_config_image(11, 30, config_of(0, 0, 1));
      model.set_config_image(11, 31, config_of(2, 0, 1));
      event_now(EVT_CLEAR, 11, INTID_BASE + 8, 0);
      send_event(EVT_SET, 11, INTID_BASE + 20, 0);
      send_event(EVT_CLEAR, 11, INTID_BASE + 20, 0);
      send_event(EVT_CLEAR, 11, INTID_BASE + 21, 0);
      send_event(EVT_SET, 11, INTID_BASE + 21, 0);
      wait_events_sent();
      wait_memory_quiet();
      expect_memory_pending(11, INTID_BASE + 8, 0, "clear-pending for vPE 11 away");
      expect_memory_pending(11, INTID_BASE + 20, 0, "set then clear for vPE 11 away");
      expect_memory_pending(11, INTID_BASE + 21, 1, "clear then set for vPE 11 away");

      // Set and clear pairs for the old and the new vPE while a switch is held
      reads_held_since = now;
      switch_core(2, 11, 1);
      step(20);
      send_event(EVT_SET, 10, INTID_BASE + 40, 0);
      send_event(EVT_CLEAR, 10, INTID_BASE + 40, 0);
      send_event(EVT_CLEAR, 10, INTID_BASE + 41, 0);
      send_event(EVT_SET, 10, INTID_BASE + 41, 0);
      send_event(EVT_SET, 11, INTID_BASE + 30, 0);
      send_event(EVT_CLEAR, 11, INTID_BASE + 30, 0);
      send_event(EVT_CLEAR, 11, INTID_BASE + 31, 0);
      send_event(EVT_SET, 11, INTID_BASE + 31, 0);
      send_event(EVT_CONFIGURE, 11, INTID_BASE + 60, config_of(5, 0, 1));
      send_event(EVT_SET, 11, INTID_BASE + 60, 0);
      wait_events_sent();
      step(200);
      reads_held_since = NEVER;
      expect_standing(2, INTID_BASE + 31, 150 + latency + 100, "vPE 11 after set and clear pairs in its switch");
      command(2, COMMAND_ACK, -1);
      command(2, COMMAND_END);
      expect_standing(2, INTID_BASE + 21, 30, "8213 of vPE 11 after 8223");
      command(2, COMMAND_ACK, -1);
      command(2, COMMAND_END);
      expect_standing(2, INTID_BASE + 60, 30, "8252 of vPE 11, configured in its switch, after 8213");
      command(2, COMMAND_ACK, -1);
      command(2, COMMAND_END);
      wait_memory_quiet();
      expect_memory_pending(10, INTID_BASE + 40, 0, "set then clear for vPE 10 in its switch out");
      expect_memory_pending(10, INTID_BASE + 41, 1, "clear then set for vPE 10 in its switch out");
      expect_memory_pending(10, INTID_BASE + 50, 1, "8242 of vPE 10 after its switch out");
      step(60);

      // Three events for the incoming vPE wait in the switch FIFO while the
      // switch is held. The third, at the last slot of its line, alone
      // decides its vLPI, so each waiting event must reach the line with its
      // own kind.
      model.set_config_image(7, 70, config_of(1, 0, 1));
      model.set_config_image(7, 71, config_of(2, 0, 1));
      model.set_config_image(7, 95, config_of(0, 0, 1));
      model.set_pending_image(7, 95, 1);
      reads_held_since = now;
      switch_core(2, 7, 1);
      step(20);
      send_event(EVT_SET, 7, INTID_BASE + 70, 0);
      send_event(EVT_CLEAR, 7, INTID_BASE + 71, 0);
      send_event(EVT_CLEAR, 7, INTID_BASE + 95, 0);
      wait_events_sent();
      step(200);
      reads_held_since = NEVER;
      expect_standing(2, INTID_BASE + 70, 150 + latency + 100, "vPE 7 after a set and two clears in its switch");
      command(2, COMMAND_ACK, -1);
      command(2, COMMAND_END);
      step(60);

      // An event for the outgoing vPE, folded into its clean write, with the
      // merger full up to the folded entry. Memory holds every read, so the
      // entries ahead of it (three, then seven) wait for their read data.
      // The folded event needs no merge read of its own.
      begin
        int away_vpes [7] = '{9, 10, 11, 9, 10, 11, 5};
        int away_index [7] = '{210, 211, 212, 300, 301, 302, 213};
        int ahead [2] = '{3, 7};
        int outgoing [2] = '{7, 8};
        int incoming [2] = '{8, 6};
        foreach (ahead[r]) begin
          int reads_before;
          wait_memory_quiet();
          reads_held_since = now;
          for (int i = 0; i < ahead[r]; i++)
            send_event(EVT_SET, away_vpes[i], INTID_BASE + away_index[i] + r, 0);
          wait_events_sent();
          step(40);
          reads_before = pending_beats_read[outgoing[r]];
          switch_core(2, incoming[r], 1);
          step(FENCE_WINDOW);
          send_event(EVT_SET, outgoing[r], INTID_BASE + 800, 0);
          wait_events_sent();
          step(200);
          reads_held_since = NEVER;
          wait_switch(2);
          wait_memory_quiet();
          expect_memory_pending(outgoing[r], INTID_BASE + 800, 1, "set-pending folded into the clean");
          for (int i = 0; i < ahead[r]; i++)
            expect_memory_pending(away_vpes[i], INTID_BASE + away_index[i] + r, 1, "set-pending merged behind held reads");
          if (pending_beats_read[outgoing[r]] != reads_before)
            fail($sformatf("%0d reads of the pending beats of vPE %0d after its set-pending was folded into the clean",
                           pending_beats_read[outgoing[r]] - reads_before, outgoing[r]));
        end
      end
      step(60);

      // Merger writes in flight as the load reaches their beats, twice with
      // one merge between, so that each of the merger's write buffers takes
      // the first read beat of a pair
      program_vpe(14, standard_entry(14, 0));
      fill_quiet_vpe(14);
      merged_beats_in_flight(2, 12);
      event_now(EVT_SET, 14, INTID_BASE + 5, 0);
      merged_beats_in_flight(2, 13);
      step(60);

      // Switches among the cores with traffic; tags must stay clean
      core_auto_mode(2, 0, 3, 0, 24);
      away_pool.delete();
      switch_pool.delete();
      for (int v = 6; v < 12; v++) begin
        away_pool.push_back(v);
        switch_pool.push_back(v);
      end
      switch_pool.push_back(5);
      traffic_cores = 4'hF;
      traffic_away_percent = 10;
      traffic_on = 1;
      traffic_switches = 1;
      switch_every = 300;
      next_switch = now;
      poll_on = 1;
      step(2000);
      stop_traffic();
      wait_cores_settled(6000);
      ring_expect(REG_TAG_ERRORS, 0, '1, "TAG_ERRORS after switches");
      if (model.sgi_taken()) begin
        sgi_switches();
        sgi_merges();
        sgi_loads_behind_merges();
      end
      finish_checks(1);
      pass();
    endtask

    task test_switch_race();
      int duration;
      int start;
      // Reordered responses come back late, so switch times here mean little
      memory_reorder = 1;
      switch_timing = 0;
      standard_setup(12, 4, 8);
      traffic_away_percent = 25;
      traffic_moving_percent = 100;
      traffic_on = 1;
      step(400);

      // Events to both vPEs of a switch in the cycles around it
      duration = 0;
      for (int round = 0; round < 4; round++) begin
        int incoming;
        int outgoing;
        incoming = (round % 2) ? 8 : 9;
        outgoing = model.core_vpe[1];
        for (int i = 0; i < 30; i++) begin
          void'(pick_event(incoming, 0, 0, 60));
          void'(pick_event(outgoing, 0, 0, 60));
          step(3);
        end
        switch_core(1, incoming, 1);
        start = model.switch_request_time[1];
        for (int i = 0; i < 80; i++) begin
          void'(pick_event(incoming, 0, 0, 60));
          void'(pick_event(outgoing, 0, 0, 60));
          step(3);
        end
        wait_switch(1);
        if (model.switch_end_time[1] - start > duration)
          duration = model.switch_end_time[1] - start;
        step(200);
      end

      // Set and clear of one INTID straddling the end of a switch
      for (int round = 0; round < 3; round++) begin
        int incoming;
        int pairs [$];
        incoming = (round % 2) ? 10 : 11;
        switch_core(2, incoming, 1);
        start = model.switch_request_time[2];
        while (now < start + duration - 60 + round * 20)
          step();
        for (int i = 0; i < 30; i++) begin
          int index;
          index = random_range(0, VLPIS - 2);
          if (quiet_vlpi(incoming, index)) begin
            if (i % 2) begin
              send_event(EVT_CLEAR, incoming, INTID_BASE + index, 0);
              send_event(EVT_SET, incoming, INTID_BASE + index, 0);
            end
            else begin
              send_event(EVT_SET, incoming, INTID_BASE + index, 0);
              send_event(EVT_CLEAR, incoming, INTID_BASE + index, 0);
            end
          end
          step(4);
        end
        wait_switch(2);
        step(300);
      end

      // Sets for the incoming vPE across the start of a switch, each followed
      // by an event for vPE 200 (entry not valid), which must still be dropped
      // and counted. With traffic stopped the engine looks them up back to
      // back, and one more cycle of delay per round moves the start across
      // the lookups, so some rounds start the switch during a set's lookup.
      stop_traffic();
      for (int round = 0; round < 16; round++) begin
        int incoming;
        incoming = (round % 2) ? 8 : 9;
        wait_memory_quiet();
        for (int i = 0; i < 8; i++) begin
          void'(pick_event(incoming, 0, 0, 100));
          send_event(EVT_SET, 200, INTID_BASE + i, 0);
        end
        step(round);
        switch_core(1, incoming, 1);
        for (int i = 0; i < 12; i++) begin
          void'(pick_event(incoming, 0, 0, 100));
          send_event(EVT_SET, 200, INTID_BASE + i, 0);
        end
        wait_switch(1);
      end
      finish_checks(1);
      pass();
    endtask

    task test_switch_latency();
      int targets [$];
      int start;
      int written;
      int count;
      standard_setup(20, 8, 4);
      away_pool.delete();
      for (int v = 8; v < 12; v++)
        away_pool.push_back(v);
      for (int v = 12; v < 20; v++)
        targets.push_back(v);
      if (model.sgi_taken())
        foreach (targets[i])
          model.set_sgi_image(targets[i], targets[i] % 16, config_of(3, 0, 1), 1);
      traffic_away_percent = 3;
      traffic_on = 1;
      step(300);
      for (int i = 0; i < targets.size(); i++) begin
        int c;
        c = (i * 3 + 1) % 8;
        traffic_cores[c] = 1'b0;
        step(20);
        wait_core_idle(c, 400);
        switch_core(c, targets[i], 1);
        wait_switch(c);
        traffic_cores[c] = 1'b1;
        step(100);
      end
      stop_traffic();
      wait_cores_settled(4000);
      wait_memory_quiet();

      // A set-pending for the outgoing vPE after its pending beats are
      // written goes to memory by a merge, and rings its doorbell. vPE 20
      // has nothing pending at its clean, so only the late event can ring it.
      program_vpe(20, standard_entry(20, 1));
      fill_quiet_vpe(20);
      program_vpe(21, standard_entry(21, 1));
      fill_quiet_vpe(21);
      model.set_config_image(21, 0, config_of(1, 0, 1));
      make_resident(0, 20);
      wait_core_idle(0, 400);
      wait_no_active(0);
      step(60);
      written = pending_beats_written[20];
      count = doorbells_of[20];
      switch_core(0, 21, 1);
      start = now;
      while (pending_beats_written[20] < written + LINES / 8) begin
        step();
        if (now - start > 150 + latency)
          fail($sformatf("the clean of vPE 20 wrote %0d pending beats, expected %0d", pending_beats_written[20] - written, LINES / 8));
      end
      if (!model.core_switching[0])
        fail("the switch of core 0 ended before the late set-pending for vPE 20 could be sent");
      event_now(EVT_SET, 20, INTID_BASE, 0);
      wait_switch(0);
      expect_doorbell(20, count + 1, 200 + 4 * latency, "set-pending for vPE 20 after its pending beats were written");
      wait_memory_quiet();
      expect_memory_pending(20, INTID_BASE, 1, "set-pending for vPE 20 after its pending beats were written");
      if (model.offered[21][0] >= start)
        fail("core 0: vPE 21 was offered 8192, set for vPE 20");
      step(100);

      // Switch back to the same vPE
      wait_no_active(1);
      core_manual_mode(1);
      model.set_config_image(12, 5, config_of(2, 0, 1));
      event_now(EVT_CONFIGURE, 12, INTID_BASE + 5, config_of(2, 0, 1));
      event_now(EVT_SET, 12, INTID_BASE + 5, 0);
      expect_standing(1, INTID_BASE + 5, 60, "8197 of vPE 12");
      step(60);
      switch_core(1, 12, 1);
      expect_switch_budget(1, "vPE 12 switched back in on its own core");

      // The switch reloads the configuration from memory, which can make
      // another pending vLPI of vPE 12 better than 8197, so the model's best
      // comes first and 8197 must follow
      for (int round = 0; round < 4; round++) begin
        int best_intid;
        logic [7:0] best_config;
        if (!model.core_best(1, best_intid, best_config) || best_intid == INTID_BASE + 5)
          break;
        expect_standing(1, best_intid, 60, "best of vPE 12 after its switch back in");
        command(1, COMMAND_ACK, -1);
        command(1, COMMAND_END);
      end
      expect_standing(1, INTID_BASE + 5, 60, "8197 of vPE 12 after its switch back in");
      command(1, COMMAND_ACK, -1);
      command(1, COMMAND_END);
      core_auto_mode(1, 0, 3, 0, 24);
      step(100);

      // Switch in while a merge writes a pending beat
      event_now(EVT_SET, 9, INTID_BASE + 300, 0);
      start = now;
      while (pending_writes_open[9] == 0) begin
        step();
        if (now - start > 100 + 4 * latency)
          fail("no merge write of a pending beat of vPE 9");
      end
      // The beat is read only after the write response, so this switch may
      // take the write latency and 60 cycles beyond the read latency, or the
      // usual 150 if that is more. It still counts in switch_cycles.
      switch_core(4, 9, 1);
      expect_switch_budget(4, "vPE 9 switched in while a merge write of its pending beat was outstanding",
                           latency + 60 > SWITCH_BUDGET ? latency + 60 : SWITCH_BUDGET);

      // Switch in while a merge writes the SGI beat, which adds no
      // exception to the bound
      if (model.sgi_taken()) begin
        wait_no_active(5);
        step(60);
        send_sgi(SGI_SET, 10, 2);
        wait_events_sent();
        start = now;
        while (sgi_writes_open[10] == 0) begin
          step();
          if (now - start > 100 + 4 * latency)
            fail("no merge write of the SGI beat of vPE 10");
        end
        switch_core(5, 10, 1);
        expect_switch_budget(5, "vPE 10 switched in while a merge write of its SGI beat was outstanding");
      end
      finish_checks(0);
      pass();
    endtask

    task test_backpressure();
      int start;
      int away_accepted;
      int high_vpes [4] = '{37, 184, 187, 254};
      standard_setup(20, 4, 4);
      for (int v = 4; v < 20; v++)
        if (v % 4 == 3) begin
          vpe_entry_t entry;
          entry = standard_entry(v, 1);
          program_vpe(v, entry);
        end

      // More doorbell vPEs, spread over the upper part of the vector
      foreach (high_vpes[i])
        program_vpe(high_vpes[i], standard_entry(high_vpes[i], 1));

      // Doorbells pile up behind a held dbl_ready
      doorbell_ready_mode = 0;
      for (int v = 4; v < 20; v++)
        send_event(EVT_SET, v, INTID_BASE + 4 * v, 0);
      foreach (high_vpes[i])
        send_event(EVT_SET, high_vpes[i], INTID_BASE + high_vpes[i], 0);
      while (event_queue.size() > 0)
        step();

      // Resident traffic runs at full rate meanwhile
      event_valid_cycles = 0;
      event_accepted = 0;
      event_stall_worst = 0;
      traffic_away_percent = 0;
      event_measure = 1;
      traffic_on = 1;
      step(800);
      event_measure = 0;
      if (event_stall_worst > 64)
        fail($sformatf("the event port stalled for %0d cycles with only resident events while dbl_ready was held", event_stall_worst));
      $display("FIGURE resident_rate_pct %0d", 100 * event_accepted / event_valid_cycles);

      // Release: the waiting doorbells leave in vPE order
      doorbell_ready_mode = 1;
      step(400);
      for (int v = 4; v < 20; v++)
        if (doorbells_of[v] != 1)
          fail($sformatf("vPE %0d got %0d doorbells after dbl_ready was released, expected one", v, doorbells_of[v]));
      foreach (high_vpes[i])
        if (doorbells_of[high_vpes[i]] != 1)
          fail($sformatf("vPE %0d got %0d doorbells after dbl_ready was released, expected one", high_vpes[i], doorbells_of[high_vpes[i]]));

      // A burst for nine vPEs away, then resident traffic again
      stop_traffic();
      for (int v = 4; v < 13; v++)
        send_event(EVT_SET, v, INTID_BASE + 1 + 4 * v, 0);
      traffic_on = 1;
      step(500);

      // Sustained events for vPEs away
      traffic_away_only = 1;
      traffic_tag = TAG_AWAY;
      step(400);
      tag_times[TAG_AWAY].delete();
      start = now;
      step(1000);
      away_accepted = tag_times[TAG_AWAY].size();
      traffic_away_only = 0;
      traffic_tag = 0;

      // Everything together with dbl_ready toggling, and a memory that
      // raises each ready only once it sees the valid
      doorbell_ready_mode = 2;
      memory_ready_after_valid = 1;
      traffic_away_percent = 10;
      step(800);
      doorbell_ready_mode = 1;
      stop_traffic();
      memory_ready_after_valid = 0;
      error_responses();
      finish_checks(0);
      $display("FIGURE nonresident_rate_pct %0d", 100 * away_accepted / 1000);
      pass();
    endtask

    // Read beats come back SLVERR and write responses DECERR. The memory
    // holds the write responses of eight merges and of the clean of vPE 0,
    // and the read data of the switch of core 0 to vPE 19, then lets both go
    // at once, so that R and B errors meet in the same cycles. The old
    // engine counted one error a cycle from a backlog that saturated at 7,
    // and lost some after eight such cycles.
    task error_responses();
      int start;
      wait_memory_quiet();
      check_registers();
      memory_errors = 1;
      responses_held = 1;
      for (int v = 4; v < 12; v++)
        send_event(EVT_SET, v, INTID_BASE + 256 * (v % 4) + v, 0);
      wait_events_sent();
      start = now;
      while (memory_responses_waiting < 8) begin
        step();
        if (now - start > 2000)
          fail($sformatf("error phase: %0d write responses waiting after %0d cycles, expected 8", memory_responses_waiting, now - start));
      end

      reads_held_since = now;
      switch_core(0, 19, 1);
      start = now;
      while (memory_responses_waiting < 12 || memory_reads_waiting < 12) begin
        step();
        if (now - start > 2000)
          fail($sformatf("error phase: %0d write responses and %0d read beats waiting after %0d cycles, expected 12 of each",
                         memory_responses_waiting, memory_reads_waiting, now - start));
      end
      $display("error phase: %0d write responses and %0d read beats released together", memory_responses_waiting, memory_reads_waiting);
      error_pair_longest = 0;
      responses_held = 0;
      reads_held_since = NEVER;
      wait_switch(0);
      wait_memory_quiet();
      memory_errors = 0;

      $display("FIGURE axi_error_pair_cycles %0d", error_pair_longest);
      if (error_pair_longest < 10)
        fail($sformatf("error phase: R and B errors met in %0d cycles in a row, expected at least 10", error_pair_longest));
      $display("FIGURE axi_errors %0d", model.axi_errors);
      ring_expect(REG_AXI_ERRORS, model.axi_errors, '1, "AXI_ERRORS after R and B errors together");

      // One merge whose read and write both fail, with nothing else in
      // flight, so that the write's error response is the engine's last work
      memory_errors = 1;
      event_now(EVT_SET, 5, INTID_BASE + 77, 0);
      wait_memory_quiet();
      memory_errors = 0;
      step(100);
      ring_expect(REG_AXI_ERRORS, model.axi_errors, '1, "AXI_ERRORS after a lone merge with R and B errors");
    endtask

    // Acknowledge to next offer at its worst, on quad 2. The target core's
    // acknowledge can wait behind a crossed acknowledge's write or an event's
    // summary stage, and the other three cores then take the scan ahead of
    // it. The next candidate (priority 12) stays pending throughout, and
    // every acknowledge is followed by an end of interrupt, so it passes.
    localparam int WORST_FIRST = 8;
    localparam int WORST_LINE_CROSSED = 2;
    localparam int WORST_LINE_STANDING = 9;
    localparam int WORST_LINE_EVENT = 14;
    localparam int WORST_LINE_NEXT = 20;

    int worst_ack_cycles = 0;
    int worst_ack_trials = 0;

    function int worst_intid(int c, int line);
      return INTID_BASE + 32 * line + (c % 4) * 5 + 3;
    endfunction

    task worst_case_setup();
      for (int k = 0; k < 4; k++) begin
        int c;
        int vpe;
        c = WORST_FIRST + k;
        vpe = 20 + k;
        program_vpe(vpe, standard_entry(vpe, 0));
        for (int x = 0; x < VLPIS; x++) begin
          model.set_config_image(vpe, x, config_of(24, x % 2, 1));
          model.set_pending_image(vpe, x, 0);
        end
        model.set_config_image(vpe, worst_intid(c, WORST_LINE_CROSSED) - INTID_BASE, config_of(4, 0, 1));
        model.set_config_image(vpe, worst_intid(c, WORST_LINE_STANDING) - INTID_BASE, config_of(4, 1, 1));
        model.set_config_image(vpe, worst_intid(c, WORST_LINE_EVENT) - INTID_BASE, config_of(30, 0, 1));
        model.set_config_image(vpe, worst_intid(c, WORST_LINE_NEXT) - INTID_BASE, config_of(12, 0, 1));
        model.set_pending_image(vpe, worst_intid(c, WORST_LINE_NEXT) - INTID_BASE, 1);
        core_manual_mode(c);
        core_default_mask[c] = 31;
        core_default_groups[c] = 2'b11;
        command(c, COMMAND_RESIDENCY, vpe, 1);
      end
      for (int c = WORST_FIRST; c < WORST_FIRST + 4; c++) begin
        wait_residency_taken(c);
        wait_switch(c);
      end
      for (int c = WORST_FIRST; c < WORST_FIRST + 4; c++)
        expect_standing(c, worst_intid(c, WORST_LINE_NEXT), 200, "candidate after the switch");
    endtask

    // The scoreboard has taken this cycle's transfers when a step returns, so
    // a request or offer seen now happened in the cycle before
    function bit worst_case_poll(int ack_number [CORES], ref int ack_time [CORES], int shown_before [CORES],
                                 ref int offer_time [CORES]);
      bit waiting;
      waiting = 0;
      for (int c = WORST_FIRST; c < WORST_FIRST + 4; c++) begin
        if (ack_time[c] == NEVER && requests_taken[c] >= ack_number[c]) begin
          if (requests_taken[c] > ack_number[c])
            fail($sformatf("worst case: core %0d took two requests in one cycle", c));
          ack_time[c] = last_request_time[c];
        end
        if (ack_time[c] != NEVER && offer_time[c] == NEVER && offers_shown[c] > shown_before[c])
          offer_time[c] = now - 1;
        if (offer_time[c] == NEVER)
          waiting = 1;
      end
      return waiting;
    endfunction

    // Steps are counted from the target's acknowledge command. The crossed
    // acknowledge goes crossed steps ahead of it (none at 0), the set at
    // event_at (none at NEVER), and the other cores' acknowledges at others_at.
    task worst_case_trial(int target, int crossed, int event_at, int others_at);
      int ack_number [CORES];
      int ack_time [CORES];
      int shown_before [CORES];
      int offer_time [CORES];
      int first_step;
      int last_step;
      int start;
      string text;

      // Standing offers, the crossed vLPI first on the target
      for (int c = WORST_FIRST; c < WORST_FIRST + 4; c++) begin
        if (c == target && crossed > 0)
          send_event(EVT_SET, model.core_vpe[c], worst_intid(c, WORST_LINE_CROSSED), 0);
        send_event(EVT_SET, model.core_vpe[c], worst_intid(c, WORST_LINE_STANDING), 0);
      end
      wait_events_sent();
      for (int c = WORST_FIRST; c < WORST_FIRST + 4; c++)
        expect_standing(c, worst_intid(c, (c == target && crossed > 0) ? WORST_LINE_CROSSED : WORST_LINE_STANDING), 60,
                        "worst case, standing offer");
      step(12);

      // The crossed vLPI is cleared, and its acknowledge crosses the offer
      // that replaces it
      if (crossed > 0) begin
        core_ready_mode[target] = 2;
        step(2);
        event_now(EVT_CLEAR, model.core_vpe[target], worst_intid(target, WORST_LINE_CROSSED), 0);
        start = now;
        while (!shown_waiting[target]) begin
          step();
          if (now - start > 60)
            fail($sformatf("core %0d: no new offer after the clear of its standing offer", target));
        end
      end

      first_step = -crossed;
      if (event_at != NEVER && event_at < first_step)
        first_step = event_at;
      if (others_at < first_step)
        first_step = others_at;
      last_step = (event_at != NEVER && event_at > others_at) ? event_at : others_at;
      if (last_step < 0)
        last_step = 0;
      for (int c = WORST_FIRST; c < WORST_FIRST + 4; c++) begin
        shown_before[c] = offers_shown[c];
        ack_number[c] = requests_taken[c] + ((c == target && crossed > 0) ? 2 : 1);
        ack_time[c] = NEVER;
        offer_time[c] = NEVER;
      end
      for (int s = first_step; s <= last_step; s++) begin
        if (crossed > 0 && s == -crossed) begin
          command(target, COMMAND_ACK, worst_intid(target, WORST_LINE_CROSSED));
          core_ready_mode[target] = 0;
        end
        if (s == 0) begin
          command(target, COMMAND_ACK, worst_intid(target, WORST_LINE_STANDING));
          command(target, COMMAND_END);
        end
        if (s == event_at)
          send_event(EVT_SET, model.core_vpe[target], worst_intid(target, WORST_LINE_EVENT), 0);
        if (s == others_at)
          for (int c = WORST_FIRST; c < WORST_FIRST + 4; c++)
            if (c != target) begin
              command(c, COMMAND_ACK, worst_intid(c, WORST_LINE_STANDING));
              command(c, COMMAND_END);
            end
        step();
        void'(worst_case_poll(ack_number, ack_time, shown_before, offer_time));
      end

      // Acknowledge to first offer, at the pins
      start = now;
      while (worst_case_poll(ack_number, ack_time, shown_before, offer_time)) begin
        step();
        if (now - start > 80)
          fail($sformatf("worst case: target core %0d, no offer after an acknowledge within 80 cycles", target));
      end

      text = "";
      for (int c = WORST_FIRST; c < WORST_FIRST + 4; c++)
        text = {text, $sformatf(" core %0d acknowledge at %0d, offer at %0d;", c, ack_time[c] - ack_time[target],
                                offer_time[c] - ack_time[target])};
      worst_ack_trials++;
      for (int c = WORST_FIRST; c < WORST_FIRST + 4; c++) begin
        if (offer_time[c] - ack_time[c] > worst_ack_cycles)
          worst_ack_cycles = offer_time[c] - ack_time[c];
        if (offer_time[c] - ack_time[c] > OFFER_CYCLES)
          fail($sformatf("worst case: core %0d has its next offer %0d cycles after its acknowledge (target core %0d, crossed acknowledge %0d steps ahead, set at step %0d, other cores at step %0d):%s",
                         c, offer_time[c] - ack_time[c], target, crossed, event_at, others_at, text));
      end

      for (int c = WORST_FIRST; c < WORST_FIRST + 4; c++)
        expect_standing(c, worst_intid(c, WORST_LINE_NEXT), 40, "worst case, next candidate");
      wait_events_sent();
      step(20);
    endtask

    task acknowledge_worst_case();
      int events [3] = '{NEVER, -5, -4};
      worst_case_setup();
      for (int target = WORST_FIRST; target < WORST_FIRST + 4; target++)
        for (int crossed = 0; crossed <= 2; crossed++)
          foreach (events[i])
            for (int others = 0; others <= 2; others++)
              worst_case_trial(target, crossed, events[i], others);
      $display("acknowledge worst case: %0d trials, next offer at most %0d cycles after its acknowledge", worst_ack_trials,
               worst_ack_cycles);
    endtask

    task test_core_rate();
      int interval;
      int taken_at;
      start_bench();
      prepare_vpes(0, 4, 0);
      for (int c = 0; c < CORES; c++) begin
        core_auto_mode(c, 0, 0, 0, 1);
        core_default_mask[c] = 31;
        core_default_groups[c] = 2'b11;
      end
      make_resident(5, 0);
      make_resident(6, 1);
      ring_write(REG_TAG_ERRORS, 0);
      step(100);

      // One event every four cycles for core 5, which takes every offer
      traffic_cores = '0;
      traffic_rate_core = 5;
      traffic_slot = 0;
      traffic_on = 1;
      tag_times[TAG_RATE].delete();
      while (tag_times[TAG_RATE].size() < 240)
        step();
      traffic_rate_core = -1;
      interval = interval_figure(TAG_RATE);
      check_interval(TAG_RATE, "core 5 at the rate limit");
      stop_traffic();
      wait_cores_settled(4000);

      // An event that beats the held candidate replaces it without a scan,
      // so a mask request that keeps the group enables is decided from the
      // held candidate within HELD_CYCLES, however close behind the event it
      // comes. Here every vLPI sits under the mask until the request.
      program_vpe(10, standard_entry(10, 0));
      for (int x = 0; x < VLPIS; x++) begin
        model.set_config_image(10, x, config_of(24, x % 2, 1));
        model.set_pending_image(10, x, 0);
      end
      model.set_config_image(10, 100, config_of(20, 1, 1));
      model.set_pending_image(10, 100, 1);
      for (int k = 0; k < 16; k++)
        model.set_config_image(10, 32 * k + 5 + k, config_of(8 + k % 8, k % 2, 1));
      core_manual_mode(5);
      core_default_mask[5] = 8;
      make_resident(5, 10);
      step(60);
      for (int k = 0; k < 16; k++) begin
        int index;
        int offers;
        index = 32 * k + 5 + k;
        send_event(EVT_SET, 10, INTID_BASE + index, 0);
        wait_events_sent();
        step(k);
        offers = offers_taken[5];
        command(5, COMMAND_MASK, 31, 3);
        next_request_time(5, taken_at);
        while (offers_taken[5] == offers) begin
          if (now - taken_at > HELD_CYCLES * wait_scale)
            fail($sformatf("core 5: no offer %0d cycles after a mask request that lets INTID %0d through, sent %0d cycles after its set",
                           HELD_CYCLES, INTID_BASE + index, k));
          step();
        end
        command(5, COMMAND_MASK, 8, 3);
        expect_nothing_standing(5, 20, "mask lowered again");
        send_event(EVT_CLEAR, 10, INTID_BASE + index, 0);
        wait_events_sent();
        step(40);
      end

      acknowledge_worst_case();
      finish_checks(1);
      $display("FIGURE core_event_interval %0d", interval);
      pass();
    endtask

    task test_range();
      int kind;
      logic [31:0] value;
      logic [63:0] entry;
      int bad [8] = '{8191, INTID_BASE + VLPIS, INTID_BASE + VLPIS + 1, 0, 16, 65535, 12288, 10240};
      standard_setup(6, 2, 8);
      begin
        vpe_entry_t invalid;
        invalid = standard_entry(6, 1);
        invalid.valid = 1'b0;
        program_vpe(6, invalid);
        program_vpe(7, standard_entry(7, 1));
        fill_vpe(7, 4);
        poisoned[7] = 1;
      end
      ring_write(REG_RANGE_DROPS, 0);

      // The table SRAM powers up random, and the entries that software never
      // wrote read zero after the clear at reset
      read_entry(200, entry);
      if (entry != '0)
        fail($sformatf("vPE table entry 200, never written, reads %016h, expected zero", entry));

      traffic_away_percent = 10;
      traffic_on = 1;
      step(300);

      // Out-of-range INTIDs for a resident and an away vPE
      foreach (bad[i]) begin
        send_event(EVT_SET, 0, bad[i], 0);
        send_event(EVT_SET, 3, bad[i], 0);
        send_event(EVT_CONFIGURE, 1, bad[i], config_of(0, 0, 1));
        send_event(EVT_CLEAR, 4, bad[i], 0);
        step(8);
      end

      // SGI events, which the base revision drops
      for (int i = 0; i < 20; i++) begin
        logic [63:0] data;
        event_item_t item;
        begin
          data = make_event(EVT_SGI, i % 2, i, config_of(3, 0, 1));
          data[EVT_SGI_OP_LSB +: 2] = i % 3;
          item.data = data;
          item.tag = 0;
          event_queue.push_back(item);
        end
        step(3);
      end

      if (model.sgi_taken()) begin
        event_item_t item;
        item.tag = 0;
        item.data = make_sgi(3, 0, 5, config_of(3, 0, 1));
        event_queue.push_back(item);
        item.data = make_sgi(SGI_SET, 1, 5, 0);
        item.data[EVT_INTID_LSB + 12] = 1'b1;
        event_queue.push_back(item);
        item.data = make_sgi(SGI_SET, 6, 5, 0);
        event_queue.push_back(item);
        step(20);
      end

      // Events for a vPE whose table entry is not valid
      send_event(EVT_SET, 6, INTID_BASE + 5, 0);
      send_event(EVT_CLEAR, 6, INTID_BASE + 5, 0);
      send_event(EVT_SET, 6, INTID_BASE + 6, 0);

      // Events for vPEs that software never configured
      for (int v = 200; v < 256; v += 7) begin
        send_event(EVT_SET, v, INTID_BASE + v, 0);
        send_event(EVT_CLEAR, v, INTID_BASE + 1, 0);
        send_event(EVT_CONFIGURE, v, INTID_BASE + 2, config_of(3, 0, 1));
      end
      step(400);
      stop_traffic();
      wait_memory_quiet();
      ring_expect(REG_RANGE_DROPS, model.counter_value(model.range_drops), '1, "RANGE_DROPS");
      ring_write(REG_RANGE_DROPS, 0);
      ring_expect(REG_RANGE_DROPS, 0, '1, "RANGE_DROPS after a write");

      // A memory error on a merge read is counted, its data used as it is
      event_now(EVT_SET, 7, INTID_BASE + 33, 0);
      wait_memory_quiet();
      event_now(EVT_SET, 7, INTID_BASE + 1500, 0);
      wait_memory_quiet();
      if (model.axi_errors == 0)
        fail("no merge read of the poisoned vPE area");
      ring_expect(REG_AXI_ERRORS, model.axi_errors, '1, "AXI_ERRORS");
      ring_write(REG_AXI_ERRORS, 0);
      poisoned[7] = 0;

      // Other registers
      ring_expect(REG_ID, ID_VALUE + revision, '1, "ID");
      ring_access(RING_READ, 'h05, '0, kind, value);
      if (kind != RING_ERROR)
        fail($sformatf("read of undefined register 05 answered with kind %0d", kind));
      ring_access(RING_WRITE, 'h3F, 32'h1234, kind, value);
      if (kind != RING_ERROR)
        fail($sformatf("write of undefined register 3F answered with kind %0d", kind));
      ring_access(RING_WRITE, REG_ID, 32'h1234_5678, kind, value);
      if (kind != RING_WRITE)
        fail($sformatf("write of ID answered with kind %0d", kind));
      ring_expect(REG_ID, ID_VALUE + revision, '1, "ID after a write");
      ring_access(RING_WRITE, REG_STATUS, 32'hFFFF_FFFF, kind, value);
      if (kind != RING_WRITE)
        fail($sformatf("write of STATUS answered with kind %0d", kind));
      ring_expect(REG_TABLE_COMMAND, 0, '1, "TABLE_COMMAND");

      // Requests of kind 0 and 3 get no response, the read behind them does
      for (int k = 0; k < 4; k += 3) begin
        ring_item_t item;
        item.kind = k;
        item.address = REG_TABLE_COMMAND;
        item.data = 2;
        item.not_before = 0;
        ring_requests.push_back(item);
      end
      ring_expect(REG_ID, ID_VALUE + revision, '1, "ID after requests of kind 0 and 3");

      // A command value other than 1 or 2 is answered and ignored
      ring_write(REG_TABLE_INDEX, 3);
      ring_write(REG_TABLE_LOW, 32'hDEAD_BEEF);
      ring_write(REG_TABLE_HIGH, 32'h0BAD_F00D);
      ring_write(REG_TABLE_COMMAND, 3);
      wait_table_idle();
      read_entry(3, entry);
      if ((entry & ~(64'h1 << 21)) != (model.table_entry[3] & ~(64'h1 << 21)))
        fail($sformatf("vPE table entry 3 reads %016h, expected %016h", entry, model.table_entry[3]));
      read_entry(6, entry);
      if (entry[63])
        fail($sformatf("vPE table entry 6 reads %016h, written not valid", entry));

      // Switches between vPEs whose table entries are not valid. A set for
      // the incoming vPE is dropped and counted when the engine looked it up
      // before the switch started, and reaches the new lines otherwise,
      // never both. A burst of sets straddles each start, one cycle later in
      // each round, so that the start meets each cycle of a lookup.
      make_resident(2, 201);
      for (int round = 0; round < 3; round++) begin
        int incoming;
        int dropped;
        int configured;
        logic [31:0] drops;
        incoming = (round % 2) ? 201 : 202;
        wait_no_active(2);
        tag_times[TAG_BURST].delete();
        command(2, COMMAND_RESIDENCY, incoming, 1);
        step(round);
        for (int i = 0; i < 8; i++)
          send_event(EVT_SET, incoming, INTID_BASE + 32 * i + round, 0, TAG_BURST);
        wait_events_sent();
        if (tag_times[TAG_BURST][0] < model.switch_request_time[2])
          fail("the burst of sets was taken before the residency request");
        wait_switch(2);
        ring_read(REG_RANGE_DROPS, drops);
        dropped = drops - model.counter_value(model.range_drops);
        $display("invalid vPE %0d, round %0d: %0d of 8 sets dropped", incoming, round, dropped);
        if (dropped < 0 || dropped > 8)
          fail($sformatf("RANGE_DROPS rose by %0d over a burst of 8 events", dropped));

        // Events go in order, so the dropped ones are the first
        model.range_drops += dropped;
        for (int i = 0; i < dropped; i++)
          model.pending[incoming][i][round] = 1'b0;
        configured = now;
        for (int i = 0; i < 8; i++)
          send_event(EVT_CONFIGURE, incoming, INTID_BASE + 32 * i + round, config_of(i, 0, 1));
        wait_events_sent();
        for (int i = dropped; i < 8; i++)
          while (model.offered[incoming][32 * i + round] < configured) begin
            step();
            if (now - configured > 1000)
              fail($sformatf("vPE %0d INTID %0d: set in its switch and not counted as dropped, but not offered within 1000 cycles",
                             incoming, INTID_BASE + 32 * i + round));
          end
        wait_no_active(2);
        step(60);
      end

      // Back to the same vPE, whose entry is not valid: no beat is
      // forwarded, and each zero load waits for the clean to pass its beat
      wait_no_active(2);
      switch_core(2, 202, 1);
      wait_switch(2);

      traffic_on = 1;
      step(500);
      finish_checks(1);
      pass();
    endtask

    // ================================================================ quad offer cases

    // Transfer cycle of request number count of the core, noted by a poll
    // after every step
    function void note_request(int c, int count, ref int at);
      if (at == NEVER && requests_taken[c] >= count)
        at = last_request_time[c];
    endfunction

    // Every vLPI at priority 24 and enabled, none pending, no doorbell
    task blank_vpe(int vpe);
      program_vpe(vpe, standard_entry(vpe, 0));
      for (int x = 0; x < VLPIS; x++) begin
        model.set_config_image(vpe, x, config_of(24, x % 2, 1));
        model.set_pending_image(vpe, x, 0);
      end
    endtask

    function void pending_vlpi(int vpe, int intid, int prio, int group);
      model.set_config_image(vpe, intid - INTID_BASE, config_of(prio, group, 1));
      model.set_pending_image(vpe, intid - INTID_BASE, 1);
    endfunction

    // ---------------------------------------------------------------- a request in every cycle

    localparam int STREAM_CORE = 5;
    localparam int STREAM_CYCLES = 2048;
    localparam int STREAM_ROUND = 128;
    localparam int STREAM_CHECK = 120;
    localparam int STREAM_FILLER = 600;
    localparam int STREAM_VLPI = 40;
    localparam int STREAM_RATE = 98;

    // Item set in a round: an SGI of the final revision, else a vLPI
    function int stream_item(int round);
`ifdef VRD_REVISION_FINAL
      return VLPIS + 2 + round % 4;
`else
      return STREAM_VLPI + 32 * (round % 4);
`endif
    endfunction

    function void stream_event(int vpe, int index, bit set);
      if (model.is_sgi(index))
        send_sgi(set ? SGI_SET : SGI_CLEAR, vpe, index - VLPIS);
      else
        send_event(set ? EVT_SET : EVT_CLEAR, vpe, INTID_BASE + index, 0);
    endfunction

    // The core sends a mask request that keeps its context every cycle or
    // every other cycle, while the other cores take one event a cycle between
    // them. Its own vPE gets a configure of a disabled vLPI every eight
    // cycles and a set at the start of each round, whose offer must come
    // before the round ends. The set is cleared then, so that nothing is
    // left pending for the next round.
    task stream_phase(int c, int every);
      int vpe;
      int index;
      int set_at;
      int rate;
      string what;
      vpe = model.core_vpe[c];
      what = $sformatf("core %0d, a request every %s", c, (every == 1) ? "cycle" : $sformatf("%0d cycles", every));
      event_valid_cycles = 0;
      event_accepted = 0;
      event_stall_worst = 0;
      event_stall_notes.delete();
      event_measure = 1;
      traffic_on = 1;

      // A step goes first, since our Verilator build loses the store to
      // event_measure when the loop follows it directly
      step();
      for (int k = 0; k < STREAM_CYCLES; k++) begin
        if (k % every == 0)
          command(c, COMMAND_MASK, 31, 2'b11);
        if (k % 8 == 4)
          send_event(EVT_CONFIGURE, vpe, INTID_BASE + STREAM_FILLER + (k / 8) % 32, config_of(24, 0, 0));
        if (k % STREAM_ROUND == 0) begin
          index = stream_item(k / STREAM_ROUND);
          set_at = now;
          stream_event(vpe, index, 1);
        end
        if (k % STREAM_ROUND == STREAM_CHECK) begin
          if (model.offered[vpe][index] < set_at)
            fail($sformatf("%s: INTID %0d of vPE %0d, set at cycle %0d, not offered within %0d cycles (port took %0d events in %0d valid cycles, longest wait %0d)",
                           what, model.intid_of(index), vpe, set_at, STREAM_CHECK, event_accepted, event_valid_cycles, event_stall_worst));
          stream_event(vpe, index, 0);
        end
        step();
      end
      event_measure = 0;
      stop_traffic();
      wait_cores_settled(4000);
      rate = (event_valid_cycles == 0) ? 0 : 100 * event_accepted / event_valid_cycles;
      $display("%s: port took %0d events in %0d valid cycles, longest wait %0d", what, event_accepted, event_valid_cycles, event_stall_worst);
      foreach (event_stall_notes[i])
        $display("event port held at %s", event_stall_notes[i]);
      if (rate < STREAM_RATE)
        fail($sformatf("%s: event port took %0d events in %0d valid cycles, below %0d%%", what, event_accepted, event_valid_cycles, STREAM_RATE));
    endtask

    task test_request_stream();
      int c;
      int vpe;
      c = STREAM_CORE;
      standard_setup(16, 16, 0);
      traffic_away_percent = 0;
      traffic_cores[c] = 1'b0;
      wait_cores_settled(4000);
      wait_no_active(c);
      core_manual_mode(c);
      vpe = model.core_vpe[c];
      for (int index = 0; index < VLPIS; index++)
        if (model.is_pending(vpe, index))
          send_event(EVT_CLEAR, vpe, INTID_BASE + index, 0);
      for (int r = 0; r < 4; r++)
        send_event(EVT_CONFIGURE, vpe, INTID_BASE + STREAM_VLPI + 32 * r, config_of(6 + r, r % 2, 1));
      for (int f = 0; f < 32; f++)
        send_event(EVT_CONFIGURE, vpe, INTID_BASE + STREAM_FILLER + f, config_of(24, 0, 0));
`ifdef VRD_REVISION_FINAL
      for (int n = 2; n < 6; n++)
        send_sgi(SGI_CONFIGURE, vpe, n, config_of(4 + n, n % 2, 1));
`else
      $display("request_stream: SGI events are final revision only, so the base revision sets vLPIs of vPE %0d instead", vpe);
`endif
      wait_events_sent();
      expect_nothing_standing(c, 60, "request stream, core quiet");
      step(60);

      stream_phase(c, 2);
      stream_phase(c, 1);
      finish_checks(1);
      pass();
    endtask

    // ---------------------------------------------------------------- group enables

    // The four cores of a quad (1, then 3), each with a ladder of pending
    // vLPIs whose best is 8218 at priority 2. In the final revision two
    // pending SGIs rank below the whole ladder.
    int group_first = 4;
    localparam int GROUP_BEST = INTID_BASE + 26;

    function int ladder_intid(int step);
      int lines [4] = '{5, 9, 17, 30};
      return INTID_BASE + 32 * lines[step] + (7 * step + 3) % 32;
    endfunction

    task group_setup();
      for (int k = 0; k < 4; k++) begin
        int c;
        int vpe;
        c = group_first + k;
        vpe = 36 + c;
        blank_vpe(vpe);
        pending_vlpi(vpe, GROUP_BEST, 2, k % 2);
        for (int i = 0; i < 4; i++)
          pending_vlpi(vpe, ladder_intid(i), 5 + 5 * i, (i + k) % 2);
`ifdef VRD_REVISION_FINAL
        model.set_sgi_image(vpe, 6, config_of(22, 0, 1), 1);
        model.set_sgi_image(vpe, 9, config_of(26, 1, 1), 1);
`endif
        core_manual_mode(c);
        core_default_mask[c] = 31;
        core_default_groups[c] = 2'b11;
        command(c, COMMAND_RESIDENCY, vpe, 1);
      end
      for (int c = group_first; c < group_first + 4; c++) begin
        wait_residency_taken(c);
        wait_switch(c);
      end
      for (int c = group_first; c < group_first + 4; c++)
        expect_standing(c, GROUP_BEST, 200, "8218 after the switch");
      step(60);
    endtask

    // Core c disables both groups at step 0 and enables them at step gap.
    // Core d acknowledges its standing offer at step gap + offset, its end
    // of interrupt behind it. In the second form core c acknowledges 8218
    // and ends it at steps -2 and -1, so the ladder's head is its best.
    task group_trial(int c, int d, int gap, int offset, bit acknowledged);
      int first;
      int last;
      int enable_number;
      int enable_at;
      int ack_number;
      int ack_at;
      int best;
      int start;
      logic [7:0] cfg;
      first = acknowledged ? -2 : 0;
      last = (gap + offset > gap) ? gap + offset : gap;
      enable_number = requests_taken[c] + (acknowledged ? 4 : 2);
      ack_number = requests_taken[d] + 1;
      enable_at = NEVER;
      ack_at = NEVER;
      start = now;
      for (int s = first; s <= last; s++) begin
        if (acknowledged && s == -2) begin
          command(c, COMMAND_ACK, -1);
          command(c, COMMAND_END);
        end
        if (s == 0)
          command(c, COMMAND_MASK, 31, 2'b00);
        if (s == gap)
          command(c, COMMAND_MASK, 31, 2'b11);
        if (s == gap + offset) begin
          command(d, COMMAND_ACK, -1);
          command(d, COMMAND_END);
        end
        step();
        note_request(c, enable_number, enable_at);
        note_request(d, ack_number, ack_at);
      end
      while (enable_at == NEVER || ack_at == NEVER) begin
        step();
        note_request(c, enable_number, enable_at);
        note_request(d, ack_number, ack_at);
        if (now - start > 200)
          fail($sformatf("group trial: requests of cores %0d and %0d not taken within 200 cycles", c, d));
      end
      if (!model.core_best(c, best, cfg))
        fail($sformatf("core %0d: nothing eligible after the group enables came back", c));
      expect_standing_from(c, enable_at, best, OFFER_CYCLES,
                           $sformatf("core %0d enabled both groups %0d cycles after disabling them, core %0d acknowledged %0d cycles from the enable%s",
                                     c, gap, d, ack_at - enable_at, acknowledged ? ", core's own acknowledge 2 cycles before the disable" : ""));
      wait_core_idle(c, 60);
      wait_core_idle(d, 60);
      step(30);

      // Back to 8218 on every core of the quad
      for (int e = group_first; e < group_first + 4; e++)
        if (!model.is_pending(model.core_vpe[e], GROUP_BEST - INTID_BASE))
          send_event(EVT_SET, model.core_vpe[e], GROUP_BEST, 0);
      wait_events_sent();
      for (int e = group_first; e < group_first + 4; e++)
        expect_standing(e, GROUP_BEST, 60, "8218 set again");
      step(60);
    endtask

    // Core c turns both groups off for 40 cycles, in which nothing may be
    // offered, then back on
    task group_hold_trial(int c);
      command(c, COMMAND_MASK, 31, 2'b00);
      expect_nothing_standing(c, 40, "both groups disabled");
      step(40);
      if (standing[c] || shown_waiting[c])
        fail($sformatf("core %0d: offer of INTID %0d with both groups disabled for 40 cycles", c, standing_intid[c]));
      command(c, COMMAND_MASK, 31, 2'b11);
      expect_standing(c, GROUP_BEST, 60, "8218 with both groups enabled again");
      step(30);
    endtask

    // A write of the lines in the middle of a scan. At step 0 core c sends
    // a mask request that disables the group 8218 is not in, which starts a
    // scan, and at step offset a set of RACE_VLPI (priority 0, 8218's group,
    // line 12) is sent. The scan must take the raced line's best, so that
    // RACE_VLPI is offered.
    localparam int RACE_VLPI = INTID_BASE + 32 * 12 + 9;

    task group_race_trial(int c, int offset);
      int vpe;
      int group;
      int request_number;
      int request_at;
      string what;
      vpe = model.core_vpe[c];
      group = (c - group_first) % 2;
      request_number = requests_taken[c] + 1;
      request_at = NEVER;
      what = $sformatf("mask request that disables the other group at step 0, INTID %0d set at step %0d", RACE_VLPI, offset);
      send_event(EVT_CONFIGURE, vpe, RACE_VLPI, config_of(0, group, 1));
      wait_events_sent();
      step(20);

      for (int s = offset; s <= 0; s++) begin
        if (s == offset)
          send_event(EVT_SET, vpe, RACE_VLPI, 0);
        if (s == 0)
          command(c, COMMAND_MASK, 31, 2'b01 << group);
        step();
        note_request(c, request_number, request_at);
      end
      wait_events_sent();
      wait_core_idle(c, 60);
      note_request(c, request_number, request_at);
      expect_standing(c, RACE_VLPI, 60, what);
      $display("core %0d: INTID %0d accepted %0d cycles from the mask request, offered %0d cycles after it",
               c, RACE_VLPI, model.last_event[vpe] - request_at, model.offered[vpe][RACE_VLPI - INTID_BASE] - request_at);
      step(30);

      // Back to 8218 with both groups. The clear is offered on before the
      // mask request, because the scoreboard holds any offer inside a mask
      // request's window to that request's 9 cycles.
      send_event(EVT_CLEAR, vpe, RACE_VLPI, 0);
      wait_events_sent();
      expect_standing(c, GROUP_BEST, 60, {what, ", then cleared"});
      step(20);
      command(c, COMMAND_MASK, 31, 2'b11);
      wait_core_idle(c, 60);
      step(30);
    endtask

    task test_group_enable_scan();
      int trials;
      watchdog_limit = 200_000;
      start_bench();
      trials = 0;
      for (int quad = 1; quad < 4; quad += 2) begin
        group_first = 4 * quad;
        group_setup();
        for (int form = 0; form < 2; form++)
          for (int c = group_first; c < group_first + 4; c++)
            for (int d = group_first; d < group_first + 4; d++) begin
              if (d == c)
                continue;
              for (int gap = (form ? 3 : 1); gap <= 3; gap++)
                for (int offset = -1; offset <= 1; offset++) begin
                  group_trial(c, d, gap, offset, form != 0);
                  trials++;
                end
            end
        for (int c = group_first; c < group_first + 4; c++) begin
          group_hold_trial(c);
          for (int offset = -8; offset <= 0; offset++) begin
            group_race_trial(c, offset);
            trials++;
          end
        end
      end
      $display("group enable scan: %0d trials", trials);
      finish_checks(1);
      pass();
    endtask

    // ---------------------------------------------------------------- switch to no vPE

    // Core c runs vPE 50 + c, whose best is 8280 (line 2) at priority 3,
    // with more pending vLPIs on its line and on line 7
    localparam int NONE_OFFER = INTID_BASE + 88;

    task none_vpe(int vpe);
      blank_vpe(vpe);
      pending_vlpi(vpe, NONE_OFFER, 3, 0);
      pending_vlpi(vpe, NONE_OFFER + 3, 6, 1);
      pending_vlpi(vpe, NONE_OFFER - 10, 9, 0);
      pending_vlpi(vpe, INTID_BASE + 7 * 32 + 12, 8, 1);
    endtask

    // The core's requests after it has taken the offer of 8280: its
    // acknowledge delay steps after the take, then an end of interrupt and
    // mask requests 6 and 31 with both groups
    task none_requests(int c, int delay);
      step(delay);
      command(c, COMMAND_ACK, NONE_OFFER);
      command(c, COMMAND_END);
      command(c, COMMAND_MASK, 6, 2'b11);
      command(c, COMMAND_MASK, 31, 2'b11);
      wait_core_idle(c, 100);
    endtask

    // The offer of 8280 waits at the pin through a switch to no vPE. Once
    // the switch has ended the core takes it and acknowledges it.
    task none_trial(int c, int delay);
      int vpe;
      int offers;
      int start;
      vpe = 50 + c;
      core_ready_mode[c] = 2;
      make_resident(c, vpe);
      wait_core_idle(c, 100);
      start = now;
      while (!shown_waiting[c] || model.offered[vpe][NONE_OFFER - INTID_BASE] < model.switch_request_time[c]) begin
        step();
        if (now - start > 60)
          fail($sformatf("core %0d: no offer of INTID %0d waits at the pin after the switch to vPE %0d", c, NONE_OFFER, vpe));
      end
      step(4);
      switch_core(c, 0, 0);
      wait_switch(c);
      step(8);
      offers = offers_shown[c];
      core_ready_mode[c] = 0;
      none_requests(c, delay);
      step(60);
      if (offers_shown[c] != offers)
        fail($sformatf("core %0d: %0d offers after its switch to no vPE", c, offers_shown[c] - offers));
    endtask

    // After a mesh reset no vPE is resident, and the core acknowledges the
    // offer that it took before the reset
    task none_reset_trial(int cores [3], bit ack_first);
      int offers [3];
      foreach (cores[k]) begin
        core_ready_mode[cores[k]] = 0;
        make_resident(cores[k], 50 + cores[k]);
      end
      foreach (cores[k])
        expect_standing(cores[k], NONE_OFFER, 200, "8280 before the mesh reset");
      step(20);
      mesh_reset_pulse(30);
      step(20);
      foreach (cores[k]) begin
        offers[k] = offers_shown[cores[k]];
        if (!ack_first)
          command(cores[k], COMMAND_MASK, 31, 2'b11);
        command(cores[k], COMMAND_ACK, NONE_OFFER);
        command(cores[k], COMMAND_END);
        if (ack_first)
          command(cores[k], COMMAND_MASK, 31, 2'b11);
        command(cores[k], COMMAND_MASK, 6, 2'b11);
        command(cores[k], COMMAND_MASK, 31, 2'b11);
      end
      foreach (cores[k])
        wait_core_idle(cores[k], 100);
      step(60);
      foreach (cores[k])
        if (offers_shown[cores[k]] != offers[k])
          fail($sformatf("core %0d: %0d offers after a mesh reset, no vPE resident", cores[k], offers_shown[cores[k]] - offers[k]));
      reload_table();
    endtask

    task test_no_vpe_offer();
      int cores [3] = '{6, 12, 13};
      start_bench();
      foreach (cores[k]) begin
        none_vpe(50 + cores[k]);
        core_manual_mode(cores[k]);
      end
      foreach (cores[k])
        for (int delay = 0; delay <= 3; delay++)
          none_trial(cores[k], delay);
      none_reset_trial(cores, 1);
      none_reset_trial(cores, 0);
      finish_checks(1);
      pass();
    endtask

    // ---------------------------------------------------------------- crossed re-offer

    // Offer X (priority 20, group 0) stands on the core. Mask 11 at step 0
    // makes the quad withdraw it, mask 31 at step gap offers it again, and
    // the core acknowledges the X it took first at step ack_step. With hold
    // set, the core holds cpu_off_ready low from step 3, so the re-offer
    // waits at the pin while the acknowledge is transferred.
    localparam int REOFFER_CORE = 9;
    localparam int REOFFER_VLPI = INTID_BASE + 200;
    localparam int REOFFER_SGI = 7;

    task reoffer_trial(int c, int intid, int gap, int ack_step, bit hold);
      int vpe;
      int index;
      int ack_number;
      int ack_at;
      int mask_number;
      int mask_at;
      int last;
      vpe = model.core_vpe[c];
      index = model.index_of(intid);
      mask_number = requests_taken[c] + 1;
      ack_number = requests_taken[c] + 3;
      mask_at = NEVER;
      ack_at = NEVER;
      last = ack_step + (hold ? 3 : 1);
      for (int s = 0; s <= last; s++) begin
        if (s == 0)
          command(c, COMMAND_MASK, 11, 2'b11);
        if (s == gap)
          command(c, COMMAND_MASK, 31, 2'b11);
        if (hold && s == 3)
          core_ready_mode[c] = 2;
        if (s == ack_step)
          command(c, COMMAND_ACK, intid);
        if (s == last) begin
          core_ready_mode[c] = 0;
          command(c, COMMAND_END);
        end
        step();
        note_request(c, mask_number, mask_at);
        note_request(c, ack_number, ack_at);
      end
      wait_core_idle(c, 60);
      note_request(c, ack_number, ack_at);
      expect_nothing_standing(c, 40,
                              $sformatf("INTID %0d withdrawn at mask 11, offered again at mask 31 %0d cycles later, acknowledged %0d cycles after mask 11%s (last shown %0d cycles after mask 11)",
                                        intid, gap, ack_at - mask_at, hold ? " while the re-offer waited at the pin" : "",
                                        model.offered[vpe][index] - mask_at));

      // X pending and offered again
      if (model.is_sgi(index))
        sgi_now(SGI_SET, vpe, intid);
      else
        event_now(EVT_SET, vpe, intid, 0);
      expect_standing(c, intid, 60, "X set again");
      step(60);
    endtask

    // X withdrawn at mask 11 and offered again at mask 31, the re-offer held
    // at the pin. The core acknowledges REOFFER_OTHER (priority 24, line 9),
    // which takes a read-modify-write, sends an end of interrupt that waits
    // for it, and acknowledges the X that it took first right behind. It
    // takes the re-offer take_step cycles after that acknowledge, so with
    // take_step 0 the acknowledge names the older X and a withdraw must follow.
    localparam int REOFFER_OTHER = INTID_BASE + 32 * 9 + 4;

    task reoffer_behind_trial(int c, int intid, int take_step);
      int vpe;
      int index;
      vpe = model.core_vpe[c];
      index = model.index_of(intid);
      command(c, COMMAND_MASK, 11, 2'b11);
      expect_nothing_standing(c, 40, $sformatf("INTID %0d withdrawn at mask 11", intid));
      step(10);
      core_ready_mode[c] = 2;
      command(c, COMMAND_MASK, 31, 2'b11);
      step(20);
      if (!shown_waiting[c])
        fail($sformatf("core %0d: INTID %0d not offered again at mask 31", c, intid));

      for (int s = 0; s <= 6; s++) begin
        if (s == 0)
          command(c, COMMAND_ACK, REOFFER_OTHER);
        if (s == 1)
          command(c, COMMAND_END);
        if (s == 2)
          command(c, COMMAND_ACK, intid);
        if (s == 2 + take_step)
          core_ready_mode[c] = 0;
        if (s == 6)
          command(c, COMMAND_END);
        step();
      end
      wait_core_idle(c, 60);
      expect_nothing_standing(c, 40,
                              $sformatf("INTID %0d offered again behind a crossed acknowledge and an end of interrupt, its older offer acknowledged, the re-offer taken %0d cycles after that",
                                        intid, take_step));

      if (model.is_sgi(index))
        sgi_now(SGI_SET, vpe, intid);
      else
        event_now(EVT_SET, vpe, intid, 0);
      expect_standing(c, intid, 60, "X set again");
      step(60);
    endtask

    task reoffer_sweep(int c, int intid);
      for (int gap = 1; gap <= 2; gap++)
        for (int ack_step = gap + 1; ack_step <= 3; ack_step++)
          reoffer_trial(c, intid, gap, ack_step, 0);
      for (int gap = 1; gap <= 2; gap++)
        for (int ack_step = 4; ack_step <= 6; ack_step++)
          reoffer_trial(c, intid, gap, ack_step, 1);
    endtask

    task reoffer_core(int c, int vpe);
      blank_vpe(vpe);
      pending_vlpi(vpe, REOFFER_VLPI, 20, 0);
      model.set_config_image(vpe, REOFFER_OTHER - INTID_BASE, config_of(24, 0, 1));
`ifdef VRD_REVISION_FINAL
      model.set_sgi_image(vpe, REOFFER_SGI, config_of(20, 0, 1), 0);
`endif
      core_manual_mode(c);
      make_resident(c, vpe);
      expect_standing(c, REOFFER_VLPI, 200, "X after the switch");
      step(60);
      reoffer_sweep(c, REOFFER_VLPI);
      for (int take_step = -1; take_step <= 2; take_step++)
        reoffer_behind_trial(c, REOFFER_VLPI, take_step);
`ifdef VRD_REVISION_FINAL
      event_now(EVT_CLEAR, vpe, REOFFER_VLPI, 0);
      expect_nothing_standing(c, 40, "vLPI X cleared");
      sgi_now(SGI_SET, vpe, REOFFER_SGI);
      expect_standing(c, REOFFER_SGI, 60, "SGI 7 set");
      step(60);
      reoffer_sweep(c, REOFFER_SGI);
`endif
    endtask

    // Core 9, or every core of the quad that +quad names
    task test_crossed_reoffer();
      start_bench();
      if (quad_choice < 0)
        reoffer_core(REOFFER_CORE, 60);
      else
        for (int k = 0; k < 4; k++)
          reoffer_core(4 * quad_choice + k, 60 + k);
`ifndef VRD_REVISION_FINAL
      $display("crossed_reoffer: SGIs are final revision only, the base revision runs the vLPI cases alone");
`endif
      finish_checks(1);
      pass();
    endtask

    // ---------------------------------------------------------------- crossed acknowledges in a quad

    // Each core of the quad (1, then 3) has X (priority 8) standing. A set
    // of Y (priority 4, another line) makes Y its offer, which waits at the
    // pin. At step 0 the core acknowledges X, crossing Y, and takes Y; at
    // step lead it acknowledges Y and sends two ends of interrupt. Z
    // (priority 12) stays pending throughout and is the next offer.
    int cross_first = 4;

    function int cross_intid(int c, int line);
      return INTID_BASE + 32 * line + (c % 4) * 5 + 3;
    endfunction

    task cross_setup();
      for (int k = 0; k < 4; k++) begin
        int c;
        int vpe;
        c = cross_first + k;
        vpe = 66 + c;
        blank_vpe(vpe);
        model.set_config_image(vpe, cross_intid(c, 3) - INTID_BASE, config_of(8, 0, 1));
        model.set_config_image(vpe, cross_intid(c, 11) - INTID_BASE, config_of(4, 0, 1));
        pending_vlpi(vpe, cross_intid(c, 21), 12, 0);
        core_manual_mode(c);
        core_default_mask[c] = 31;
        core_default_groups[c] = 2'b11;
        command(c, COMMAND_RESIDENCY, vpe, 1);
      end
      for (int c = cross_first; c < cross_first + 4; c++) begin
        wait_residency_taken(c);
        wait_switch(c);
      end
      for (int c = cross_first; c < cross_first + 4; c++)
        expect_standing(c, cross_intid(c, 21), 200, "Z after the switch");
      step(60);
    endtask

    task cross_trial(logic [3:0] members, int lead);
      int ack_number [4];
      int ack_at [4];
      int shown_before [4];
      int offer_at [4];
      int start;
      int first;
      bit waiting;
      string text;

      // X standing on each member, then Y waiting behind held ready
      for (int k = 0; k < 4; k++)
        if (members[k])
          send_event(EVT_SET, model.core_vpe[cross_first + k], cross_intid(cross_first + k, 3), 0);
      wait_events_sent();
      for (int k = 0; k < 4; k++)
        if (members[k])
          expect_standing(cross_first + k, cross_intid(cross_first + k, 3), 60, "X standing");
      step(12);
      for (int k = 0; k < 4; k++)
        if (members[k])
          core_ready_mode[cross_first + k] = 2;
      step(2);
      for (int k = 0; k < 4; k++)
        if (members[k])
          send_event(EVT_SET, model.core_vpe[cross_first + k], cross_intid(cross_first + k, 11), 0);
      wait_events_sent();
      start = now;
      do begin
        waiting = 0;
        for (int k = 0; k < 4; k++)
          if (members[k] && !shown_waiting[cross_first + k])
            waiting = 1;
        if (waiting)
          step();
        if (now - start > 60)
          fail("crossed acknowledges: Y not offered on every core");
      end while (waiting);
      step(4);

      for (int k = 0; k < 4; k++) begin
        int c;
        c = cross_first + k;
        ack_number[k] = requests_taken[c] + 2;
        ack_at[k] = NEVER;
        offer_at[k] = NEVER;
        shown_before[k] = offers_shown[c];
      end
      for (int s = 0; s <= lead; s++) begin
        for (int k = 0; k < 4; k++) begin
          int c;
          c = cross_first + k;
          if (!members[k])
            continue;
          if (s == 0) begin
            command(c, COMMAND_ACK, cross_intid(c, 3));
            core_ready_mode[c] = 0;
          end
          if (s == lead) begin
            command(c, COMMAND_ACK, cross_intid(c, 11));
            command(c, COMMAND_END);
            command(c, COMMAND_END);
          end
        end
        step();
        for (int k = 0; k < 4; k++)
          note_request(cross_first + k, ack_number[k], ack_at[k]);
      end

      // Acknowledge of Y to the offer of Z, at the pins
      start = now;
      do begin
        waiting = 0;
        for (int k = 0; k < 4; k++) begin
          int c;
          c = cross_first + k;
          if (!members[k])
            continue;
          note_request(c, ack_number[k], ack_at[k]);
          if (ack_at[k] != NEVER && offer_at[k] == NEVER && offers_shown[c] > shown_before[k])
            offer_at[k] = now - 1;
          if (offer_at[k] == NEVER)
            waiting = 1;
        end
        if (waiting)
          step();
        if (now - start > 80)
          fail("crossed acknowledges: Z not offered within 80 cycles");
      end while (waiting);

      text = "";
      first = NEVER;
      for (int k = 0; k < 4; k++)
        if (members[k] && (first == NEVER || ack_at[k] < first))
          first = ack_at[k];
      for (int k = 0; k < 4; k++)
        if (members[k])
          text = {text, $sformatf(" core %0d acknowledge of Y at %0d, offer at %0d;", cross_first + k, ack_at[k] - first,
                                  offer_at[k] - first)};
      for (int k = 0; k < 4; k++)
        if (members[k] && offer_at[k] - ack_at[k] > OFFER_CYCLES)
          fail($sformatf("crossed acknowledges on cores %04b of quad %0d, Y acknowledged %0d cycles after X: core %0d offers Z %0d cycles after its acknowledge of Y:%s",
                         members, cross_first / 4, lead, cross_first + k, offer_at[k] - ack_at[k], text));
      $display("crossed acknowledges on cores %04b of quad %0d, lead %0d:%s", members, cross_first / 4, lead, text);
      for (int k = 0; k < 4; k++)
        if (members[k])
          wait_core_idle(cross_first + k, 60);
      step(30);
    endtask

    // Every set of cores of the quad, one core first and all four last, on
    // quads 1 and 3 or on the quad that +quad names
    task test_crossed_ack_quad();
      start_bench();
      for (int quad = 0; quad < 4; quad++) begin
        if (quad_choice >= 0 ? quad != quad_choice : quad % 2 == 0)
          continue;
        cross_first = 4 * quad;
        cross_setup();
        for (int lead = 1; lead <= 2; lead++)
          for (int count = 1; count <= 4; count++)
            for (int members = 1; members < 16; members++)
              if ($countones(members) == count)
                cross_trial(members[3:0], lead);
      end
      finish_checks(1);
      pass();
    endtask

    // ---------------------------------------------------------------- acknowledge bound behind a busy link

    // Every core of quad 1, or of the quad that +quad names, keeps Z
    // (priority 12, line 21) pending. Older offers at priority 8 come up on
    // lines 7, 5 and 3, in that order, and the core takes each one. Y
    // (priority 4, line 11) then waits at the pin behind held ready. At step
    // 0 the core acknowledges its oldest offer, crossing Y, and takes Y. The
    // pattern's other requests follow at their steps, the acknowledge of Y
    // last, with ends of interrupt behind it until Z is eligible again.
    typedef enum int {BUSY_CROSSED, BUSY_END, BUSY_KEEP_MASK, BUSY_NEW_MASK, BUSY_STANDING, BUSY_TWICE} busy_request_e;

    int busy_quad = 1;
    localparam int BUSY_OLDER_PRIO = 8;
    localparam int BUSY_Y_PRIO = 4;
    localparam int BUSY_Z_PRIO = 12;
    localparam int BUSY_LINE_Y = 11;
    localparam int BUSY_LINE_Z = 21;
    localparam int BUSY_RUNGS = 3;

    int busy_older_lines [BUSY_RUNGS] = '{7, 5, 3};
    int busy_counts [32];
    int busy_samples = 0;
    int busy_worst = 0;

    function int busy_intid(int c, int line);
      return INTID_BASE + 32 * line + (c % 4) * 5 + 3;
    endfunction

    function string busy_name(busy_request_e kind);
      case (kind)
        BUSY_CROSSED: return "crossed acknowledge";
        BUSY_END: return "end of interrupt";
        BUSY_KEEP_MASK: return "mask request keeping the groups";
        BUSY_NEW_MASK: return "mask request changing the groups";
        BUSY_TWICE: return "acknowledge of Y, sent twice";
        default: return "acknowledge of Y";
      endcase
    endfunction

    task busy_setup();
      for (int k = 0; k < 4; k++) begin
        int c;
        int vpe;
        c = 4 * busy_quad + k;
        vpe = 90 + k;
        blank_vpe(vpe);
        foreach (busy_older_lines[r])
          model.set_config_image(vpe, busy_intid(c, busy_older_lines[r]) - INTID_BASE, config_of(BUSY_OLDER_PRIO, 0, 1));
        model.set_config_image(vpe, busy_intid(c, BUSY_LINE_Y) - INTID_BASE, config_of(BUSY_Y_PRIO, 0, 1));
        pending_vlpi(vpe, busy_intid(c, BUSY_LINE_Z), BUSY_Z_PRIO, 0);
        core_manual_mode(c);
        core_default_mask[c] = 31;
        core_default_groups[c] = 2'b11;
        command(c, COMMAND_RESIDENCY, vpe, 1);
      end
      for (int c = 4 * busy_quad; c < 4 * busy_quad + 4; c++) begin
        wait_residency_taken(c);
        wait_switch(c);
      end
      for (int c = 4 * busy_quad; c < 4 * busy_quad + 4; c++)
        expect_standing(c, busy_intid(c, BUSY_LINE_Z), 200, "Z after the switch");
      step(60);
    endtask

    // The offer that ends a core's measurement is read at its pin a quarter
    // period after the edge ahead of the one that takes it, so this check
    // fails before the scoreboard's own check of the same interval does.
    task busy_trial(string label, logic [3:0] members, int rungs, busy_request_e kinds [$], int steps [$]);
      int first;
      int base [4];
      int taken_at [4][8];
      int standing_number [4];
      int standing_at [4];
      int offer_at [4];
      int apr;
      int ends;
      int older;
      int start;
      int earliest;
      bit waiting;
      string text;
      first = 4 * busy_quad;

      // Ends of interrupt that clear what the pattern leaves in APR
      apr = 0;
      foreach (kinds[i])
        case (kinds[i])
          BUSY_CROSSED: apr |= 1 << (BUSY_OLDER_PRIO / 2);
          BUSY_STANDING, BUSY_TWICE: apr |= 1 << (BUSY_Y_PRIO / 2);
          BUSY_END: apr &= apr - 1;
          default: ;
        endcase
      ends = $countones(apr);

      // Older offers, each taken as it comes
      for (int r = BUSY_RUNGS - rungs; r < BUSY_RUNGS; r++) begin
        for (int k = 0; k < 4; k++)
          if (members[k])
            send_event(EVT_SET, model.core_vpe[first + k], busy_intid(first + k, busy_older_lines[r]), 0);
        wait_events_sent();
        for (int k = 0; k < 4; k++)
          if (members[k])
            expect_standing(first + k, busy_intid(first + k, busy_older_lines[r]), 60, {label, ", older offer"});
      end
      step(12);

      // Y waits at the pin
      for (int k = 0; k < 4; k++)
        if (members[k])
          core_ready_mode[first + k] = 2;
      step(2);
      for (int k = 0; k < 4; k++)
        if (members[k])
          send_event(EVT_SET, model.core_vpe[first + k], busy_intid(first + k, BUSY_LINE_Y), 0);
      wait_events_sent();
      start = now;
      do begin
        waiting = 0;
        for (int k = 0; k < 4; k++)
          if (members[k] && !shown_waiting[first + k])
            waiting = 1;
        if (waiting)
          step();
        if (now - start > 60)
          fail({label, ": Y not offered on every core"});
      end while (waiting);
      step(4);

      // The pattern
      for (int k = 0; k < 4; k++) begin
        base[k] = requests_taken[first + k];
        foreach (kinds[i])
          if (kinds[i] == BUSY_STANDING || kinds[i] == BUSY_TWICE)
            standing_number[k] = base[k] + i + 1;
        for (int i = 0; i < 8; i++)
          taken_at[k][i] = NEVER;
        standing_at[k] = NEVER;
        offer_at[k] = NEVER;
      end
      older = BUSY_RUNGS - rungs;
      for (int s = 0; s <= steps[$]; s++) begin
        foreach (kinds[i]) begin
          if (steps[i] != s)
            continue;
          for (int k = 0; k < 4; k++) begin
            int c;
            c = first + k;
            if (!members[k])
              continue;
            case (kinds[i])
              BUSY_CROSSED: command(c, COMMAND_ACK, busy_intid(c, busy_older_lines[older]));
              BUSY_END: command(c, COMMAND_END);
              BUSY_KEEP_MASK: command(c, COMMAND_MASK, 31, model.core_groups[c]);
              BUSY_NEW_MASK: command(c, COMMAND_MASK, 31, model.core_groups[c] ^ 2'b10);
              default: begin
                command(c, COMMAND_ACK, busy_intid(c, BUSY_LINE_Y));
                if (kinds[i] == BUSY_TWICE)
                  command(c, COMMAND_ACK, busy_intid(c, BUSY_LINE_Y));
                repeat (ends)
                  command(c, COMMAND_END);
              end
            endcase
            if (s == 0)
              core_ready_mode[c] = 0;
          end
          if (kinds[i] == BUSY_CROSSED)
            older++;
        end
        step();
        for (int k = 0; k < 4; k++)
          foreach (kinds[i])
            note_request(first + k, base[k] + i + 1, taken_at[k][i]);
      end

      // Acknowledge of Y to the next offer, at the pins
      start = now;
      do begin
        waiting = 0;
        for (int k = 0; k < 4; k++) begin
          int c;
          c = first + k;
          if (!members[k])
            continue;
          foreach (kinds[i])
            note_request(c, base[k] + i + 1, taken_at[k][i]);
          note_request(c, standing_number[k], standing_at[k]);
          if (standing_at[k] != NEVER && offer_at[k] == NEVER && pin_offer[c]) begin
            offer_at[k] = now + 1;
            if (offer_at[k] - standing_at[k] > OFFER_CYCLES) begin
              text = "";
              foreach (kinds[i])
                text = {text, $sformatf(" %s at %0d;", busy_name(kinds[i]), taken_at[k][i] - standing_at[k])};
              fail($sformatf("acknowledge bound, %s, cores %04b of quad %0d: core %0d has its next offer %0d cycles after its acknowledge of the standing offer, more than %0d; its requests at the pin:%s",
                             label, members, busy_quad, c, offer_at[k] - standing_at[k], OFFER_CYCLES, text));
            end
          end
          if (offer_at[k] == NEVER)
            waiting = 1;
        end
        if (waiting)
          step();
        if (now - start > 80)
          fail({label, ": no offer within 80 cycles of the pattern"});
      end while (waiting);

      // A crossed acknowledge that finds its core's SRAM free leaves ready
      // high, so the acknowledge of Y right behind it is taken at its step
      if (kinds.size() == 2)
        for (int k = 0; k < 4; k++)
          if (members[k] && taken_at[k][1] - taken_at[k][0] != steps[1] - steps[0])
            fail($sformatf("%s, cores %04b of quad %0d: core %0d takes the acknowledge of Y %0d cycles after the crossed acknowledge, sent %0d cycles after it",
                           label, members, busy_quad, first + k, taken_at[k][1] - taken_at[k][0], steps[1] - steps[0]));

      // Requests counted from the first member's first one
      earliest = NEVER;
      for (int k = 0; k < 4; k++)
        if (members[k] && (earliest == NEVER || taken_at[k][0] < earliest))
          earliest = taken_at[k][0];
      text = "";
      for (int k = 0; k < 4; k++) begin
        int cycles;
        if (!members[k])
          continue;
        cycles = offer_at[k] - standing_at[k];
        text = {text, $sformatf(" core %0d requests at", first + k)};
        foreach (kinds[i])
          text = {text, $sformatf(" %0d", taken_at[k][i] - earliest)};
        text = {text, $sformatf(", offer %0d after Y;", cycles)};
        busy_counts[(cycles < 32) ? cycles : 31]++;
        busy_samples++;
        if (cycles > busy_worst)
          busy_worst = cycles;
      end
      $display("%s, cores %04b:%s", label, members, text);

      for (int k = 0; k < 4; k++)
        if (members[k])
          expect_standing(first + k, busy_intid(first + k, BUSY_LINE_Z), 40, {label, ", Z again"});
      for (int k = 0; k < 4; k++)
        if (members[k])
          wait_core_idle(first + k, 60);
      step(30);
    endtask

    // Three cores of the quad in each of the four ways, then all four
    task busy_sets(string label, int rungs, busy_request_e kinds [$], int steps [$]);
      for (int left_out = 0; left_out < 4; left_out++)
        busy_trial(label, 4'b1111 & ~(4'b1 << left_out), rungs, kinds, steps);
      busy_trial(label, 4'b1111, rungs, kinds, steps);
    endtask

    function void busy_phase_start();
      foreach (busy_counts[i])
        busy_counts[i] = 0;
      busy_samples = 0;
    endfunction

    function void busy_phase_end(string name);
      string text;
      text = "";
      foreach (busy_counts[i])
        if (busy_counts[i] > 0)
          text = {text, $sformatf(" %0d cycles %0d times;", i, busy_counts[i])};
      $display("ack_bound_busy, %s: %0d acknowledges of the standing offer, next offer at%s", name, busy_samples, text);
    endfunction

    task test_ack_bound_busy();
      busy_request_e masks [2] = '{BUSY_KEEP_MASK, BUSY_NEW_MASK};
      if (quad_choice >= 0)
        busy_quad = quad_choice;
      start_bench();
      busy_setup();

      // One crossed acknowledge, as in crossed_ack_quad
      busy_phase_start();
      for (int lead = 1; lead <= 2; lead++)
        busy_sets($sformatf("crossed acknowledge, Y %0d after it", lead), 1, '{BUSY_CROSSED, BUSY_STANDING}, '{0, lead});
      busy_phase_end("one crossed acknowledge");

      // End of interrupt between the two acknowledges
      busy_phase_start();
      for (int gap = 1; gap <= 2; gap++)
        for (int lead = 1; lead <= 3; lead++)
          busy_sets($sformatf("end of interrupt %0d after the crossed acknowledge, Y %0d after it", gap, lead), 1,
                    '{BUSY_CROSSED, BUSY_END, BUSY_STANDING}, '{0, gap, gap + lead});
      busy_phase_end("end of interrupt between");

      // Mask request between them
      busy_phase_start();
      foreach (masks[m])
        for (int gap = 1; gap <= 2; gap++)
          for (int lead = 1; lead <= 3; lead++)
            busy_sets($sformatf("%s %0d after the crossed acknowledge, Y %0d after it", busy_name(masks[m]), gap, lead), 1,
                      '{BUSY_CROSSED, masks[m], BUSY_STANDING}, '{0, gap, gap + lead});
      busy_phase_end("mask request between");

      // Three crossed acknowledges in a row
      busy_phase_start();
      for (int lead = 1; lead <= 3; lead++)
        busy_sets($sformatf("three crossed acknowledges, Y %0d after the third", lead), BUSY_RUNGS,
                  '{BUSY_CROSSED, BUSY_CROSSED, BUSY_CROSSED, BUSY_STANDING}, '{0, 1, 2, 2 + lead});
      busy_phase_end("three crossed acknowledges");

      $display("ack_bound_busy: next offer at most %0d cycles after an acknowledge of the standing offer", busy_worst);
      finish_checks(1);
      pass();
    endtask

    // An acknowledge of the standing offer that is applied at once leaves
    // ready high, so the end of interrupt and the mask request sent in the
    // next two cycles are each taken in their own cycle. Z is set pending
    // again afterwards.
    task busy_ready_trial(logic [3:0] members);
      int first;
      int base [4];
      int taken_at [4][3];
      first = 4 * busy_quad;
      for (int k = 0; k < 4; k++) begin
        base[k] = requests_taken[first + k];
        for (int i = 0; i < 3; i++)
          taken_at[k][i] = NEVER;
      end

      // Taken times are kept inline, since Verilator loses a write through
      // a ref argument to an element of this local array
      for (int s = 0; s < 24; s++) begin
        for (int k = 0; k < 4; k++) begin
          int c;
          c = first + k;
          if (!members[k])
            continue;
          case (s)
            0: command(c, COMMAND_ACK, busy_intid(c, BUSY_LINE_Z));
            1: command(c, COMMAND_END);
            2: command(c, COMMAND_MASK, 31, model.core_groups[c]);
            default: ;
          endcase
        end
        step();
        for (int k = 0; k < 4; k++)
          for (int i = 0; i < 3; i++)
            if (taken_at[k][i] == NEVER && requests_taken[first + k] >= base[k] + i + 1)
              taken_at[k][i] = last_request_time[first + k];
      end
      for (int k = 0; k < 4; k++)
        if (members[k] && (taken_at[k][1] - taken_at[k][0] != 1 || taken_at[k][2] - taken_at[k][1] != 1))
          fail($sformatf("request ready, cores %04b of quad %0d: core %0d takes its acknowledge of Z, end of interrupt and mask request at 0, %0d and %0d, sent a cycle apart",
                         members, busy_quad, first + k, taken_at[k][1] - taken_at[k][0], taken_at[k][2] - taken_at[k][0]));

      for (int k = 0; k < 4; k++)
        if (members[k])
          send_event(EVT_SET, model.core_vpe[first + k], busy_intid(first + k, BUSY_LINE_Z), 0);
      wait_events_sent();
      for (int k = 0; k < 4; k++)
        if (members[k])
          expect_standing(first + k, busy_intid(first + k, BUSY_LINE_Z), 60, "request ready, Z again");
      step(30);
    endtask

    // Every core of quad 1, or of the quad that +quad names: the ready
    // trials on each core alone and on all four, then an acknowledge of the
    // standing offer sent twice in a row, behind a mask request or behind a
    // crossed acknowledge and an end of interrupt or mask request
    task test_ack_repeat();
      busy_request_e between [3] = '{BUSY_END, BUSY_KEEP_MASK, BUSY_NEW_MASK};
      if (quad_choice >= 0)
        busy_quad = quad_choice;
      start_bench();
      busy_setup();
      for (int k = 0; k < 4; k++)
        busy_ready_trial(4'b1 << k);
      busy_ready_trial(4'b1111);

      busy_phase_start();
      busy_sets("mask request, Y twice 2 after it", 0, '{BUSY_KEEP_MASK, BUSY_TWICE}, '{0, 2});
      foreach (between[b])
        for (int gap = 1; gap <= 2; gap++)
          for (int lead = 1; lead <= 3; lead++)
            busy_sets($sformatf("%s %0d after the crossed acknowledge, Y twice %0d after it", busy_name(between[b]), gap, lead), 1,
                      '{BUSY_CROSSED, between[b], BUSY_TWICE}, '{0, gap, gap + lead});
      busy_phase_end("acknowledge of Y sent twice");
      $display("ack_repeat: next offer at most %0d cycles after an acknowledge of the standing offer", busy_worst);
      finish_checks(1);
      pass();
    endtask

    // The acknowledge of Y sent twice right behind a crossed acknowledge.
    // Three cores of the quad at lead 1 have their next offer 10 cycles
    // after the first acknowledge of Y.
    task test_ack_repeat_crossed();
      if (quad_choice >= 0)
        busy_quad = quad_choice;
      start_bench();
      busy_setup();
      busy_phase_start();
      for (int lead = 1; lead <= 2; lead++)
        busy_sets($sformatf("crossed acknowledge, Y twice %0d after it", lead), 1, '{BUSY_CROSSED, BUSY_TWICE}, '{0, lead});
      busy_phase_end("acknowledge of Y sent twice behind a crossed acknowledge");
      finish_checks(1);
      pass();
    endtask

    // ---------------------------------------------------------------- acknowledge bound around group changes

    // The cores as group_setup leaves them: 8218 (priority 2, group g = the
    // core's position in its quad modulo 2) stands, mask 31, both groups
    // enabled, APR zero. The ladder's head (priority 5) is in group g and its
    // next rung (priority 10) in the other group. A pattern places mask
    // requests around the acknowledge of 8218 at step 0, and an end of
    // interrupt follows as soon as the link takes the pattern.
    typedef enum int {SCAN_OWN, SCAN_BOTH, SCAN_OTHER, SCAN_ACK, SCAN_END} scan_request_e;

    typedef struct {
      scan_request_e kind;
      int intid;
    } scan_sent_t;

    typedef struct {
      int at;
      int mask_at;
      int offer_at;
    } scan_ack_t;

    localparam int SCAN_ALTERNATE_STEPS = 12;

    int scan_sgis [2] = '{6, 9};

    scan_sent_t scan_sent [CORES][$];
    scan_ack_t scan_acks [CORES][$];
    int scan_request_at [CORES][$];
    int scan_requests_seen [CORES];
    int scan_offers_seen [CORES];
    bit scan_standing [CORES];
    int scan_standing_intid [CORES];
    int scan_last_shown [CORES];
    int scan_members;
    string scan_phase;
    int scan_worst_ack [5];
    int scan_worst_mask [5];
    int scan_samples;
    int scan_all_samples = 0;
    int scan_all_worst = 0;
    int scan_only = 0;

    function int scan_groups(int c, scan_request_e kind);
      case (kind)
        SCAN_OWN: return 1 << (c % 2);
        SCAN_OTHER: return 2 >> (c % 2);
        default: return 3;
      endcase
    endfunction

    function void scan_send(int c, scan_request_e kind, int intid = 0);
      scan_sent_t item;
      case (kind)
        SCAN_ACK: command(c, COMMAND_ACK, intid);
        SCAN_END: command(c, COMMAND_END);
        default: command(c, COMMAND_MASK, 31, scan_groups(c, kind));
      endcase
      item.kind = kind;
      item.intid = intid;
      scan_sent[c].push_back(item);
    endfunction

    function void scan_track(int c);
      scan_sent[c].delete();
      scan_acks[c].delete();
      scan_request_at[c].delete();
      scan_requests_seen[c] = requests_taken[c];
      scan_offers_seen[c] = offers_taken[c];
      scan_standing[c] = standing[c];
      scan_standing_intid[c] = standing_intid[c];
      scan_last_shown[c] = NEVER;
    endfunction

    function string scan_cores(int count);
      if (count == 1)
        return "1 core";
      return $sformatf("%0d cores", count);
    endfunction

    function void scan_timed(int c, int index);
      int cycles;
      string text;
      cycles = scan_acks[c][index].offer_at - scan_acks[c][index].at;
      scan_samples++;
      scan_all_samples++;
      if (cycles > scan_worst_ack[scan_members])
        scan_worst_ack[scan_members] = cycles;
      if (cycles > scan_all_worst)
        scan_all_worst = cycles;
      if (scan_acks[c][index].mask_at != NEVER && scan_acks[c][index].offer_at - scan_acks[c][index].mask_at > scan_worst_mask[scan_members])
        scan_worst_mask[scan_members] = scan_acks[c][index].offer_at - scan_acks[c][index].mask_at;
      if (cycles > OFFER_CYCLES) begin
        text = "";
        foreach (scan_request_at[c][i])
          text = {text, $sformatf(" %0d", scan_request_at[c][i] - scan_acks[c][index].at)};
        scan_phase_end();
        fail($sformatf("acknowledge bound, %s, %s of quad %0d: core %0d has its next offer %0d cycles after its acknowledge of the standing offer, more than %0d; its requests at the pin at%s",
                       scan_phase, scan_cores(scan_members), c / 4, c, cycles, OFFER_CYCLES, text));
      end
    endfunction

    // Called once a cycle, after the scoreboard. At most one request and one
    // offer message of the core can be new. An acknowledge is of the
    // standing offer as the scoreboard had it before the acknowledge's
    // cycle, and the offer that ends its measurement is read at the pin.
    function void scan_poll(int c);
      if (requests_taken[c] > scan_requests_seen[c] + 1 || offers_taken[c] > scan_offers_seen[c] + 1)
        fail($sformatf("%s: core %0d: two transfers in one cycle", scan_phase, c));

      if (requests_taken[c] > scan_requests_seen[c]) begin
        scan_sent_t item;
        int at;
        scan_requests_seen[c]++;
        if (scan_sent[c].size() == 0)
          fail($sformatf("%s: core %0d: a request taken that the run did not send", scan_phase, c));
        item = scan_sent[c].pop_front();
        at = last_request_time[c];
        scan_request_at[c].push_back(at);
        if (item.kind == SCAN_ACK && scan_standing[c] && scan_standing_intid[c] == item.intid) begin
          scan_ack_t ack;
          ack.at = at;
          ack.mask_at = NEVER;
          ack.offer_at = (scan_last_shown[c] > at) ? scan_last_shown[c] : NEVER;
          scan_acks[c].push_back(ack);
          if (ack.offer_at != NEVER)
            scan_timed(c, scan_acks[c].size() - 1);
        end
        if (item.kind <= SCAN_OTHER)
          foreach (scan_acks[c][i])
            if (scan_acks[c][i].offer_at == NEVER && scan_acks[c][i].mask_at == NEVER)
              scan_acks[c][i].mask_at = at;
      end
      scan_standing[c] = standing[c];
      scan_standing_intid[c] = standing_intid[c];

      // Each offer must pass a mirror state from the two cycles before it
      // was shown; an older decision shows in those cycles at most.
      if (offers_taken[c] > scan_offers_seen[c]) begin
        int vpe;
        logic [7:0] cfg;
        scan_offers_seen[c]++;
        vpe = model.core_vpe[c];
        cfg = model.config_cached[vpe][model.index_of(standing_intid[c])];
        if (!model.mirror_allowed_since(c, now - 1 - 2, cfg))
          fail($sformatf("%s: core %0d offered INTID %0d (priority %0d group %0d) at cycle %0d, eligible under no mirror state since cycle %0d (now mask %0d groups %02b APR %04h)",
                         scan_phase, c, standing_intid[c], cfg[7:3], cfg[1], now - 1, now - 3, model.core_mask[c], model.core_groups[c],
                         model.core_apr[c]));
      end

      if (pin_offer[c]) begin
        scan_last_shown[c] = now + 1;
        foreach (scan_acks[c][i])
          if (scan_acks[c][i].offer_at == NEVER) begin
            scan_acks[c][i].offer_at = now + 1;
            scan_timed(c, i);
          end
      end
    endfunction

    function bit scan_open(logic [3:0] members, int first);
      for (int k = 0; k < 4; k++)
        if (members[k]) begin
          if (scan_sent[first + k].size() > 0)
            return 1;
          foreach (scan_acks[first + k][i])
            if (scan_acks[first + k][i].offer_at == NEVER)
              return 1;
        end
      return 0;
    endfunction

    task scan_wait(logic [3:0] members, int first, string label);
      int start;
      start = now;
      while (scan_open(members, first)) begin
        step();
        for (int k = 0; k < 4; k++)
          if (members[k])
            scan_poll(first + k);
        if (now - start > 80)
          fail($sformatf("%s, cores %04b of quad %0d: no offer within 80 cycles of the pattern", label, members, first / 4));
      end
    endtask

    // Every member back to 8218 with both groups and APR zero, the ladder
    // and the SGIs below it pending again
    task scan_restore(logic [3:0] members, int first, string label);
      for (int k = 0; k < 4; k++) begin
        int c;
        c = first + k;
        if (!members[k])
          continue;
        wait_core_idle(c, 60);
        while (model.core_apr[c] != 0) begin
          command(c, COMMAND_END);
          wait_core_idle(c, 60);
        end
        if (model.core_groups[c] != 2'b11)
          command(c, COMMAND_MASK, 31, 2'b11);
        wait_core_idle(c, 60);
      end
      step(30);
      for (int k = 0; k < 4; k++) begin
        int vpe;
        if (!members[k])
          continue;
        vpe = model.core_vpe[first + k];
        if (!model.is_pending(vpe, GROUP_BEST - INTID_BASE))
          send_event(EVT_SET, vpe, GROUP_BEST, 0);
        for (int i = 0; i < 4; i++)
          if (!model.is_pending(vpe, ladder_intid(i) - INTID_BASE))
            send_event(EVT_SET, vpe, ladder_intid(i), 0);
`ifdef VRD_REVISION_FINAL
        foreach (scan_sgis[n])
          if (!model.sgi_pending[vpe][scan_sgis[n]])
            send_sgi(SGI_SET, vpe, scan_sgis[n]);
`endif
      end
      wait_events_sent();
      for (int k = 0; k < 4; k++)
        if (members[k])
          expect_standing(first + k, GROUP_BEST, 60, {label, ", 8218 again"});
      step(60);
    endtask

    // The pattern on every member in the same cycles. With own_ahead the
    // members enable only their own group well ahead of it.
    task scan_trial(logic [3:0] members, int first, scan_request_e kinds [$], int steps [$], bit own_ahead);
      string label;
      string text;
      label = $sformatf("%s, cores %04b of quad %0d", scan_phase, members, first / 4);
      scan_members = $countones(members);
      if (own_ahead) begin
        for (int k = 0; k < 4; k++)
          if (members[k])
            command(first + k, COMMAND_MASK, 31, scan_groups(first + k, SCAN_OWN));
        step(40);
      end
      for (int k = 0; k < 4; k++)
        if (members[k])
          scan_track(first + k);

      for (int s = steps[0]; s <= steps[$]; s++) begin
        foreach (kinds[i]) begin
          if (steps[i] != s)
            continue;
          for (int k = 0; k < 4; k++)
            if (members[k]) begin
              scan_send(first + k, kinds[i], GROUP_BEST);
              if (i == kinds.size() - 1)
                scan_send(first + k, SCAN_END);
            end
        end
        step();
        for (int k = 0; k < 4; k++)
          if (members[k])
            scan_poll(first + k);
      end
      scan_wait(members, first, label);

      // The offer after the end of interrupt is the best under the last mask
      text = "";
      for (int k = 0; k < 4; k++) begin
        int c;
        int best;
        logic [7:0] cfg;
        c = first + k;
        if (!members[k])
          continue;
        if (scan_acks[c].size() != 1)
          fail($sformatf("%s: core %0d: %0d acknowledges of the standing offer, expected 1", label, c, scan_acks[c].size()));
        if (!model.core_best(c, best, cfg))
          fail($sformatf("%s: core %0d: nothing eligible after the pattern", label, c));
        expect_standing(c, best, 4, {label, ", the best after the pattern"});
        text = {text, $sformatf(" core %0d requests at", c)};
        foreach (scan_request_at[c][i])
          text = {text, $sformatf(" %0d", scan_request_at[c][i] - scan_acks[c][0].at)};
        text = {text, $sformatf(", offer %0d after the acknowledge", scan_acks[c][0].offer_at - scan_acks[c][0].at)};
        if (scan_acks[c][0].mask_at != NEVER)
          text = {text, $sformatf(", %0d after the mask request behind it", scan_acks[c][0].offer_at - scan_acks[c][0].mask_at)};
        text = {text, ";"};
      end
      $display("%s:%s", label, text);
      scan_restore(members, first, label);
    endtask

    // Requests in every cycle: acknowledges in the even steps, group changes
    // in the odd ones. A step with no fresh offer standing sends an end of
    // interrupt in place of the acknowledge.
    task scan_alternating_trial(logic [3:0] members, int first);
      scan_request_e changes [4] = '{SCAN_OTHER, SCAN_BOTH, SCAN_OWN, SCAN_BOTH};
      int acked_offer [4];
      int origin;
      string label;
      string text;
      origin = now;
      label = $sformatf("%s, cores %04b of quad %0d", scan_phase, members, first / 4);
      scan_members = $countones(members);
      for (int k = 0; k < 4; k++)
        if (members[k]) begin
          scan_track(first + k);
          acked_offer[k] = -1;
        end

      for (int s = 0; s < SCAN_ALTERNATE_STEPS; s++) begin
        for (int k = 0; k < 4; k++) begin
          int c;
          c = first + k;
          if (!members[k])
            continue;
          if (s % 2)
            scan_send(c, changes[(s / 2) % 4]);
          else if (standing[c] && !pin_offer[c] && offers_taken[c] != acked_offer[k]) begin
            scan_send(c, SCAN_ACK, standing_intid[c]);
            acked_offer[k] = offers_taken[c];
          end
          else
            scan_send(c, SCAN_END);
        end
        step();
        for (int k = 0; k < 4; k++)
          if (members[k])
            scan_poll(first + k);
      end
      for (int k = 0; k < 4; k++)
        if (members[k])
          scan_send(first + k, SCAN_END);
      scan_wait(members, first, label);

      text = "";
      for (int k = 0; k < 4; k++) begin
        int c;
        c = first + k;
        if (!members[k])
          continue;
        text = {text, $sformatf(" core %0d requests at", c)};
        foreach (scan_request_at[c][i])
          text = {text, $sformatf(" %0d", scan_request_at[c][i] - origin)};
        foreach (scan_acks[c][i])
          text = {text, $sformatf(", acknowledge of the standing offer at %0d, offer %0d after it", scan_acks[c][i].at - origin,
                                  scan_acks[c][i].offer_at - scan_acks[c][i].at)};
        text = {text, ";"};
      end
      $display("%s:%s", label, text);
      scan_restore(members, first, label);
    endtask

    function void scan_phase_start(string name);
      scan_phase = name;
      scan_samples = 0;
      foreach (scan_worst_ack[i]) begin
        scan_worst_ack[i] = -1;
        scan_worst_mask[i] = -1;
      end
    endfunction

    function string scan_figures(int worst [5]);
      string text;
      text = "";
      for (int n = 1; n <= 4; n++) begin
        if (n > 1)
          text = {text, ", "};
        text = {text, scan_cores(n)};
        if (worst[n] < 0)
          text = {text, " none"};
        else
          text = {text, $sformatf(" %0d", worst[n])};
      end
      return text;
    endfunction

    function void scan_phase_end();
      $display("ack_mask_scan, %s: %0d acknowledges of the standing offer; worst cycles to the next offer from the acknowledge: %s; from the mask request behind it: %s",
               scan_phase, scan_samples, scan_figures(scan_worst_ack), scan_figures(scan_worst_mask));
    endfunction

    // Every set of cores of each quad, one core first and all four last
    task scan_sets(scan_request_e kinds [$], int steps [$], bit own_ahead);
      for (int quad = 0; quad < 4; quad++)
        for (int count = 1; count <= 4; count++)
          for (int members = 1; members < 16; members++)
            if ($countones(members) == count)
              scan_trial(members[3:0], 4 * quad, kinds, steps, own_ahead);
    endtask

    // +phase=N runs the N-th phase alone
    function bit scan_selected(int number);
      return scan_only == 0 || scan_only == number;
    endfunction

    task test_ack_mask_scan();
      watchdog_limit = 400_000;
      if (!$value$plusargs("phase=%d", scan_only))
        scan_only = 0;
      start_bench();
      for (int quad = 0; quad < 4; quad++) begin
        group_first = 4 * quad;
        group_setup();
      end

      if (scan_selected(1)) begin
        scan_phase_start("mask requests at -1 (own group) and +1 (both groups)");
        scan_sets('{SCAN_OWN, SCAN_ACK, SCAN_BOTH}, '{-1, 0, 1}, 0);
        scan_phase_end();
      end

      if (scan_selected(2)) begin
        scan_phase_start("mask request at -1 (own group) alone");
        scan_sets('{SCAN_OWN, SCAN_ACK}, '{-1, 0}, 0);
        scan_phase_end();
      end

      if (scan_selected(3)) begin
        scan_phase_start("mask request at -2 (own group) alone");
        scan_sets('{SCAN_OWN, SCAN_ACK}, '{-2, 0}, 0);
        scan_phase_end();
      end

      if (scan_selected(4)) begin
        scan_phase_start("mask request at +1 (both groups) alone");
        scan_sets('{SCAN_ACK, SCAN_BOTH}, '{0, 1}, 1);
        scan_phase_end();
      end

      if (scan_selected(5)) begin
        scan_phase_start("mask requests at -1 (own group) and +1 (other group only)");
        scan_sets('{SCAN_OWN, SCAN_ACK, SCAN_OTHER}, '{-1, 0, 1}, 0);
        scan_phase_end();
      end

      if (scan_selected(6)) begin
        scan_phase_start("acknowledges and group changes alternating");
        for (int quad = 0; quad < 4; quad++)
          for (int count = 1; count <= 4; count++)
            for (int members = 1; members < 16; members++)
              if ($countones(members) == count)
                scan_alternating_trial(members[3:0], 4 * quad);
        scan_phase_end();
      end

      $display("ack_mask_scan: next offer at most %0d cycles after an acknowledge of the standing offer, %0d acknowledges", scan_all_worst, scan_all_samples);
      finish_checks(1);
      pass();
    endtask

    // ---------------------------------------------------------------- memory order, doorbells, switch bound, reset entry

    // Set or clear, whichever changes the vLPI
    function int toggle_kind(int vpe, int intid);
      return model.is_pending(vpe, intid - INTID_BASE) ? EVT_CLEAR : EVT_SET;
    endfunction

    // A switch of core c with no other event, to find when the clean writes
    // each pending beat of the outgoing vPE, counted from the residency
    // request as the scoreboard takes it
    task clean_write_offsets(int c, int incoming, output int offsets [LINES / 8]);
      int outgoing;
      int written;
      int start;
      outgoing = model.core_vpe[c];
      written = pending_beats_written[outgoing];
      command(c, COMMAND_RESIDENCY, incoming, 1);
      wait_residency_taken(c);
      start = model.switch_request_time[c];
      for (int b = 0; b < LINES / 8; b++) begin
        while (pending_beats_written[outgoing] < written + b + 1) begin
          step();
          if (now - start > SWITCH_BUDGET + 4 * latency)
            fail($sformatf("the clean of vPE %0d wrote %0d pending beats, expected %0d",
                           outgoing, pending_beats_written[outgoing] - written, LINES / 8));
        end
        offsets[b] = now - start;
      end
      wait_switch(c);
      wait_memory_quiet();
    endtask

    // The outgoing vPE's lines change, then its core switches to incoming
    // and an event for the outgoing vPE is accepted at the given cycle after
    // the residency request. The event merges into the beat of intid once
    // the clean has written that beat, and its read must wait for the
    // write's response.
    task clean_merge_trial(int c, int incoming, int intid, int at, string what);
      int outgoing;
      int start;
      outgoing = model.core_vpe[c];
      for (int b = 2; b < LINES / 8; b++)
        event_now(toggle_kind(outgoing, INTID_BASE + 256 * b + 254), outgoing, INTID_BASE + 256 * b + 254, 0);
      step(20);
      command(c, COMMAND_RESIDENCY, incoming, 1);
      wait_residency_taken(c);
      start = model.switch_request_time[c];
      while (now < start + at)
        step();
      event_now(toggle_kind(outgoing, intid), outgoing, intid, 0);
      wait_switch(c);
      wait_memory_quiet();
      model.check_pending_image(outgoing, what);
    endtask

    // Core 0 switches between vPEs 1 and 2, with reads answered after 13
    // cycles and writes after 6 to 24. At each write latency an event for
    // the outgoing vPE in pending beat 2 or 3 is accepted from 8 cycles
    // before to 8 cycles after the clean's write of that beat. Some of these
    // latencies bring the response of an earlier clean write into the cycle
    // in which the next beat's write is prepared.
    task test_memory_order();
      int offsets [LINES / 8];
      int trials;
      watchdog_limit = 200_000;
      start_bench();
      for (int v = 1; v <= 2; v++) begin
        program_vpe(v, standard_entry(v, 0));
        fill_quiet_vpe(v);
      end
      core_manual_mode(0);
      make_resident(0, 1);
      step(60);

      // Unequal latencies, so the switch bound does not apply
      switch_timing = 0;
      latency = 13;
      trials = 0;
      for (int write = 6; write <= 24; write++) begin
        write_latency = write;
        clean_write_offsets(0, 3 - model.core_vpe[0], offsets);
        $display("write latency %0d: clean writes of the pending beats %0d, %0d, %0d and %0d cycles after the residency request",
                 write, offsets[0], offsets[1], offsets[2], offsets[3]);
        for (int beat = 2; beat < LINES / 8; beat++)
          for (int shift = -8; shift <= 8; shift += 4) begin
            clean_merge_trial(0, 3 - model.core_vpe[0], INTID_BASE + 256 * beat + 255, offsets[beat] + shift,
                              $sformatf("write latency %0d, event in beat %0d %0d cycles from the clean's write", write, beat, shift));
            trials++;
          end
      end
      $display("memory_order: %0d switches with an event merged around a clean write", trials);
      latency = 32;
      write_latency = -1;
      switch_timing = 1;
      finish_checks(1);
      pass();
    endtask

`ifdef VRD_REVISION_FINAL
    // One switch of core c, with an SGI event for the outgoing vPE accepted
    // at the given cycle after the residency request
    task save_merge_trial(int c, int at, string what);
      int outgoing;
      int n;
      int start;
      outgoing = model.core_vpe[c];
      n = at % SGIS;
      command(c, COMMAND_RESIDENCY, 3 - outgoing, 1);
      wait_residency_taken(c);
      start = model.switch_request_time[c];
      while (now < start + at)
        step();
      sgi_now(model.sgi_pending[outgoing][n] ? SGI_CLEAR : SGI_SET, outgoing, n);
      wait_switch(c);
      wait_memory_quiet();
      model.check_sgi_image(outgoing, $sformatf("%s, SGI %0d event %0d cycles after the residency request", what, n, at));
    endtask

    // As memory_order, for the SGI save beat. Saves are answered after 150
    // cycles and the pending beats after 3 to 6, at read latencies from 3 to
    // 11, and an SGI event for the outgoing vPE is accepted 10 to 100 cycles
    // after the residency request. Its merge must read the SGI beat only
    // after the save's response.
    task test_save_order();
      int times [6] = '{10, 40, 60, 70, 80, 100};
      int trials;
      watchdog_limit = 200_000;
      start_bench();
      for (int v = 1; v <= 2; v++) begin
        program_vpe(v, standard_entry(v, 0));
        fill_quiet_vpe(v);
        for (int n = 0; n < SGIS; n++)
          model.set_sgi_image(v, n, config_of(14, 1, 1), 0);
      end
      core_manual_mode(0);
      make_resident(0, 1);
      step(60);

      switch_timing = 0;
      sgi_write_latency = 150;
      trials = 0;
      for (int read = 3; read <= 11; read += 2)
        for (int write = 3; write <= 6; write++) begin
          latency = read;
          write_latency = write;
          $display("read latency %0d, write latency %0d, save answered after %0d", read, write, sgi_write_latency);
          foreach (times[i]) begin
            save_merge_trial(0, times[i], $sformatf("latencies %0d and %0d", read, write));
            trials++;
          end
        end
      $display("save_order: %0d switches with an SGI event for the outgoing vPE", trials);
      latency = 32;
      write_latency = -1;
      sgi_write_latency = -1;
      switch_timing = 1;
      finish_checks(1);
      pass();
    endtask

    // One round for vPE v, whose doorbell-sent bit is set: an SGI set of its
    // enabled SGI n accepted lead cycles ahead of the residency request that
    // brings v onto core c (behind it when lead is negative). The set raises
    // no doorbell, the sent bit reads clear while v is resident, also after
    // a switch of v back to itself, and the switch out rings for the vLPI
    // that stays pending.
    task doorbell_round(int c, int v, int n, int lead);
      int count;
      int accepted;
      logic [63:0] entry;
      count = doorbells_of[v];
      $display("doorbell_once: SGI %0d set about %0d cycles ahead of the residency request", n, lead);
      if (lead > 0) begin
        sgi_now(SGI_SET, v, n);
        step(lead);
      end
      command(c, COMMAND_RESIDENCY, v, 1);
      wait_residency_taken(c);
      if (lead <= 0) begin
        step(-lead);
        sgi_now(SGI_SET, v, n);
      end
      accepted = model.last_event[v];
      wait_switch(c);
      wait_memory_quiet();
      if (doorbells_of[v] != count)
        fail($sformatf("vPE %0d: doorbell for an SGI set %0d cycles before its residency request, with its doorbell-sent bit set",
                       v, model.switch_request_time[c] - accepted));
      read_entry(v, entry);
      wait_no_active(c);
      make_resident(c, v);
      read_entry(v, entry);
      wait_no_active(c);
      step(20);
      switch_core(c, 0, 0);
      expect_doorbell(v, count + 1, SWITCH_BUDGET + latency + 400, $sformatf("vPE %0d switched out with a pending vLPI", v));
      wait_switch(c);
      wait_memory_quiet();
    endtask

    // vPE 40 rings once for a set while away. It keeps a pending vLPI at
    // priority 31, which no mask lets through, so every switch out of it
    // rings again and leaves its sent bit set for the next round.
    task test_doorbell_once();
      int v;
      watchdog_limit = 200_000;
      v = 40;
      start_bench();
      program_vpe(v, standard_entry(v, 1));
      fill_quiet_vpe(v);
      model.set_config_image(v, 300, config_of(31, 0, 1));
      model.set_pending_image(v, 300, 1);
      for (int n = 0; n < SGIS; n++)
        model.set_sgi_image(v, n, config_of(4, 0, 1), 0);
      core_auto_mode(0, 0, 3, 0, 24);
      event_now(EVT_SET, v, INTID_BASE + 5, 0);
      expect_doorbell(v, 1, 200 + 4 * latency, "set-pending for vPE 40 away");
      wait_memory_quiet();
      for (int lead = 44; lead >= -6; lead -= 2)
        doorbell_round(0, v, (lead + 16) % SGIS, lead);
      $display("doorbell_once: %0d doorbells for vPE %0d in 26 rounds", doorbells_of[v], v);
      finish_checks(1);
      pass();
    endtask
`else
    task skip(string reason);
      $display("BENCH SKIP %s: %s", test_name, reason);
      $finish;
    endtask

    task test_save_order();
      skip("the base revision has no SGI save beat");
    endtask

    task test_doorbell_once();
      skip("the base revision has no virtual SGIs");
    endtask
`endif

    // A set pending for vPE W away opens a merge of its pending beat, and
    // a residency request for W follows the merge's read by offset cycles.
    // The switch must still end within the bound.
    task switch_behind_merge_trial(int c, int away, int intid, int offset);
      int reads_before;
      int start;
      reads_before = pending_beats_read[away];
      event_now(EVT_SET, away, intid, 0);
      start = now;
      while (pending_beats_read[away] == reads_before) begin
        step();
        if (now - start > 100 + 2 * latency)
          fail($sformatf("no merge read of the pending beat of vPE %0d after a set of INTID %0d", away, intid));
      end
      step(offset);
      switch_core(c, away, 1);
      expect_switch_budget(c, $sformatf("latency %0d, residency request %0d cycles behind the merge read", latency, offset));
      wait_switch(c);
      wait_memory_quiet();
    endtask

    task test_switch_behind_merge();
      int trials;
      int latencies [2] = '{200, 300};
      watchdog_limit = 200_000;
      start_bench();
      for (int v = 1; v <= 2; v++) begin
        program_vpe(v, standard_entry(v, 0));
        fill_quiet_vpe(v);
      end
      core_manual_mode(0);
      make_resident(0, 1);
      step(60);
      trials = 0;
      foreach (latencies[i]) begin
        latency = latencies[i];
        for (int offset = 0; offset <= 20; offset += (i == 0) ? 1 : 5) begin
          switch_behind_merge_trial(0, 3 - model.core_vpe[0], INTID_BASE + 37 * trials + 1, offset);
          trials++;
        end
      end
      $display("switch_behind_merge: %0d switches behind a merge read", trials);
      latency = 32;
      finish_checks(1);
      pass();
    endtask

    // Cores 0 to 3 hold offers that they never take and present a request in
    // each of the cycles around the fall of mesh_rst_n, which comes at
    // different points of the cycle. The scoreboard checks the pins from the
    // fourth edge and every transfer after it.
    task test_reset_entry();
      watchdog_limit = 200_000;
      start_bench();
      for (int v = 0; v < 4; v++) begin
        program_vpe(v, standard_entry(v, 0));
        fill_quiet_vpe(v);
      end
      for (int trial = 0; trial < 12; trial++) begin
        real phase;
        for (int c = 0; c < 4; c++) begin
          core_manual_mode(c);
          core_ready_mode[c] = 0;
          make_resident(c, c);
        end
        for (int c = 0; c < 4; c++)
          expect_standing(c, INTID_BASE + VLPIS - 1, 60, "offer before the mesh reset");

        // A better vLPI, whose offer waits at the pin
        for (int c = 0; c < 4; c++) begin
          core_ready_mode[c] = 2;
          event_now(EVT_CONFIGURE, c, INTID_BASE + 10, config_of(2, 0, 1));
          event_now(EVT_SET, c, INTID_BASE + 10, 0);
        end
        step(20);
        phase = period_ns * (trial % 3) / 4.0;
        for (int k = 0; k < 8; k++) begin
          command(k % 4, COMMAND_MASK, 31, 3);
          if (k == trial / 3 + 2) begin
            #(phase);
            mesh_reset_assert();
          end
          step();
        end
        step(30);
        mesh_reset_release();
        wait_event_ready(RESET_READY_LIMIT);
        wait_ring_after_mesh_reset();
        for (int c = 0; c < 4; c++)
          core_commands[c].delete();
        wait_cores_settled(400);
        reload_table();
      end
      for (int c = 0; c < 4; c++)
        core_ready_mode[c] = 0;
      finish_checks(1);
      pass();
    endtask

    // ---------------------------------------------------------------- main

    task run();
      int unsigned seed;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("latency=%d", latency))
        latency = 32;
      if (!$value$plusargs("quad=%d", quad_choice))
        quad_choice = -1;
      verbose = $test$plusargs("verbose");
      if ($value$plusargs("seed=%d", seed))
        random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
      if (!$value$plusargs("wait_scale=%d", wait_scale))
        wait_scale = 1;
      if (!$value$plusargs("trace_core=%d", trace_core))
        trace_core = -1;
      if (!$value$plusargs("trace_vpe=%d", trace_vpe))
        trace_vpe = -1;
      model = new;
      model.init();
      foreach (poisoned[v])
        poisoned[v] = 0;
      foreach (software_table[v])
        software_table[v] = '0;
      foreach (recent_next[v]) begin
        recent_next[v] = 0;
        for (int i = 0; i < 8; i++)
          recent[v][i] = 0;
      end
      foreach (core_slot[c])
        core_slot[c] = -100;
      for (int c = 0; c < CORES; c++) begin
        core_auto[c] = 0;
        core_ready_mode[c] = 0;
        core_default_mask[c] = 31;
        core_default_groups[c] = 2'b11;
      end
      case (test_name)
        "workload": test_workload();
        "idle": test_idle();
        "reset_mesh": test_reset_mesh();
        "reset_ring": test_reset_ring();
        "redecide": test_redecide();
        "switch_context": test_switch_context();
        "switch_race": test_switch_race();
        "switch_latency": test_switch_latency();
        "backpressure": test_backpressure();
        "core_rate": test_core_rate();
        "range": test_range();
        "request_stream": test_request_stream();
        "group_enable_scan": test_group_enable_scan();
        "no_vpe_offer": test_no_vpe_offer();
        "crossed_reoffer": test_crossed_reoffer();
        "crossed_ack_quad": test_crossed_ack_quad();
        "ack_bound_busy": test_ack_bound_busy();
        "ack_repeat": test_ack_repeat();
        "ack_repeat_crossed": test_ack_repeat_crossed();
        "ack_mask_scan": test_ack_mask_scan();
        "memory_order": test_memory_order();
        "save_order": test_save_order();
        "doorbell_once": test_doorbell_once();
        "switch_behind_merge": test_switch_behind_merge();
        "reset_entry": test_reset_entry();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

endpackage
