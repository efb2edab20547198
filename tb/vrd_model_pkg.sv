// Reference model of the redistributor cluster as seen at its pins
package vrd_model_pkg;
  import vrd_pkg::*;

  localparam int VLPIS = 32 * LINES;

  // SGI n of a vPE is item VLPIS + n in the per-vLPI arrays (final revision)
  localparam int SGIS = 16;
  localparam int ITEMS = VLPIS + SGIS;
  localparam int NEVER = -1000000;

  // Windows for requests and events that are still in flight inside the
  // cluster. An offer is judged against any state the pins have shown within
  // the window, because the pins cannot show when a queued event is applied.
  localparam int EVENT_WINDOW = 96;
  localparam int MIRROR_WINDOW = 16;
  localparam int HISTORY = 16;

  // An event accepted this long after a residency request is surely behind
  // the start fence, so the outgoing vPE is then non-resident for it
  localparam int FENCE_WINDOW = 16;

  // Path of an event from the pin to its core. It reaches a west quad's port
  // two cycles after its transfer (the router's input and output registers)
  // and an east quad's port one cycle later. With its queue empty it is taken
  // within TAKE_LIMIT cycles of the pin, and a backed-up queue gives up one
  // event per TAKE_GAP cycles. An acknowledge transferred LINE_WINDOW cycles
  // after the take finds the event on the line, since the write comes in the
  // cycle after the take.
  localparam int PORT_HOPS = 2;
  localparam int TAKE_LIMIT = 16;
  localparam int TAKE_GAP = 4;
  localparam int LINE_WINDOW = 2;

  // Run state
  int now = 0;
  bit failed = 0;
  int latency = 32;
  int revision = 0;
  bit verbose = 0;
  int trace_core = -1;
  int trace_vpe = -1;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL at cycle %0d: %s", now, message);
    failed = 1;
    $finish;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  typedef enum int {AWAY, ARRIVING, RESIDENT, LEAVING} place_e;
  typedef enum int {SENT_CLEAR, SENT_SET, SENT_UNKNOWN} sent_e;
  typedef enum int {EVENT_DROPPED, EVENT_CORE, EVENT_MEMORY, EVENT_IGNORED} event_result_e;
  typedef enum int {ACK_AFTER_SET, ACK_BEFORE_SET, ACK_ORDER_OPEN} ack_order_e;

  // An event for a resident or switching vPE, with the first cycle it can
  // reach its quad and the last cycle its core can take it. One that meets a
  // switch of its core waits for the switch, so it gets its last cycle only
  // once the pins show the end.
  class routed_event;
    int vpe;
    int kind;
    int index;
    int accepted;
    int earliest;
    int latest = NEVER;
    bit held;
    bit raised;
    bit on_line;
  endclass

  class vrd_model;

    // vPE table as programmed over the ring
    vpe_entry_t table_entry [VPES];
    logic [7:0] table_index_register;
    logic [31:0] table_low_register;
    logic [31:0] table_high_register;

    // Where each vPE lives
    place_e place [VPES];
    int place_core [VPES];

    // vLPI state: pending is one bit per vLPI wherever it is held; the
    // configuration is the memory image while away and the cached copy on a core
    logic [31:0] pending [VPES][LINES];
    logic [7:0] config_memory [VPES][VLPIS];
    logic [7:0] config_cached [VPES][ITEMS];
    logic [7:0] config_before [VPES][ITEMS];
    int config_changed [VPES][ITEMS];
    int pending_rose [VPES][ITEMS];
    int pending_fell [VPES][ITEMS];
    int acked [VPES][ITEMS];

    // SGIs of each vPE, wherever it lives (final revision). The pending bit
    // and configuration sit in the item arrays above; the active bit is the
    // SGI's own. A vPE's SGIs travel with it through the save beat.
    logic [15:0] sgi_pending [VPES];
    logic [15:0] sgi_active [VPES];
    int sgi_active_rose [VPES][SGIS];
    int sgi_active_fell [VPES][SGIS];
    int sgi_drops;
    int sgi_engine_events;

    // Events between the pin and the line. A set pending that may have
    // reached its line after an acknowledge leaves the vLPI unsure until the
    // pins show which order the cluster took.
    routed_event latest_set [int];
    int line_clear_by [int];
    routed_event held [CORES][$];
    int queue_latest [CORES];
    bit unsure [VPES][ITEMS];
    int ack_orders [3] = '{0, 0, 0};
    int offered [VPES][ITEMS];
    int last_event [VPES];

    // Doorbell bookkeeping: must is a doorbell the cluster owes, may one it is
    // allowed to send because the pins cannot tell which side of a switch the
    // trigger fell on
    sent_e doorbell_sent [VPES];
    bit doorbell_must [VPES];
    bit doorbell_may [VPES];
    bit doorbell_from_clean [VPES];
    bit doorbell_set_away [VPES];
    int doorbell_must_time [VPES];
    int doorbell_rung [VPES];
    int table_written [VPES];

    // Priority mirror of each core
    bit core_has_vpe [CORES];
    int core_vpe [CORES];
    logic [4:0] core_mask [CORES];
    logic [1:0] core_groups [CORES];
    logic [15:0] core_apr [CORES];
    int history_length [CORES];
    int history_time [CORES][HISTORY];
    logic [4:0] history_mask [CORES][HISTORY];
    logic [1:0] history_groups [CORES][HISTORY];
    logic [15:0] history_apr [CORES][HISTORY];

    // Switches
    bit core_switching [CORES];
    bit core_restored [CORES];
    int switch_request_time [CORES];
    int switch_restore_time [CORES];
    int switch_end_time [CORES];
    bit switch_has_old [CORES];
    int switch_old_vpe [CORES];

    // Counters behind the registers
    longint range_drops;
    int axi_errors;
    bit tag_errors_known;

    // Memory image, one 256-bit beat per entry keyed by address / 32
    logic [255:0] memory_beats [longint];
    int area_owner [longint];

    // ---------------------------------------------------------------- basics

    function int key_of(int vpe, int index);
      return vpe * ITEMS + index;
    endfunction

    function bit sgi_taken();
      return revision != 0;
    endfunction

    function bit is_sgi(int index);
      return index >= VLPIS;
    endfunction

    function int index_of(int intid);
      return (intid >= 0 && intid < SGIS) ? VLPIS + intid : intid - INTID_BASE;
    endfunction

    function int intid_of(int index);
      return is_sgi(index) ? index - VLPIS : INTID_BASE + index;
    endfunction

    // INTID that an offer or a request may name on this revision
    function bit known_intid(int intid);
      return (intid >= INTID_BASE && intid < INTID_BASE + VLPIS) || (sgi_taken() && intid >= 0 && intid < SGIS);
    endfunction

    function int running_priority(logic [15:0] apr);
      for (int i = 0; i < 16; i++)
        if (apr[i])
          return i;
      return 16;
    endfunction

    function bit passes(logic [4:0] mask, logic [1:0] groups, logic [15:0] apr, logic [7:0] config_byte);
      int prio;
      prio = config_byte[7:3];
      if (!config_byte[0])
        return 0;
      if (!groups[config_byte[1]])
        return 0;
      if (prio >= mask)
        return 0;
      return (prio >> 1) < running_priority(apr);
    endfunction

    function bit is_pending(int vpe, int index);
      if (is_sgi(index))
        return sgi_pending[vpe][index - VLPIS];
      return pending[vpe][index / 32][index % 32];
    endfunction

    function void write_pending(int vpe, int index, bit value);
      if (is_sgi(index))
        sgi_pending[vpe][index - VLPIS] = value;
      else
        pending[vpe][index / 32][index % 32] = value;
    endfunction

    function bit is_active(int vpe, int index);
      return is_sgi(index) && sgi_active[vpe][index - VLPIS];
    endfunction

    // Pending and not active, so the configuration and mirror decide
    function bit sgi_ready(int vpe, int n, bit sure_only = 0);
      return sgi_pending[vpe][n] && !sgi_active[vpe][n] && !(sure_only && unsure[vpe][VLPIS + n]);
    endfunction

    function longint area_address(int vpe);
      return longint'({table_entry[vpe].base, 12'h000});
    endfunction

    function void init();
      foreach (table_entry[v]) begin
        table_entry[v] = '0;
        place[v] = AWAY;
        place_core[v] = -1;
        last_event[v] = NEVER;
        doorbell_sent[v] = SENT_CLEAR;
        doorbell_must[v] = 0;
        doorbell_may[v] = 0;
        doorbell_from_clean[v] = 0;
        doorbell_set_away[v] = 0;
        doorbell_must_time[v] = NEVER;
        doorbell_rung[v] = NEVER;
        table_written[v] = NEVER;
        for (int l = 0; l < LINES; l++)
          pending[v][l] = '0;
        for (int x = 0; x < VLPIS; x++) begin
          config_memory[v][x] = '0;
          config_cached[v][x] = '0;
          config_before[v][x] = '0;
          config_changed[v][x] = NEVER;
          pending_rose[v][x] = NEVER;
          pending_fell[v][x] = NEVER;
          acked[v][x] = NEVER;
          unsure[v][x] = 0;
          offered[v][x] = NEVER;
        end
        for (int x = VLPIS; x < ITEMS; x++) begin
          config_changed[v][x] = NEVER;
          pending_rose[v][x] = NEVER;
          pending_fell[v][x] = NEVER;
          acked[v][x] = NEVER;
          unsure[v][x] = 0;
          offered[v][x] = NEVER;
        end
        sgi_image(v, '0);
      end
      sgi_drops = 0;
      sgi_engine_events = 0;
      for (int c = 0; c < CORES; c++) begin
        core_has_vpe[c] = 0;
        core_vpe[c] = -1;
        core_switching[c] = 0;
        core_restored[c] = 1;
        switch_request_time[c] = NEVER;
        switch_restore_time[c] = NEVER;
        switch_end_time[c] = NEVER;
        switch_has_old[c] = 0;
        switch_old_vpe[c] = -1;
        reset_mirror(c);
      end
      table_index_register = '0;
      table_low_register = '0;
      table_high_register = '0;
      range_drops = 0;
      axi_errors = 0;
      tag_errors_known = 1;
      drop_routes();
    endfunction

    // ---------------------------------------------------------------- SGI state

    // The vPE's SGIs become those of a save beat, as after a restore from
    // memory; a zero beat is a vPE with no SGI state
    function void sgi_image(int vpe, logic [255:0] beat);
      for (int n = 0; n < SGIS; n++) begin
        logic [7:0] byte_value;
        byte_value = beat[n * 8 +: 8];
        if (sgi_pending[vpe][n] && !byte_value[2])
          pending_fell[vpe][VLPIS + n] = now;
        if (!sgi_pending[vpe][n] && byte_value[2])
          pending_rose[vpe][VLPIS + n] = now;
        if (sgi_active[vpe][n] && !beat[128 + n])
          sgi_active_fell[vpe][n] = now;
        if (!sgi_active[vpe][n] && beat[128 + n])
          sgi_active_rose[vpe][n] = now;
        sgi_pending[vpe][n] = byte_value[2];
        sgi_active[vpe][n] = beat[128 + n];
        config_before[vpe][VLPIS + n] = config_cached[vpe][VLPIS + n];
        config_cached[vpe][VLPIS + n] = byte_value & 8'hFB;
        unsure[vpe][VLPIS + n] = 0;
      end
    endfunction

    // Save beat of the vPE as the model holds its SGIs: bytes 0 to 15 in the
    // row-byte layout, bytes 16 and 17 the active bits, the rest zero
    function logic [255:0] sgi_beat(int vpe);
      logic [255:0] beat;
      beat = '0;
      for (int n = 0; n < SGIS; n++) begin
        beat[n * 8 +: 8] = config_cached[vpe][VLPIS + n] & 8'hFB;
        beat[n * 8 + 2] = sgi_pending[vpe][n];
        beat[128 + n] = sgi_active[vpe][n];
      end
      return beat;
    endfunction

    function longint sgi_address(int vpe);
      return area_address(vpe) + longint'(AREA_SGI);
    endfunction

    // Software writes a vPE's SGI beat before its first residency
    function void set_sgi_image(int vpe, int n, logic [7:0] config_byte, bit pending_bit, bit active_bit = 0);
      logic [255:0] beat;
      beat = memory_read(sgi_address(vpe));
      beat[n * 8 +: 8] = config_byte & 8'hFB;
      beat[n * 8 + 2] = pending_bit;
      beat[128 + n] = active_bit;
      memory_write(sgi_address(vpe), beat, '1);
      sgi_image(vpe, beat);
    endfunction

    function bit sgi_candidate(int vpe, int n);
      return sgi_pending[vpe][n] && config_cached[vpe][VLPIS + n][0];
    endfunction

    function void check_sgi_image(int vpe, string where);
      logic [255:0] seen;
      logic [255:0] expected;
      seen = memory_read(sgi_address(vpe));
      expected = sgi_beat(vpe);
      for (int n = 0; n < SGIS; n++)
        if (unsure[vpe][VLPIS + n]) begin
          settle(vpe, VLPIS + n, seen[n * 8 + 2]);
          expected[n * 8 + 2] = seen[n * 8 + 2];
        end
      for (int n = 0; n < SGIS; n++)
        if (seen[n * 8 +: 8] != expected[n * 8 +: 8] || seen[128 + n] != expected[128 + n])
          fail($sformatf("%s: SGI %0d of vPE %0d in its save beat is byte %02h active %0d, expected byte %02h active %0d",
                         where, n, vpe, seen[n * 8 +: 8], seen[128 + n], expected[n * 8 +: 8], expected[128 + n]));
      if (seen[255:144] != 0)
        fail($sformatf("%s: save beat of vPE %0d has reserved bytes %028h", where, vpe, seen[255:144]));
    endfunction

    // ---------------------------------------------------------------- mirror

    function void history_push(int c);
      if (history_length[c] == HISTORY) begin
        for (int i = 1; i < HISTORY; i++) begin
          history_time[c][i - 1] = history_time[c][i];
          history_mask[c][i - 1] = history_mask[c][i];
          history_groups[c][i - 1] = history_groups[c][i];
          history_apr[c][i - 1] = history_apr[c][i];
        end
        history_length[c]--;
      end
      history_time[c][history_length[c]] = now;
      history_mask[c][history_length[c]] = core_mask[c];
      history_groups[c][history_length[c]] = core_groups[c];
      history_apr[c][history_length[c]] = core_apr[c];
      history_length[c]++;
    endfunction

    function void reset_mirror(int c);
      core_mask[c] = '0;
      core_groups[c] = '0;
      core_apr[c] = '0;
      history_length[c] = 0;
      history_push(c);
    endfunction

    // Any mirror state shown since start lets this configuration through
    function bit mirror_allowed_since(int c, int start, logic [7:0] config_byte);
      for (int i = 0; i < history_length[c]; i++) begin
        bit overlaps;
        overlaps = (i == history_length[c] - 1) || (history_time[c][i + 1] > start);
        if (overlaps && passes(history_mask[c][i], history_groups[c][i], history_apr[c][i], config_byte))
          return 1;
      end
      return 0;
    endfunction

    // Every mirror state shown since start lets this configuration through
    function bit mirror_allowed_throughout(int c, int start, logic [7:0] config_byte);
      for (int i = 0; i < history_length[c]; i++) begin
        bit overlaps;
        overlaps = (i == history_length[c] - 1) || (history_time[c][i + 1] > start);
        if (overlaps && !passes(history_mask[c][i], history_groups[c][i], history_apr[c][i], config_byte))
          return 0;
      end
      return 1;
    endfunction

    // An SGI that has been eligible for the last settle cycles and ranks
    // ahead of the offered INTID, or -1. SGIs rank ahead of vLPIs of equal
    // priority, and among themselves by number.
    function int sgi_ahead(int c, int intid, int prio, int shown, int settle_cycles);
      int vpe;
      if (!sgi_taken() || !core_has_vpe[c] || core_switching[c] || switch_end_time[c] >= shown - settle_cycles)
        return -1;
      vpe = core_vpe[c];
      for (int n = 0; n < SGIS; n++) begin
        int index;
        logic [7:0] cfg;
        index = VLPIS + n;
        cfg = config_cached[vpe][index];
        if (!sgi_ready(vpe, n, 1) || n == intid)
          continue;
        if (pending_rose[vpe][index] >= shown - settle_cycles || config_changed[vpe][index] >= shown - settle_cycles ||
            acked[vpe][index] >= shown - settle_cycles || sgi_active_fell[vpe][n] >= shown - settle_cycles)
          continue;
        if (!mirror_allowed_throughout(c, shown - settle_cycles, cfg))
          continue;
        if (cfg[7:3] < prio || (cfg[7:3] == prio && n < intid))
          return n;
      end
      return -1;
    endfunction

    // ---------------------------------------------------------------- best candidate

    function bit best_of(int vpe, logic [4:0] mask, logic [1:0] groups, logic [15:0] apr,
                                   output int intid, output logic [7:0] config_byte, input bit sure_only = 0);
      bit found;
      int best_prio;
      found = 0;
      best_prio = 99;
      intid = 0;
      config_byte = '0;

      // SGIs go first, so a vLPI must be strictly better to win
      if (sgi_taken())
        for (int n = 0; n < SGIS; n++) begin
          logic [7:0] cfg;
          cfg = config_cached[vpe][VLPIS + n];
          if (sgi_ready(vpe, n, sure_only) && passes(mask, groups, apr, cfg) && cfg[7:3] < best_prio) begin
            found = 1;
            best_prio = cfg[7:3];
            intid = n;
            config_byte = cfg;
          end
        end

      for (int l = 0; l < LINES; l++) begin
        if (pending[vpe][l] != 0) begin
          for (int s = 0; s < 32; s++) begin
            if (pending[vpe][l][s] && !(sure_only && unsure[vpe][l * 32 + s])) begin
              logic [7:0] cfg;
              cfg = config_cached[vpe][l * 32 + s];
              if (passes(mask, groups, apr, cfg) && cfg[7:3] < best_prio) begin
                found = 1;
                best_prio = cfg[7:3];
                intid = INTID_BASE + l * 32 + s;
                config_byte = cfg;
              end
            end
          end
        end
      end
      return found;
    endfunction

    function bit core_best(int c, output int intid, output logic [7:0] config_byte, input bit sure_only = 0);
      intid = 0;
      config_byte = '0;
      if (!core_has_vpe[c])
        return 0;
      return best_of(core_vpe[c], core_mask[c], core_groups[c], core_apr[c], intid, config_byte, sure_only);
    endfunction

    function bit any_enabled_pending(int vpe, bit sure_only = 0);
      if (sgi_taken())
        for (int n = 0; n < SGIS; n++)
          if (sgi_candidate(vpe, n) && !(sure_only && unsure[vpe][VLPIS + n]))
            return 1;
      for (int l = 0; l < LINES; l++)
        if (pending[vpe][l] != 0)
          for (int s = 0; s < 32; s++)
            if (pending[vpe][l][s] && config_cached[vpe][l * 32 + s][0] && !(sure_only && unsure[vpe][l * 32 + s]))
              return 1;
      return 0;
    endfunction

    // The pins have shown whether an unsure vLPI stayed pending
    function void settle(int vpe, int index, bit still_pending);
      if (!unsure[vpe][index])
        return;
      unsure[vpe][index] = 0;
      if (!still_pending)
        clear_pending(vpe, index);
    endfunction

    // ---------------------------------------------------------------- pending bits

    function void set_pending(int vpe, int index);
      if (!is_pending(vpe, index)) begin
        write_pending(vpe, index, 1'b1);
        pending_rose[vpe][index] = now;
      end
    endfunction

    function void clear_pending(int vpe, int index, int line_cleared = now + LINE_WINDOW + 1);
      if (is_pending(vpe, index)) begin
        write_pending(vpe, index, 1'b0);
        pending_fell[vpe][index] = now;
      end
      line_clear_by[key_of(vpe, index)] = line_cleared;
    endfunction

    // Pending at some cycle from start until now
    function bit pending_since(int vpe, int index, int start);
      return is_pending(vpe, index) || (pending_fell[vpe][index] >= start);
    endfunction

    // ---------------------------------------------------------------- doorbells

    function string place_name(int vpe);
      case (place[vpe])
        AWAY: return "away";
        ARRIVING: return $sformatf("switching in on core %0d", place_core[vpe]);
        RESIDENT: return $sformatf("resident on core %0d", place_core[vpe]);
        default: return $sformatf("switching out of core %0d", place_core[vpe]);
      endcase
    endfunction

    function void doorbell_trigger(int vpe, bit sure);
      if (vpe == trace_vpe)
        $display("%0d doorbell trigger vPE %0d sure %0d sent %0d must %0d may %0d", now, vpe, sure, doorbell_sent[vpe], doorbell_must[vpe], doorbell_may[vpe]);
      if (!table_entry[vpe].doorbell_enable)
        return;
      case (doorbell_sent[vpe])
        SENT_SET: ;
        SENT_UNKNOWN: doorbell_may[vpe] = 1;
        default: begin
          if (sure) begin
            if (!doorbell_must[vpe]) begin
              doorbell_must[vpe] = 1;
              doorbell_must_time[vpe] = now;
            end
          end
          else
            doorbell_may[vpe] = 1;
        end
      endcase
    endfunction

    function void doorbell_seen(logic [31:0] data);
      int vpe;
      vpe_entry_t entry;
      vpe = data[23:16];
      entry = table_entry[vpe];
      if (vpe == trace_vpe)
        $display("%0d doorbell seen vPE %0d sent %0d must %0d may %0d", now, vpe, doorbell_sent[vpe], doorbell_must[vpe], doorbell_may[vpe]);
      if (data[31:28] != 0)
        fail($sformatf("doorbell %08h has bits 31:28 set", data));
      if (doorbell_rung[vpe] != NEVER)
        fail($sformatf("second doorbell for vPE %0d before it was resident again, the first at cycle %0d (vPE %s)",
                       vpe, doorbell_rung[vpe], place_name(vpe)));
      doorbell_rung[vpe] = now;
      if (!entry.valid || !entry.doorbell_enable)
        fail($sformatf("doorbell for vPE %0d, whose doorbell is not enabled", vpe));
      if (data[15:0] != entry.doorbell_id || data[27:24] != entry.home)
        fail($sformatf("doorbell for vPE %0d carries ID %04h home %0d, expected ID %04h home %0d",
                       vpe, data[15:0], data[27:24], entry.doorbell_id, entry.home));
      if (!doorbell_must[vpe] && !doorbell_may[vpe])
        fail($sformatf("doorbell for vPE %0d without a set-pending or a candidate since its last doorbell or residency", vpe));
      doorbell_must[vpe] = 0;
      doorbell_may[vpe] = 0;
      doorbell_from_clean[vpe] = 0;
      doorbell_sent[vpe] = (place[vpe] == AWAY || place[vpe] == LEAVING) ? SENT_SET : SENT_UNKNOWN;
    endfunction

    // ---------------------------------------------------------------- events


    function event_result_e apply_event(logic [63:0] data);
      int kind;
      int intid;
      int vpe;
      int index;
      logic [7:0] config_byte;
      routed_event item;
      kind = data[EVT_KIND_LSB +: 2];
      intid = data[EVT_INTID_LSB +: 16];
      vpe = data[EVT_VPE_LSB +: 8];
      config_byte = data[EVT_CONFIG_LSB +: 8];

      if (kind == EVT_SGI && sgi_taken())
        return apply_sgi_event(data);

      // Range check; the base revision takes no SGI
      if (kind == EVT_SGI || intid < INTID_BASE || intid >= INTID_BASE + VLPIS) begin
        range_drops++;
        return EVENT_DROPPED;
      end
      index = intid - INTID_BASE;
      last_event[vpe] = now;

      if (kind == EVT_SET || kind == EVT_CLEAR)
        unsure[vpe][index] = 0;
      if (place[vpe] == AWAY) begin
        if (!table_entry[vpe].valid) begin
          range_drops++;
          return EVENT_DROPPED;
        end
        if (kind == EVT_SET)
          latest_set.delete(key_of(vpe, index));
        case (kind)
          EVT_SET: begin
            set_pending(vpe, index);
            doorbell_trigger(vpe, 1);
            doorbell_set_away[vpe] = 1;
          end
          EVT_CLEAR: clear_pending(vpe, index);
          default: return EVENT_IGNORED;
        endcase
        return EVENT_MEMORY;
      end

      item = route(vpe, kind, index);
      if (kind == EVT_SET) begin
        latest_set[key_of(vpe, index)] = item;
        item.raised = !is_pending(vpe, index) && (!line_clear_by.exists(key_of(vpe, index)) || line_clear_by[key_of(vpe, index)] <= now);
      end

      case (kind)
        EVT_SET: begin
          set_pending(vpe, index);
          if (place[vpe] == LEAVING && now > switch_request_time[place_core[vpe]] + FENCE_WINDOW) begin
            doorbell_trigger(vpe, 1);
            doorbell_set_away[vpe] = 1;
          end
          else if (place[vpe] != RESIDENT)
            doorbell_trigger(vpe, 0);
        end
        EVT_CLEAR: begin
          // A clear that waits on a switch has no bound until the switch
          // ends, so the line is not taken as clear for a later set
          clear_pending(vpe, index, item.held ? -NEVER : item.latest + LINE_WINDOW + 1);
          if (place[vpe] == LEAVING && doorbell_from_clean[vpe] && doorbell_must[vpe]) begin
            doorbell_must[vpe] = 0;
            doorbell_from_clean[vpe] = 0;
            doorbell_may[vpe] = 1;
          end
        end
        default: begin
          if (place[vpe] == LEAVING && doorbell_from_clean[vpe] && doorbell_must[vpe]) begin
            doorbell_must[vpe] = 0;
            doorbell_from_clean[vpe] = 0;
            doorbell_may[vpe] = 1;
          end
          if (place[vpe] != LEAVING) begin
            config_before[vpe][index] = config_cached[vpe][index];
            config_changed[vpe][index] = now;
            config_cached[vpe][index] = config_byte & 8'hFB;
          end
        end
      endcase
      return EVENT_CORE;
    endfunction

    // An SGI event of the final revision. A set, or a configure that enables
    // a pending SGI, owes the doorbell of a vPE that is not resident when it
    // makes the SGI a candidate. The pins cannot show on which side of the
    // start fence an event for the outgoing vPE fell, nor whether an event
    // for the incoming one was merged before the switch, so those only may ring.
    function event_result_e apply_sgi_event(logic [63:0] data);
      int operation;
      int vpe;
      int n;
      int index;
      bit candidate_before;
      logic [7:0] config_byte;
      routed_event item;
      operation = data[EVT_SGI_OP_LSB +: 2];
      vpe = data[EVT_VPE_LSB +: 8];
      config_byte = data[EVT_CONFIG_LSB +: 8];
      if (data[EVT_INTID_LSB + 4 +: 12] != 0 || operation > 2) begin
        range_drops++;
        sgi_drops++;
        return EVENT_DROPPED;
      end
      n = data[EVT_INTID_LSB +: 4];
      index = VLPIS + n;
      if (place[vpe] == AWAY && !table_entry[vpe].valid) begin
        range_drops++;
        return EVENT_DROPPED;
      end
      last_event[vpe] = now;
      if (place[vpe] != RESIDENT)
        sgi_engine_events++;
      if (operation != 2)
        unsure[vpe][index] = 0;
      candidate_before = sgi_candidate(vpe, n);

      if (place[vpe] == AWAY) begin
        if (operation == 0)
          latest_set.delete(key_of(vpe, index));
      end
      else begin
        item = route(vpe, operation, index);
        if (operation == 0) begin
          latest_set[key_of(vpe, index)] = item;
          item.raised = !is_pending(vpe, index) && (!line_clear_by.exists(key_of(vpe, index)) || line_clear_by[key_of(vpe, index)] <= now);
        end
      end

      case (operation)
        0: set_pending(vpe, index);
        1: clear_pending(vpe, index, (place[vpe] == AWAY) ? now : (item.held ? -NEVER : item.latest + LINE_WINDOW + 1));
        default: begin
          config_before[vpe][index] = config_cached[vpe][index];
          config_changed[vpe][index] = now;
          config_cached[vpe][index] = config_byte & 8'hFB;
        end
      endcase

      if (!candidate_before && sgi_candidate(vpe, n)) begin
        if (place[vpe] == AWAY) begin
          doorbell_trigger(vpe, 1);
          doorbell_set_away[vpe] = 1;
        end
        else if (place[vpe] == LEAVING && now > switch_request_time[place_core[vpe]] + FENCE_WINDOW) begin
          doorbell_trigger(vpe, 1);
          doorbell_set_away[vpe] = 1;
        end
        else if (place[vpe] != RESIDENT)
          doorbell_trigger(vpe, 0);
      end
      if (operation != 0 && place[vpe] == LEAVING && doorbell_from_clean[vpe] && doorbell_must[vpe]) begin
        doorbell_must[vpe] = 0;
        doorbell_from_clean[vpe] = 0;
        doorbell_may[vpe] = 1;
      end
      return (place[vpe] == AWAY) ? EVENT_MEMORY : EVENT_CORE;
    endfunction

    // ---------------------------------------------------------------- event order

    function int port_hops(int c);
      return PORT_HOPS + (c / 4) % 2;
    endfunction

    // The core's queue gives up its events in the order the pin took them, so
    // each is taken no later than TAKE_GAP cycles after the one before
    function routed_event route(int vpe, int kind, int index);
      routed_event item;
      int c;
      c = place_core[vpe];
      item = new;
      item.vpe = vpe;
      item.kind = kind;
      item.index = index;
      item.accepted = now;
      item.earliest = now + port_hops(c);
      if (core_switching[c]) begin
        item.held = 1;
        held[c].push_back(item);
      end
      else begin
        item.latest = max2(now + TAKE_LIMIT, queue_latest[c] + TAKE_GAP);
        queue_latest[c] = item.latest;
      end
      return item;
    endfunction

    // Events that met the switch are taken after it. The outgoing vPE's went
    // ahead of the start fence or to the engine, so only the incoming vPE's
    // stay in the core's queue.
    function void release_held(int c);
      while (held[c].size() > 0) begin
        routed_event item;
        item = held[c].pop_front();
        item.held = 0;
        item.latest = now + TAKE_LIMIT;
        if (core_has_vpe[c] && item.vpe == core_vpe[c]) begin
          item.latest = max2(item.latest, queue_latest[c] + TAKE_GAP);
          queue_latest[c] = item.latest;
        end
      end
    endfunction

    // Order of an acknowledge against the last set pending of its vLPI. A set
    // that cannot have reached its quad before the acknowledge lands after
    // it, and one that its core must have taken a little earlier is on the
    // line. Anything between is left open for the pins to settle.
    function ack_order_e ack_order(int vpe, int index);
      routed_event item;
      if (!latest_set.exists(key_of(vpe, index)))
        return ACK_AFTER_SET;
      item = latest_set[key_of(vpe, index)];
      if (item.on_line)
        return ACK_AFTER_SET;
      if (item.earliest >= now)
        return ACK_BEFORE_SET;
      if (!item.held && item.latest <= now - LINE_WINDOW)
        return ACK_AFTER_SET;
      return ACK_ORDER_OPEN;
    endfunction

    // An unsure vLPI is offered again only after its set can have reached
    // the quad
    function string early_offer(int vpe, int index, int shown);
      routed_event item;
      if (!unsure[vpe][index] || !latest_set.exists(key_of(vpe, index)))
        return "";
      item = latest_set[key_of(vpe, index)];
      if (item.earliest >= shown)
        return $sformatf("offered again after its acknowledge at cycle %0d, before the set pending accepted at cycle %0d can have reached the quad",
                         acked[vpe][index], item.accepted);
      return "";
    endfunction

    // A set that raised pending has reached the line once its vLPI is
    // offered, provided the line had been clear since before the set
    function void offer_seen(int vpe, int index, int shown);
      routed_event item;
      if (!latest_set.exists(key_of(vpe, index)))
        return;
      item = latest_set[key_of(vpe, index)];
      if (item.raised && shown > item.earliest)
        item.on_line = 1;
    endfunction

    function void drop_routes();
      latest_set.delete();
      line_clear_by.delete();
      for (int c = 0; c < CORES; c++) begin
        held[c].delete();
        queue_latest[c] = NEVER;
      end
    endfunction

    // ---------------------------------------------------------------- requests

    function void apply_ack(int c, int intid);
      int vpe;
      int index;
      ack_order_e order;
      if (!core_has_vpe[c] || !known_intid(intid))
        return;
      vpe = core_vpe[c];
      index = index_of(intid);
      order = ack_order(vpe, index);
      ack_orders[order]++;
      case (order)
        ACK_AFTER_SET: clear_pending(vpe, index);
        ACK_ORDER_OPEN: if (is_pending(vpe, index)) unsure[vpe][index] = 1;
        default: ;
      endcase
      core_apr[c][config_cached[vpe][index][7:4]] = 1'b1;
      acked[vpe][index] = now;
      if (is_sgi(index)) begin
        if (!sgi_active[vpe][index - VLPIS])
          sgi_active_rose[vpe][index - VLPIS] = now;
        sgi_active[vpe][index - VLPIS] = 1'b1;
      end
      history_push(c);
    endfunction

    // The final revision's end of interrupt also ends SGI n when it names n
    function void apply_end_of_interrupt(int c, int intid = -1);
      core_apr[c] = core_apr[c] & (core_apr[c] - 16'd1);
      if (sgi_taken() && core_has_vpe[c] && intid >= 0 && intid < SGIS && sgi_active[core_vpe[c]][intid]) begin
        sgi_active[core_vpe[c]][intid] = 1'b0;
        sgi_active_fell[core_vpe[c]][intid] = now;
      end
      history_push(c);
    endfunction

    function void apply_mask(int c, logic [31:0] payload);
      core_mask[c] = payload[4:0];
      core_groups[c] = payload[6:5];
      if (payload[7]) begin
        core_apr[c] = payload[23:8];
        if (core_switching[c] && !core_restored[c]) begin
          core_restored[c] = 1;
          switch_restore_time[c] = now;
        end
      end
      history_push(c);
    endfunction

    function void apply_residency(int c, int vpe, bit resident);
      int old;
      if (core_switching[c])
        end_switch(c);
      switch_has_old[c] = core_has_vpe[c];
      switch_old_vpe[c] = core_vpe[c];
      if (core_has_vpe[c]) begin
        old = core_vpe[c];
        place[old] = LEAVING;
        // The clean reports any pending, enabled vLPI, whatever the mirror
        if (table_entry[old].doorbell_enable && doorbell_sent[old] == SENT_CLEAR && any_enabled_pending(old, 1)) begin
          if (!doorbell_must[old]) begin
            doorbell_must[old] = 1;
            doorbell_must_time[old] = now;
          end
          doorbell_from_clean[old] = 1;
        end
        else if (any_enabled_pending(old))
          doorbell_trigger(old, 0);
      end

      reset_mirror(c);
      if (c == trace_core || vpe == trace_vpe || (switch_has_old[c] && switch_old_vpe[c] == trace_vpe))
        $display("%0d residency core %0d from %0d (%0d) to %0d (%0d)", now, c, switch_old_vpe[c], switch_has_old[c], vpe, resident);
      core_has_vpe[c] = resident;
      core_vpe[c] = resident ? vpe : -1;
      if (resident) begin
        place[vpe] = ARRIVING;
        place_core[vpe] = c;
        for (int x = 0; x < VLPIS; x++) begin
          config_cached[vpe][x] = config_memory[vpe][x];
          config_before[vpe][x] = config_memory[vpe][x];
          config_changed[vpe][x] = NEVER;
        end
        // With no valid entry the switch reads nothing and loads zero SGIs
        if (sgi_taken() && !table_entry[vpe].valid)
          sgi_image(vpe, '0);
        // A set-pending taken while the vPE was away may still wait in the
        // merger, and find its doorbell-sent flag cleared by this residency
        doorbell_sent[vpe] = SENT_CLEAR;
        if (doorbell_must[vpe] || doorbell_set_away[vpe])
          doorbell_may[vpe] = 1;
        doorbell_must[vpe] = 0;
        doorbell_set_away[vpe] = 0;
      end
      core_switching[c] = 1;
      core_restored[c] = !resident;
      switch_request_time[c] = now;
      switch_restore_time[c] = NEVER;
    endfunction

    function void end_switch(int c);
      if (!core_switching[c])
        return;
      if (c == trace_core || core_vpe[c] == trace_vpe || (switch_has_old[c] && switch_old_vpe[c] == trace_vpe))
        $display("%0d switch of core %0d ends", now, c);
      core_switching[c] = 0;
      switch_end_time[c] = now;
      release_held(c);
      if (switch_has_old[c] && place[switch_old_vpe[c]] == LEAVING && place_core[switch_old_vpe[c]] == c) begin
        place[switch_old_vpe[c]] = AWAY;
        place_core[switch_old_vpe[c]] = -1;
      end
      if (core_has_vpe[c]) begin
        place[core_vpe[c]] = RESIDENT;
        doorbell_rung[core_vpe[c]] = NEVER;
      end
    endfunction

    // A switch seen to end also ends every switch requested clearly before it
    function void switch_seen_ended(int c);
      int start;
      start = switch_request_time[c];
      for (int d = 0; d < CORES; d++)
        if (core_switching[d] && switch_request_time[d] + 8 <= start)
          end_switch(d);
      end_switch(c);
    endfunction

    function bit any_switching();
      for (int c = 0; c < CORES; c++)
        if (core_switching[c])
          return 1;
      return 0;
    endfunction

    // ---------------------------------------------------------------- offers

    // Empty when the offer is one the cluster may send, else the reason
    function string offer_problem(int c, int intid, int prio, bit group, int shown);
      int vpe;
      int index;
      int start;
      logic [7:0] cfg;
      bit config_ok;
      if (!core_has_vpe[c])
        return "the core has no vPE";
      if (!known_intid(intid))
        return "INTID outside the vLPI window";
      vpe = core_vpe[c];
      index = index_of(intid);

      cfg = config_cached[vpe][index];
      config_ok = cfg[7:3] == prio && cfg[1] == group;
      if (!config_ok && config_changed[vpe][index] >= shown - EVENT_WINDOW) begin
        cfg = config_before[vpe][index];
        config_ok = cfg[7:3] == prio && cfg[1] == group;
      end
      if (!config_ok)
        return $sformatf("offered as priority %0d group %0d, configured as priority %0d group %0d enable %0d",
                         prio, group, config_cached[vpe][index][7:3], config_cached[vpe][index][1],
                         config_cached[vpe][index][0]);

      // An offer shown less than three cycles after an acknowledge of its
      // INTID was decided before the acknowledge was applied. It crossed the
      // acknowledge, and the scoreboard expects it to be withdrawn.
      start = shown - EVENT_WINDOW;
      if (acked[vpe][index] + 3 <= shown)
        start = max2(start, acked[vpe][index] + 3);
      if (!pending_since(vpe, index, start))
        return (start > shown - EVENT_WINDOW) ?
               $sformatf("not pending again since its acknowledge at cycle %0d", acked[vpe][index]) :
               "not pending";
      if (early_offer(vpe, index, shown) != "")
        return early_offer(vpe, index, shown);
      // An offer decided before the acknowledge was applied can still show
      if (is_active(vpe, index) && sgi_active_rose[vpe][index - VLPIS] + 3 <= shown)
        return $sformatf("active since its acknowledge at cycle %0d, with no end of interrupt naming it", sgi_active_rose[vpe][index - VLPIS]);
      if (!mirror_allowed_since(c, shown - MIRROR_WINDOW, cfg))
        return $sformatf("not eligible: enable %0d group %0d priority %0d against mask %0d groups %02b APR %04h",
                         cfg[0], cfg[1], cfg[7:3], core_mask[c], core_groups[c], core_apr[c]);
      return "";
    endfunction

    // ---------------------------------------------------------------- memory image

    function logic [255:0] memory_read(longint address);
      longint key;
      key = address >> 5;
      if (memory_beats.exists(key))
        return memory_beats[key];
      return '0;
    endfunction

    function void memory_write(longint address, logic [255:0] data, logic [31:0] strobes);
      longint key;
      logic [255:0] word;
      key = address >> 5;
      word = memory_read(address);
      for (int b = 0; b < 32; b++)
        if (strobes[b])
          word[b * 8 +: 8] = data[b * 8 +: 8];
      memory_beats[key] = word;
    endfunction

    function void write_entry(int vpe, vpe_entry_t entry);
      if (table_entry[vpe].valid)
        area_owner.delete(longint'(table_entry[vpe].base));
      table_entry[vpe] = entry;
      table_written[vpe] = now;
      if (entry.valid)
        area_owner[longint'(entry.base)] = vpe;
      doorbell_sent[vpe] = entry.doorbell_sent ? SENT_SET : SENT_CLEAR;
      doorbell_rung[vpe] = NEVER;
      doorbell_must[vpe] = 0;
      doorbell_may[vpe] = 0;
      doorbell_from_clean[vpe] = 0;
    endfunction

    // vPE owning an address, or -1
    function int owner_of(longint address);
      longint key;
      key = address >> 12;
      if (area_owner.exists(key))
        return area_owner[key];
      return -1;
    endfunction

    function void set_config_image(int vpe, int index, logic [7:0] config_byte);
      longint address;
      logic [255:0] data;
      address = area_address(vpe) + longint'(AREA_CONFIG) + index;
      data = '0;
      data[(index % 32) * 8 +: 8] = config_byte;
      memory_write(address & ~longint'(31), data, 32'h1 << (index % 32));
      config_memory[vpe][index] = config_byte;
    endfunction

    function void set_pending_image(int vpe, int index, bit value);
      longint address;
      logic [255:0] word;
      address = area_address(vpe) + longint'(AREA_PENDING) + (index / 256) * 32;
      word = memory_read(address);
      word[index % 256] = value;
      memory_write(address, word, '1);
      pending[vpe][index / 32][index % 32] = value;
    endfunction

    function logic [255:0] pending_beat(int vpe, int beat);
      logic [255:0] word;
      for (int l = 0; l < 8; l++)
        word[l * 32 +: 32] = pending[vpe][beat * 8 + l];
      return word;
    endfunction

    function void check_pending_image(int vpe, string where);
      for (int b = 0; b < LINES / 8; b++) begin
        logic [255:0] seen;
        logic [255:0] expected;
        seen = memory_read(area_address(vpe) + longint'(AREA_PENDING) + b * 32);
        expected = pending_beat(vpe, b);
        for (int i = 0; i < 256; i++)
          if (unsure[vpe][b * 256 + i]) begin
            settle(vpe, b * 256 + i, seen[i]);
            expected[i] = seen[i];
          end
        if (seen != expected) begin
          for (int i = 0; i < 256; i++)
            if (seen[i] != expected[i])
              fail($sformatf("%s: pending bit of vPE %0d INTID %0d in memory is %0d, expected %0d",
                             where, vpe, INTID_BASE + b * 256 + i, seen[i], expected[i]));
        end
      end
    endfunction

    // The pending bits of every vPE are what memory holds, after a mesh reset
    // dropped whatever the cluster held. The engine then zeroes the vPE
    // table, which software loads again.
    function void resync_from_memory();
      for (int v = 0; v < VPES; v++) begin
        if (table_entry[v].valid) begin
          for (int b = 0; b < LINES / 8; b++) begin
            logic [255:0] word;
            word = memory_read(area_address(v) + longint'(AREA_PENDING) + b * 32);
            for (int l = 0; l < 8; l++) begin
              logic [31:0] previous;
              previous = pending[v][b * 8 + l];
              pending[v][b * 8 + l] = word[l * 32 +: 32];
              for (int s = 0; s < 32; s++)
                if (previous[s] && !word[l * 32 + s])
                  pending_fell[v][(b * 8 + l) * 32 + s] = now;
              for (int s = 0; s < 32; s++)
                unsure[v][(b * 8 + l) * 32 + s] = 0;
            end
          end
        end
        if (sgi_taken() && table_entry[v].valid)
          sgi_image(v, memory_read(sgi_address(v)));
        place[v] = AWAY;
        place_core[v] = -1;
      end
      for (int v = 0; v < VPES; v++)
        write_entry(v, '0);
      drop_routes();
      for (int c = 0; c < CORES; c++) begin
        core_has_vpe[c] = 0;
        core_vpe[c] = -1;
        core_switching[c] = 0;
        core_restored[c] = 1;
        switch_end_time[c] = now;
        reset_mirror(c);
      end
      // A first switch after the reset has no outgoing vPE and counts no
      // tag mismatch, so TAG_ERRORS stays zero
      range_drops = 0;
      axi_errors = 0;
      tag_errors_known = 1;
    endfunction

    // ---------------------------------------------------------------- registers

    // An entry read over the ring holds what software wrote, and its
    // doorbell-sent bit is clear while the vPE has been resident since
    // before the read was asked
    function void entry_read_check(int vpe, logic [63:0] value, int asked);
      vpe_entry_t seen;
      vpe_entry_t expected;
      int c;
      seen = value;
      expected = table_entry[vpe];
      if (seen.valid != expected.valid || seen.base != expected.base || seen.doorbell_enable != expected.doorbell_enable ||
          seen.home != expected.home || seen.doorbell_id != expected.doorbell_id)
        fail($sformatf("vPE table entry %0d reads %016h, software wrote %016h", vpe, value, expected));
      if (place[vpe] != RESIDENT)
        return;
      c = place_core[vpe];
      if (switch_end_time[c] < asked && table_written[vpe] < switch_request_time[c] && seen.doorbell_sent)
        fail($sformatf("vPE %0d resident on core %0d since its switch requested at cycle %0d: doorbell sent reads 1 (entry %016h)",
                       vpe, c, switch_request_time[c], value));
    endfunction

    function logic [31:0] status_expected();
      logic [31:0] value;
      value = '0;
      for (int c = 0; c < CORES; c++)
        value[c] = core_has_vpe[c] && !core_switching[c];
      return value;
    endfunction

    function logic [31:0] counter_value(logic [63:0] count);
      return (count > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : count[31:0];
    endfunction

  endclass

  vrd_model model;

endpackage
