// Settings, queues and figures shared by the testbench modules
package vrd_tb_pkg;
  import vrd_pkg::*;
  import vrd_model_pkg::*;

  // Settings
  real period_ns = 1.111;
  int watchdog_limit = 60_000;
  int wait_scale = 1;
  int quad_choice = -1;
  event tick;
  event ring_rise;
  event ring_fall;
  bit pin_evt_ready = 0;
  bit pin_offer [CORES] = '{default: 0};
  bit live = 0;
  bit mesh_reset_pin = 1;
  bit ring_reset_pin = 1;
  int mesh_reset_fell = NEVER;
  int mesh_reset_rose = NEVER;
  bit memory_reorder = 0;
  bit memory_ready_after_valid = 0;
  int write_latency = -1;
  int sgi_write_latency = -1;
  int reads_held_since = NEVER;
  int pending_beats_written [VPES] = '{default: 0};
  int pending_beats_read [VPES] = '{default: 0};
  int sgi_beats_read [VPES] = '{default: 0};
  int pending_writes_open [VPES] = '{default: 0};
  int sgi_writes_open [VPES] = '{default: 0};
  int mesh_ready_time = NEVER;
  bit poisoned [VPES] = '{default: 0};
  bit memory_errors = 0;
  bit responses_held = 0;
  int memory_reads_waiting = 0;
  int memory_responses_waiting = 0;
  int error_pair_run = 0;
  int error_pair_longest = 0;
  int doorbell_ready_mode = 1;

  // Random numbers: xorshift, so a run does not depend on the simulator's seed
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  // Event port
  typedef struct {
    logic [63:0] data;
    int tag;
  } event_item_t;

  event_item_t event_queue [$];
  bit event_measure = 0;
  int event_valid_cycles = 0;
  int event_accepted = 0;
  int tag_times [8][$];
  int event_stall_run = 0;
  int event_stall_worst = 0;
  string event_stall_notes [$];

  function automatic logic [63:0] make_event(int kind, int vpe, int intid, logic [7:0] config_byte);
    logic [63:0] data;
    data = '0;
    data[EVT_CONFIG_LSB +: 8] = config_byte;
    data[EVT_INTID_LSB +: 16] = intid[15:0];
    data[EVT_VPE_LSB +: 8] = vpe[7:0];
    data[EVT_KIND_LSB +: 2] = kind[1:0];
    return data;
  endfunction

  // A bubble leaves evt_valid low for one cycle
  function automatic void send_bubble();
    event_item_t item;
    item.data = '0;
    item.tag = -1;
    event_queue.push_back(item);
  endfunction

  function automatic void send_event(int kind, int vpe, int intid, logic [7:0] config_byte, int tag = 0);
    event_item_t item;
    item.data = make_event(kind, vpe, intid, config_byte);
    item.tag = tag;
    event_queue.push_back(item);
  endfunction

  // Cores
  typedef enum int {COMMAND_RESIDENCY, COMMAND_MASK, COMMAND_ACK, COMMAND_END, COMMAND_RAW} command_kind_e;

  typedef struct {
    command_kind_e kind;
    int a;
    int b;
    logic [33:0] raw;
  } core_command_t;

  core_command_t core_commands [CORES][$];
  bit core_auto [CORES] = '{default: 0};
  int core_ack_delay_min [CORES] = '{default: 0};
  int core_ack_delay_max [CORES] = '{default: 0};
  int core_handler_min [CORES] = '{default: 0};
  int core_handler_max [CORES] = '{default: 0};
  int core_ready_mode [CORES] = '{default: 0};
  logic [4:0] core_default_mask [CORES] = '{default: 5'd31};
  logic [1:0] core_default_groups [CORES] = '{default: 2'b11};
  bit core_busy [CORES] = '{default: 0};
  bit core_in_switch [CORES] = '{default: 0};
  int core_active_count [CORES] = '{default: 0};

  function automatic void command(int c, command_kind_e kind, int a = 0, int b = 0, logic [33:0] raw = '0);
    core_command_t item;
    item.kind = kind;
    item.a = a;
    item.b = b;
    item.raw = raw;
    core_commands[c].push_back(item);
  endfunction

  // Observations from the pin drivers, drained by the scoreboard each cycle
  typedef struct {
    int core;
    logic [33:0] data;
  } link_item_t;

  link_item_t request_seen [$];
  int request_waited [CORES] = '{default: 0};
  link_item_t offer_shown [$];
  link_item_t offer_taken [$];
  event_item_t event_seen [$];
  logic [31:0] doorbell_seen_queue [$];
  int doorbell_count = 0;
  bit doorbell_waiting = 0;
  int doorbells_of [VPES] = '{default: 0};

  // Ring
  typedef struct {
    int kind;
    int address;
    logic [31:0] data;
    int not_before;
  } ring_item_t;

  ring_item_t ring_requests [$];
  ring_item_t ring_responses [$];
  int ring_outstanding = 0;
  int ring_now = 0;
  int ring_reset_fell = NEVER;
  int ring_reset_rose = NEVER;

  // Each core's view of its link, kept by the scoreboard
  bit standing [CORES] = '{default: 0};
  int standing_intid [CORES] = '{default: 0};
  int standing_prio [CORES] = '{default: 0};
  int standing_group [CORES] = '{default: 0};
  bit shown_waiting [CORES] = '{default: 0};
  int offers_taken [CORES] = '{default: 0};
  int withdraws_taken [CORES] = '{default: 0};
  int offers_shown [CORES] = '{default: 0};
  int requests_taken [CORES] = '{default: 0};
  int last_request_time [CORES] = '{default: NEVER};

  // Activity on the cluster's outputs, for the idle checks
  int output_activity = 0;
  int memory_last_active = 0;

  // Figures
  int figure_ack_to_offer = -1;
  int figure_release_to_offer = -1;
  string worst_ack_sequence = "";
  string worst_release_sequence = "";
  int figure_switch = -1;
  int last_switch_cycles [CORES] = '{default: -1};
  bit switch_timing = 1;
  int ack_to_offer_samples = 0;
  int release_to_offer_samples = 0;
  int switch_samples = 0;

endpackage
