-- Per-core SRAM pipeline of the quad, one step per clock cycle

const
  LINES : 2;
  SLOTS : 2;
  PRIORITIES : 2;
  QUEUE_DEPTH : 2;
  SCAN_SLOT_WAIT : 3;
  ACK_BOUND : 9;
  SETTLE_CYCLES : 32;
  EVENTS : 3;
  REQUESTS : 3;
  CONFIGURATIONS : 7;
  SGI_ID : 4;

  -- Pipeline rules, set false one at a time by the counterexample check
  ACK_WRITE_FIRST : true;
  BEATS_HELD : true;
  SELECT_CHECKS_SUMMARY : true;
  GROUP_CHANGE_RESCANS : true;
  SUMMARIES_PER_GROUP : true;
  KEYS_FOLLOW_ENABLES : true;
  SCAN_YIELDS_TO_WRITE : true;
  ACK_OWNS_ROW_BUFFER : true;
  THRESHOLD_FOLLOWS_MIRROR : true;
  NO_OFFER_IN_SWITCH : true;
  CROSSED_ACK_HOLDS_READY : true;
  REDECIDE_WITH_NEW_HELD : true;
  SGI_ACTIVE_BLOCKS : true;
  SGI_WINS_TIES : true;
  NO_STALE_SGI_OFFER : true;

type
  line_t : 0..LINES-1;
  slot_t : 0..SLOTS-1;
  id_t : 0..LINES*SLOTS-1;
  cand_t : 0..LINES*SLOTS;
  prio_t : 0..PRIORITIES-1;
  level_t : 0..PRIORITIES;
  group_t : 0..1;
  enables_t : 0..3;
  row_t : array [slot_t] of boolean;
  op_t : enum { OP_NONE, OP_SET, OP_CLEAR };
  seq_t : 0..EVENTS;

  -- a vLPI, or SGI_ID for the core's SGI (candidate 64 of the RTL)
  choice_t : record
    valid : boolean;
    id : cand_t;
  end;

  summary_t : record
    valid : boolean;
    prio : prio_t;
  end;
  groups_t : array [group_t] of summary_t;

  request_kind_t : enum { R_NONE, R_ACK, R_EOI, R_MASK, R_RESIDENCY };
  event_kind_t : enum { E_SET, E_CLEAR, E_FENCE, E_SGI_SET, E_SGI_CLEAR, E_SGI_CONFIGURE };
  scan_state_t : enum { S_IDLE, S_WAIT, S_READ, S_SELECT };
  switch_phase_t : enum { SW_NONE, SW_FENCE, SW_LINES };
  watch_kind_t : enum { W_NONE, W_ACK, W_EOI, W_MASK };

  core_t : record
    -- line SRAM, per-group summaries and the tree keys
    sram : array [line_t] of row_t;
    summary : array [line_t] of groups_t;
    key : array [line_t] of summary_t;

    -- priority mirror
    mask : level_t;
    group_enable : array [group_t] of boolean;
    apr : array [prio_t] of boolean;

    -- link register (cycle 0 capture)
    link_kind : request_kind_t;
    link_id : cand_t;
    link_sgi : boolean;
    link_mask : level_t;
    link_enables : enables_t;

    -- row buffer, with an acknowledge write owed while dirty
    rb_valid : boolean;
    rb_line : line_t;
    rb_row : row_t;
    rb_dirty : boolean;

    -- scan: tree, row read, select
    scan : scan_state_t;
    scan_wait : 0..SCAN_SLOT_WAIT;
    scan_line : line_t;
    scan_expect : summary_t;
    scan_row : row_t;
    scan_mask : level_t;
    scan_running : level_t;
    rescan : boolean;
    slot_busy : boolean;

    -- event read-modify-write
    rmw_busy : boolean;
    rmw_line : line_t;
    rmw_row : row_t;
    rmw_ops : array [slot_t] of op_t;
    rmw_first : seq_t;
    rmw_count : seq_t;
    rmw_crossed : boolean;

    -- acknowledge of an older offer, cleared by a read-modify-write
    crossed : choice_t;

    -- SGI flops (the priority is config_prio[SGI_ID]) and the re-decision
    -- owed after a change of them
    sgi_pending : boolean;
    sgi_active : boolean;
    sgi_redecide : boolean;

    -- event queue
    queue : array [0..QUEUE_DEPTH-1] of record
      kind : event_kind_t;
      id : id_t;
      seq : seq_t;
      value : prio_t;
    end;
    queue_count : 0..QUEUE_DEPTH;

    -- offer register (at the pin) and held candidate
    offer : choice_t;
    held : choice_t;

    -- context switch: fence queued, then clean and load of the lines
    switch_phase : switch_phase_t;
    cleaned : 0..LINES;
    loaded : 0..LINES;
    line_in_valid : boolean;
    line_in : row_t;

    -- the core's own CPU interface: it takes an offer only when the offer
    -- can preempt its running priority
    core_mask : level_t;
    core_apr : array [prio_t] of boolean;
    core_sgi_level : array [prio_t] of boolean;

    -- checks: pending state in commit order, event order, bound watch
    truth : array [line_t] of row_t;
    accepted : seq_t;
    committed : seq_t;
    watch : watch_kind_t;
    watch_age : 0..ACK_BOUND;
    enable_watch : boolean;
  end;

var
  config_prio : array [cand_t] of prio_t;
  config_group : array [cand_t] of group_t;
  sgi_config : boolean;
  q : core_t;
  events_left : 0..EVENTS;
  requests_left : 0..REQUESTS;
  switches_left : 0..1;
  settle_age : 0..SETTLE_CYCLES;

  -- which inputs the core and the router can give in the next cycle,
  -- derived from the state above to keep the cycle guard short
  ack_ready : boolean;
  eoi_ready : boolean;
  mask_ready : boolean;
  residency_ready : boolean;
  event_ready : boolean;

-- identifiers and priorities

function line_of(x : id_t) : line_t;
begin
  return x / SLOTS;
end;

function slot_of(x : id_t) : slot_t;
begin
  return x % SLOTS;
end;

function id_of(l : line_t; s : slot_t) : id_t;
begin
  return l * SLOTS + s;
end;

-- priority, then INTID; the SGI has the lowest INTID
function better(a : cand_t; b : cand_t) : boolean;
begin
  return config_prio[a] < config_prio[b]
         | (config_prio[a] = config_prio[b] & (a = SGI_ID | (b != SGI_ID & a < b)));
end;

function running_priority(var apr : array [prio_t] of boolean) : level_t;
var result : level_t;
begin
  result := PRIORITIES;
  for p : prio_t do
    if apr[p] & result = PRIORITIES then
      result := p;
    end;
  end;
  return result;
end;

function enabled(x : cand_t; var group_enable : array [group_t] of boolean) : boolean;
begin
  return group_enable[config_group[x]];
end;

function passes(x : cand_t; mask : level_t; running : level_t) : boolean;
begin
  return config_prio[x] < mask & config_prio[x] < running;
end;

-- best pending vLPI of a row with its group enabled, threshold not applied
function row_best(l : line_t; var row : row_t; var group_enable : array [group_t] of boolean) : choice_t;
var result : choice_t;
begin
  result.valid := false;
  undefine result.id;
  for s : slot_t do
    if row[s] & enabled(id_of(l, s), group_enable)
       & (!result.valid | better(id_of(l, s), result.id)) then
      result.valid := true;
      result.id := id_of(l, s);
    end;
  end;
  return result;
end;

-- Each group's best pending vLPI of a row, whatever the group enables. The
-- variant without that rule counts only the groups enabled when it is
-- written.
function group_summary(l : line_t; var row : row_t; var group_enable : array [group_t] of boolean) : groups_t;
var result : groups_t;
    x : id_t;
begin
  for g : group_t do
    result[g].valid := false;
    undefine result[g].prio;
  end;
  for s : slot_t do
    x := id_of(l, s);
    if row[s] & (SUMMARIES_PER_GROUP | group_enable[config_group[x]])
       & (!result[config_group[x]].valid
          | config_prio[x] < result[config_group[x]].prio) then
      result[config_group[x]].valid := true;
      result[config_group[x]].prio := config_prio[x];
    end;
  end;
  return result;
end;

-- tree key of a line: the best of its enabled groups
function line_key(var groups : groups_t; var group_enable : array [group_t] of boolean) : summary_t;
var result : summary_t;
begin
  result.valid := false;
  undefine result.prio;
  for g : group_t do
    if group_enable[g] & groups[g].valid
       & (!result.valid | groups[g].prio < result.prio) then
      result.valid := true;
      result.prio := groups[g].prio;
    end;
  end;
  return result;
end;

-- best eligible vLPI of the core from the committed state
function truth_best(var c : core_t) : choice_t;
var result : choice_t;
    best : choice_t;
begin
  result.valid := false;
  undefine result.id;
  for l : line_t do
    best := row_best(l, c.truth[l], c.group_enable);
    if best.valid & passes(best.id, c.mask, running_priority(c.apr))
       & (!result.valid | better(best.id, result.id)) then
      result := best;
    end;
  end;
  return result;
end;

-- best pending vLPI in an enabled group, threshold not applied
function truth_candidate(var c : core_t) : choice_t;
var result : choice_t;
    best : choice_t;
begin
  result.valid := false;
  undefine result.id;
  for l : line_t do
    best := row_best(l, c.truth[l], c.group_enable);
    if best.valid & (!result.valid | better(best.id, result.id)) then
      result := best;
    end;
  end;
  return result;
end;

function same_choice(a : choice_t; b : choice_t) : boolean;
begin
  return a.valid = b.valid & (!a.valid | a.id = b.id);
end;

function no_choice() : choice_t;
var result : choice_t;
begin
  result.valid := false;
  undefine result.id;
  return result;
end;

function choice(x : cand_t) : choice_t;
var result : choice_t;
begin
  result.valid := true;
  result.id := x;
  return result;
end;

function is_sgi_event(kind : event_kind_t) : boolean;
begin
  return kind = E_SGI_SET | kind = E_SGI_CLEAR | kind = E_SGI_CONFIGURE;
end;

-- the SGI best register: pending, not active, group enabled, no threshold
function sgi_best(var c : core_t) : choice_t;
begin
  if c.sgi_pending & !(SGI_ACTIVE_BLOCKS & c.sgi_active)
     & c.group_enable[config_group[SGI_ID]] then
    return choice(SGI_ID);
  end;
  return no_choice();
end;

-- A vLPI passes the SGI term of the threshold only when strictly better.
function beats_sgi(x : cand_t; var c : core_t) : boolean;
var sgi : choice_t;
begin
  sgi := sgi_best(c);
  if !sgi.valid then
    return true;
  elsif SGI_WINS_TIES then
    return config_prio[x] < config_prio[SGI_ID];
  else
    return config_prio[x] <= config_prio[SGI_ID];
  end;
end;

-- offer from a vLPI candidate and the SGI best (from c) against a mirror
function decide(h : choice_t; var c : core_t; mask : level_t; running : level_t) : choice_t;
var sgi : choice_t;
begin
  sgi := sgi_best(c);
  if h.valid & passes(h.id, mask, running) & beats_sgi(h.id, c) then
    return h;
  elsif sgi.valid & passes(SGI_ID, mask, running) then
    return sgi;
  end;
  return no_choice();
end;

-- best eligible interrupt, vLPIs and the SGI, from the committed state
function truth_best_all(var c : core_t) : choice_t;
var result : choice_t;
begin
  result := truth_best(c);
  if c.sgi_pending & !c.sgi_active & c.group_enable[config_group[SGI_ID]]
     & passes(SGI_ID, c.mask, running_priority(c.apr))
     & (!result.valid | better(SGI_ID, result.id)) then
    result := choice(SGI_ID);
  end;
  return result;
end;

function apply_ops(row : row_t; ops : array [slot_t] of op_t) : row_t;
var result : row_t;
begin
  result := row;
  for s : slot_t do
    if ops[s] = OP_SET then
      result[s] := true;
    elsif ops[s] = OP_CLEAR then
      result[s] := false;
    end;
  end;
  return result;
end;

function fence_queued() : boolean;
begin
  return exists i : 0..QUEUE_DEPTH-1 do
    i < q.queue_count & q.queue[i].kind = E_FENCE
  end;
end;

function fast_ack() : boolean;
begin
  return q.link_kind = R_ACK & !q.link_sgi & q.offer.valid & q.offer.id = q.link_id
         & q.rb_valid & q.rb_line = line_of(q.link_id);
end;

function quiescent(var c : core_t) : boolean;
begin
  return c.queue_count = 0 & !c.rmw_busy & !c.crossed.valid & c.link_kind = R_NONE
         & c.scan = S_IDLE & !c.rescan & !c.rb_dirty & !c.sgi_redecide
         & c.switch_phase = SW_NONE;
end;

-- queue steps

procedure pop_queue(var c : core_t);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    c.queue[i] := c.queue[i + 1];
  end;
  undefine c.queue[QUEUE_DEPTH - 1];
  c.queue_count := c.queue_count - 1;
end;

procedure push_queue(var c : core_t; kind : event_kind_t; x : id_t; seq : seq_t; value : prio_t);
begin
  c.queue[c.queue_count].kind := kind;
  undefine c.queue[c.queue_count].value;
  if kind = E_FENCE then
    undefine c.queue[c.queue_count].id;
    undefine c.queue[c.queue_count].seq;
  elsif is_sgi_event(kind) then
    undefine c.queue[c.queue_count].id;
    c.queue[c.queue_count].seq := seq;
    if kind = E_SGI_CONFIGURE then
      c.queue[c.queue_count].value := value;
    end;
  else
    c.queue[c.queue_count].id := x;
    c.queue[c.queue_count].seq := seq;
  end;
  c.queue_count := c.queue_count + 1;
end;

procedure start_rescan(var c : core_t);
begin
  if c.scan = S_IDLE then
    c.scan := S_WAIT;
    c.scan_wait := 0;
  else
    c.rescan := true;
  end;
end;

function enables_of(code : enables_t) : array [group_t] of boolean;
var result : array [group_t] of boolean;
begin
  result[0] := (code % 2 = 1);
  result[1] := (code / 2 = 1);
  return result;
end;

procedure update_inputs();
var request_ready : boolean;
begin
  request_ready := requests_left > 0
                   & !(CROSSED_ACK_HOLDS_READY
                       & (q.crossed.valid | (q.link_kind = R_ACK & !q.link_sgi & !fast_ack())));
  -- The link's ready stays low from the residency request to LINE_DONE. A
  -- quad without the switch rule keeps it up, since only the mask-all of the
  -- mirror would then stand between a restore and an offer in the switch.
  request_ready := request_ready & (q.switch_phase = SW_NONE | !NO_OFFER_IN_SWITCH)
                   & q.link_kind != R_RESIDENCY;
  mask_ready := request_ready;
  ack_ready := request_ready & q.offer.valid
               & passes(q.offer.id, q.core_mask, running_priority(q.core_apr));
  eoi_ready := request_ready & running_priority(q.core_apr) < PRIORITIES;
  residency_ready := request_ready & switches_left > 0;
  event_ready := events_left > 0 & q.queue_count < QUEUE_DEPTH
                 & (q.switch_phase = SW_NONE
                    | (q.switch_phase = SW_FENCE & !fence_queued()));
end;

-- no tree key is worse than its line's best candidate
function keys_bound() : boolean;
var best : level_t;
begin
  for l : line_t do
    best := PRIORITIES;
    for s : slot_t do
      if q.truth[l][s] & q.group_enable[config_group[id_of(l, s)]]
         & config_prio[id_of(l, s)] < best then
        best := config_prio[id_of(l, s)];
      end;
    end;
    if best < PRIORITIES & !(q.key[l].valid & q.key[l].prio <= best) then
      return false;
    end;
  end;
  return true;
end;

function offer_is_best(var c : core_t) : boolean;
var best : choice_t;
begin
  best := truth_best_all(c);
  return same_choice(c.offer, best);
end;

procedure set_vlpis(p0 : prio_t; p1 : prio_t; p2 : prio_t; p3 : prio_t;
                    g0 : group_t; g1 : group_t; g2 : group_t; g3 : group_t);
begin
  config_prio[0] := p0;
  config_prio[1] := p1;
  config_prio[2] := p2;
  config_prio[3] := p3;
  config_group[0] := g0;
  config_group[1] := g1;
  config_group[2] := g2;
  config_group[3] := g3;
end;

-- Each configuration fixes the priority and group of vLPIs 0 to 3 and the
-- inputs that its run may use.
ruleset configuration : 1..CONFIGURATIONS do
  startstate
  begin
    assert LINES * SLOTS = 4 & SGI_ID = LINES * SLOTS "four vLPIs in the configurations";
    requests_left := REQUESTS;
    sgi_config := false;
    config_prio[SGI_ID] := 0;
    config_group[SGI_ID] := 0;
    switch configuration
    case 1:
      set_vlpis(0, 1, 1, 0, 0, 1, 0, 1);
      events_left := 3;
      switches_left := 0;
    case 2:
      set_vlpis(1, 0, 0, 1, 0, 1, 1, 0);
      events_left := 2;
      switches_left := 0;
    case 3:
      set_vlpis(0, 0, 0, 0, 0, 1, 1, 0);
      events_left := 2;
      switches_left := 0;
    case 4:
      set_vlpis(0, 1, 1, 0, 0, 1, 0, 1);
      events_left := 1;
      switches_left := 1;
    case 5:
      set_vlpis(1, 0, 0, 1, 0, 1, 1, 0);
      events_left := 1;
      switches_left := 1;
    case 6:
      -- the SGI ties with 8193 and 8194
      set_vlpis(1, 0, 0, 1, 0, 1, 1, 0);
      config_prio[SGI_ID] := 0;
      config_group[SGI_ID] := 1;
      sgi_config := true;
      events_left := 2;
      switches_left := 0;
    case 7:
      set_vlpis(0, 1, 1, 0, 0, 1, 0, 1);
      config_prio[SGI_ID] := 1;
      config_group[SGI_ID] := 0;
      sgi_config := true;
      events_left := 3;
      switches_left := 0;
    end;

    undefine q;
    for l : line_t do
      for s : slot_t do
        q.sram[l][s] := false;
        q.truth[l][s] := false;
      end;
      for g : group_t do
        q.summary[l][g].valid := false;
      end;
      q.key[l].valid := false;
    end;
    q.mask := PRIORITIES;
    q.group_enable[0] := true;
    q.group_enable[1] := true;
    q.core_mask := PRIORITIES;
    for p : prio_t do
      q.apr[p] := false;
      q.core_apr[p] := false;
    end;
    q.link_kind := R_NONE;
    q.rb_valid := false;
    q.rb_dirty := false;
    q.scan := S_IDLE;
    q.rescan := false;
    q.slot_busy := false;
    q.rmw_busy := false;
    q.crossed.valid := false;
    q.sgi_pending := false;
    q.sgi_active := false;
    q.sgi_redecide := false;
    q.link_sgi := false;
    for p : prio_t do
      q.core_sgi_level[p] := false;
    end;
    q.queue_count := 0;
    q.offer.valid := false;
    q.held.valid := false;
    q.switch_phase := SW_NONE;
    q.line_in_valid := false;
    q.accepted := 0;
    q.committed := 0;
    q.watch := W_NONE;
    q.enable_watch := false;
    settle_age := 0;
    update_inputs();
  end;
end;

-- the top queues the start fence once it has the residency response
rule "start fence queued"
  q.switch_phase = SW_FENCE & !fence_queued() & q.queue_count < QUEUE_DEPTH
==>
begin
  push_queue(q, E_FENCE, 0, 0, 0);
  update_inputs();
end;

-- other cores of the quad hold the shared scan slot this cycle
rule "scan slot taken"
  q.scan = S_WAIT & q.scan_wait < SCAN_SLOT_WAIT & !q.slot_busy
==>
begin
  q.slot_busy := true;
end;

-- the engine sends line i after it has the clean response for line i
ruleset bits : 0..(1 << SLOTS)-1 do
  rule "line load arrives"
    q.switch_phase = SW_LINES & !q.line_in_valid & q.loaded < q.cleaned
  ==>
  begin
    q.line_in_valid := true;
    for s : slot_t do
      q.line_in[s] := (bits / (1 << s)) % 2 = 1;
    end;
  end;
end;

-- In a cycle in which the SGI changes, the SGI best register still holds
-- its old value, so no decision of that cycle offers the SGI and the next
-- cycle decides again.
procedure load_offer(best : choice_t; sgi_change : boolean; var loaded : boolean);
begin
  if NO_STALE_SGI_OFFER & sgi_change & best.valid & best.id = SGI_ID then
    q.sgi_redecide := true;
  else
    q.offer := best;
    if best.valid then
      loaded := true;
    end;
  end;
end;

-- One clock cycle, with the core's request and an event from the router
-- as inputs. Events above 2 x LINES x SLOTS are SGI events: set, clear and
-- configure to priority 0 or 1.
ruleset request : 0..3+2*PRIORITIES; event : 0..2*LINES*SLOTS+4 do
  rule "cycle"
    (request = 0 | (request = 1 & ack_ready) | (request = 2 & eoi_ready)
     | (request = 3 & residency_ready) | (request >= 4 & mask_ready))
    & (event = 0 | (event_ready & (event <= 2*LINES*SLOTS | sgi_config)))
  ==>
  var c : core_t;
      grant : boolean;
      port : boolean;
      offer_loaded : boolean;
      rmw_line_written : boolean;
      sgi_take : boolean;
      sgi_change : boolean;
      sgi_priority : prio_t;
      l : line_t;
      x : cand_t;
      row : row_t;
      data : row_t;
      best : choice_t;
      reference : choice_t;
      running : level_t;
      seq : seq_t;
      done : boolean;
      acknowledge_fast : boolean;
      switch_done : boolean;
      written : array [line_t] of boolean;
      wanted : choice_t;
  begin
    c := q;
    acknowledge_fast := fast_ack();

    -- an SGI event leaves the head of the queue in a cycle without a request
    sgi_take := c.queue_count > 0 & is_sgi_event(c.queue[0].kind) & c.link_kind = R_NONE;
    sgi_change := sgi_take | ((c.link_kind = R_ACK | c.link_kind = R_EOI) & c.link_sgi);
    sgi_priority := config_prio[SGI_ID];
    q.sgi_redecide := false;
    grant := !c.slot_busy;
    q.slot_busy := false;
    port := false;
    switch_done := false;
    offer_loaded := false;
    rmw_line_written := false;
    for k : line_t do
      written[k] := false;
    end;

    -- load write, then clean read: top of the port order
    if c.line_in_valid then
      l := c.loaded;
      data := c.line_in;
      q.line_in_valid := false;
      undefine q.line_in;
      q.sram[l] := data;
      q.truth[l] := data;
      q.summary[l] := group_summary(l, data, c.group_enable);
      written[l] := true;
      if c.rb_valid & c.rb_line = l then
        q.rb_row := data;
        q.rb_dirty := false;
      end;
      q.loaded := c.loaded + 1;
      if q.loaded = LINES then
        q.switch_phase := SW_NONE;
        switch_done := true;
      end;
      port := true;
    elsif c.switch_phase = SW_LINES & c.cleaned < LINES then
      l := c.cleaned;
      if c.sram[l] != c.truth[l] | c.committed != c.accepted | c.crossed.valid then
        error "clean reads an old copy of its line";
      end;
      for g : group_t do
        q.summary[l][g].valid := false;
        undefine q.summary[l][g].prio;
      end;
      written[l] := true;
      q.cleaned := c.cleaned + 1;
      port := true;
    end;

    -- scan read (cycle 3), reserved by the tree in the cycle before
    if c.scan = S_READ & !port & !(ACK_OWNS_ROW_BUFFER & acknowledge_fast) then
      l := c.scan_line;
      q.scan_row := c.sram[l];
      q.scan_mask := c.mask;
      q.scan_running := running_priority(c.apr);
      q.scan := S_SELECT;
      port := true;
    end;

    -- event write (the cycle after its read), data from the row buffer
    -- when it holds the line
    if c.rmw_busy & !port then
      l := c.rmw_line;
      if c.rb_valid & c.rb_line = l then
        data := apply_ops(c.rb_row, c.rmw_ops);
      else
        data := apply_ops(c.rmw_row, c.rmw_ops);
      end;
      q.sram[l] := data;
      q.truth[l] := apply_ops(c.truth[l], c.rmw_ops);
      if c.rmw_count > 0 then
        if c.rmw_first != c.committed + 1 then
          error "events committed out of order";
        end;
        q.committed := c.committed + c.rmw_count;
      end;
      q.summary[l] := group_summary(l, data, c.group_enable);
      written[l] := true;
      rmw_line_written := true;
      if c.rb_valid & c.rb_line = l then
        q.rb_row := data;
        q.rb_dirty := false;
      end;
      if SCAN_YIELDS_TO_WRITE & c.scan != S_IDLE then
        q.rescan := true;
      end;
      q.rmw_busy := false;
      undefine q.rmw_line;
      undefine q.rmw_row;
      undefine q.rmw_ops;
      undefine q.rmw_first;
      undefine q.rmw_count;
      undefine q.rmw_crossed;

      -- an event that beats the offer is offered from its modified row;
      -- a rescan that cannot beat it is skipped
      best := row_best(l, data, c.group_enable);
      running := running_priority(c.apr);
      if BEATS_HELD then
        reference := c.held;
      else
        reference := c.offer;
      end;
      if best.valid & (!reference.valid | better(best.id, reference.id))
         & (BEATS_HELD | passes(best.id, c.mask, running))
         & ACK_OWNS_ROW_BUFFER & acknowledge_fast then
        start_rescan(q);
      elsif best.valid & (!reference.valid | better(best.id, reference.id))
         & (BEATS_HELD | passes(best.id, c.mask, running))
         & !(NO_OFFER_IN_SWITCH & c.switch_phase != SW_NONE) then
        q.held := best;
        load_offer(decide(best, c, c.mask, running), sgi_change, offer_loaded);
        q.rb_valid := true;
        q.rb_line := l;
        q.rb_row := data;
        q.rb_dirty := false;
      elsif c.rmw_crossed
            | (c.held.valid & line_of(c.held.id) = l & !data[slot_of(c.held.id)])
            | (c.offer.valid & c.offer.id != SGI_ID
               & line_of(c.offer.id) = l & !data[slot_of(c.offer.id)]) then
        if c.held.valid & line_of(c.held.id) = l & !data[slot_of(c.held.id)] then
          q.held := no_choice();
        end;
        start_rescan(q);
      end;
      port := true;
    end;

    -- acknowledge write
    if c.rb_dirty & !port then
      q.sram[c.rb_line] := c.rb_row;
      q.rb_dirty := false;
      port := true;
    end;

    -- event read, never in the cycle before a reserved scan read
    if !port & !c.rmw_busy
       & !(c.scan = S_WAIT & grant)
       & !(ACK_WRITE_FIRST & c.link_kind = R_ACK)
       & (c.crossed.valid | (c.queue_count > 0 & c.queue[0].kind != E_FENCE
                             & !is_sgi_event(c.queue[0].kind))) then
      q.rmw_busy := true;
      for s : slot_t do
        q.rmw_ops[s] := OP_NONE;
      end;
      if c.crossed.valid then
        l := line_of(c.crossed.id);
        q.rmw_ops[slot_of(c.crossed.id)] := OP_CLEAR;
        q.rmw_crossed := true;
        q.rmw_count := 0;
        undefine q.rmw_first;
        q.crossed := no_choice();
      else
        -- queued events for one line share the read-modify-write
        l := line_of(c.queue[0].id);
        q.rmw_crossed := false;
        q.rmw_first := c.queue[0].seq;
        q.rmw_count := 0;
        while q.queue_count > 0 & q.queue[0].kind != E_FENCE
              & !is_sgi_event(q.queue[0].kind) & line_of(q.queue[0].id) = l do
          q.rmw_ops[slot_of(q.queue[0].id)] := (q.queue[0].kind = E_SET ? OP_SET : OP_CLEAR);
          q.rmw_count := q.rmw_count + 1;
          pop_queue(q);
        end;
      end;
      q.rmw_line := l;
      q.rmw_row := c.sram[l];
      port := true;
    end;

    -- start fence at the head of the queue
    if c.queue_count > 0 & c.queue[0].kind = E_FENCE & c.switch_phase = SW_FENCE then
      pop_queue(q);
      q.switch_phase := SW_LINES;
      q.cleaned := 0;
      q.loaded := 0;
    end;

    -- SGI event: flops only, no port, behind the write of the event ahead
    if sgi_take then
      if c.queue[0].seq != q.committed + 1 then
        error "events committed out of order";
      end;
      q.committed := c.queue[0].seq;
      switch c.queue[0].kind
      case E_SGI_SET:
        q.sgi_pending := true;
      case E_SGI_CLEAR:
        q.sgi_pending := false;
      case E_SGI_CONFIGURE:
        sgi_priority := c.queue[0].value;
      else
      end;
      pop_queue(q);
    end;

    -- scan select (cycle 4)
    if c.scan = S_SELECT & !(ACK_OWNS_ROW_BUFFER & acknowledge_fast) then
      l := c.scan_line;
      row := c.scan_row;
      best := row_best(l, row, c.group_enable);
      if SELECT_CHECKS_SUMMARY & !(best.valid = c.scan_expect.valid
            & (!best.valid | config_prio[best.id] = c.scan_expect.prio)) then
        if !rmw_line_written | c.rmw_line != l then
          q.summary[l] := group_summary(l, row, c.group_enable);
          written[l] := true;
        end;
        q.scan := S_WAIT;
        q.scan_wait := 0;
      elsif SCAN_YIELDS_TO_WRITE & rmw_line_written then
        q.scan := S_WAIT;
        q.scan_wait := 0;
        q.rescan := false;
      else
        if THRESHOLD_FOLLOWS_MIRROR then
          q.scan_mask := c.mask;
          q.scan_running := running_priority(c.apr);
        end;

        q.held := best;
        if best.valid then
          q.rb_valid := true;
          q.rb_line := l;
          q.rb_row := row;
          q.rb_dirty := false;
        end;
        load_offer(decide(best, c, q.scan_mask, q.scan_running), sgi_change, offer_loaded);
        if q.rescan then
          q.scan := S_WAIT;
          q.scan_wait := 0;
          q.rescan := false;
        else
          q.scan := S_IDLE;
        end;
      end;
      undefine q.scan_line;
      undefine q.scan_expect;
      undefine q.scan_row;
      undefine q.scan_mask;
      undefine q.scan_running;
    end;

    -- tree (cycle 2) in the first free scan slot
    if c.scan = S_WAIT & !(ACK_OWNS_ROW_BUFFER & acknowledge_fast) then
      if NO_OFFER_IN_SWITCH & c.switch_phase != SW_NONE then
        undefine q.scan_wait;
        q.scan := S_IDLE;
        q.rescan := false;
        q.enable_watch := false;
      elsif grant then
        done := false;
        for k : line_t do
          if c.key[k].valid
             & (!done | c.key[k].prio < c.key[l].prio) then
            done := true;
            l := k;
          end;
        end;

        -- the first tree after a group is enabled finds its best line
        if c.enable_watch then
          wanted := truth_candidate(c);
          if wanted.valid
             & !(done & c.key[l].prio <= config_prio[wanted.id]) then
            error "scan after a group enable misses a pending vLPI";
          end;
          q.enable_watch := false;
        end;

        undefine q.scan_wait;
        if done then
          q.scan_line := l;
          q.scan_expect := c.key[l];
          q.scan := S_READ;
        elsif SCAN_YIELDS_TO_WRITE & rmw_line_written then
          q.scan_wait := 0;
          q.rescan := false;
        else
          q.held := no_choice();
          load_offer(decide(no_choice(), c, c.mask, running_priority(c.apr)), sgi_change, offer_loaded);
          if q.rescan then
            q.scan_wait := 0;
            q.rescan := false;
          else
            q.scan := S_IDLE;
          end;
        end;
      else
        q.scan_wait := c.scan_wait + 1;
      end;
    end;

    -- the offer is decided again once the lines are loaded
    if NO_OFFER_IN_SWITCH & switch_done then
      start_rescan(q);
    end;

    -- the re-decision owed after an SGI change, unless a scan decides
    if c.sgi_redecide & q.scan = S_IDLE & !q.rescan
       & !(NO_OFFER_IN_SWITCH & c.switch_phase != SW_NONE) then
      load_offer(decide(q.held, c, q.mask, running_priority(q.apr)), sgi_change, offer_loaded);
    end;

    -- request from the link register (cycle 1)
    switch c.link_kind
    case R_ACK:
      x := c.link_id;
      q.apr[config_prio[x]] := true;
      if c.link_sgi then
        -- the SGI flops take it, crossed or not, and the next cycle decides
        q.sgi_pending := false;
        q.sgi_active := true;
        if q.offer.valid & (q.offer.id = SGI_ID
                            | !passes(q.offer.id, q.mask, running_priority(q.apr))) then
          q.offer := no_choice();
        end;
      elsif acknowledge_fast then
        l := line_of(x);
        if ACK_OWNS_ROW_BUFFER then
          q.scan := S_IDLE;
          q.rescan := false;
          undefine q.scan_wait;
          undefine q.scan_line;
          undefine q.scan_expect;
          undefine q.scan_row;
          undefine q.scan_mask;
          undefine q.scan_running;
        end;
        if !(q.rb_valid & q.rb_line = l) then
          error "row buffer replaced under an acknowledge";
        end;
        q.rb_row[slot_of(x)] := false;
        q.rb_dirty := true;
        q.truth[l][slot_of(x)] := false;
        q.summary[l] := group_summary(l, q.rb_row, c.group_enable);
        written[l] := true;
        q.offer := no_choice();
        q.held := no_choice();
        start_rescan(q);
      else
        if c.crossed.valid then
          error "second crossed acknowledge before the first was written";
        end;
        l := line_of(x);
        q.crossed := choice(x);
        if q.offer.valid
           & !passes(q.offer.id, q.mask, running_priority(q.apr)) then
          q.offer := no_choice();
        end;
      end;
    case R_EOI:
      if REDECIDE_WITH_NEW_HELD then
        reference := q.held;
      else
        reference := c.held;
      end;
      done := false;
      for p : prio_t do
        if !done & c.apr[p] then
          q.apr[p] := false;
          done := true;
        end;
      end;
      if c.link_sgi then
        q.sgi_active := false;
      else
        load_offer(decide(reference, c, q.mask, running_priority(q.apr)), sgi_change, offer_loaded);
      end;
    case R_MASK:
      if REDECIDE_WITH_NEW_HELD then
        reference := q.held;
      else
        reference := c.held;
      end;
      q.mask := c.link_mask;
      q.group_enable := enables_of(c.link_enables);

      -- A change of group enables voids the held candidate and is decided by
      -- a scan. The standing offer stays while it is still eligible.
      if q.group_enable != c.group_enable then
        q.held := no_choice();
        if q.offer.valid & !(enabled(q.offer.id, q.group_enable)
                             & passes(q.offer.id, q.mask, running_priority(q.apr))) then
          q.offer := no_choice();
        end;
        if GROUP_CHANGE_RESCANS then
          start_rescan(q);
        end;
        if exists g : group_t do q.group_enable[g] & !c.group_enable[g] end then
          q.enable_watch := true;
        end;
      else
        load_offer(decide(reference, c, q.mask, running_priority(q.apr)), sgi_change, offer_loaded);
      end;
    case R_RESIDENCY:
      q.offer := no_choice();
      q.held := no_choice();
      q.mask := 0;
      q.group_enable := enables_of(0);
      for p : prio_t do
        q.apr[p] := false;
      end;
      q.scan := S_IDLE;
      undefine q.scan_wait;
      undefine q.scan_line;
      undefine q.scan_expect;
      undefine q.scan_row;
      undefine q.scan_mask;
      undefine q.scan_running;
      q.rescan := false;
      q.enable_watch := false;
      q.switch_phase := SW_FENCE;
    else
    end;
    q.link_kind := R_NONE;
    q.link_sgi := false;
    undefine q.link_id;
    undefine q.link_mask;
    undefine q.link_enables;

    -- tree keys follow every summary write and every change of enables
    for k : line_t do
      if written[k] | (KEYS_FOLLOW_ENABLES & q.group_enable != c.group_enable) then
        q.key[k] := line_key(q.summary[k], q.group_enable);
      end;
    end;

    -- A standing SGI offer that the change of this cycle makes ineligible is
    -- withdrawn, and the next cycle decides again.
    if sgi_change then
      q.sgi_redecide := true;
      if !offer_loaded & q.offer.valid & q.offer.id = SGI_ID
         & !(q.sgi_pending & !q.sgi_active & enabled(SGI_ID, q.group_enable)
             & passes(SGI_ID, q.mask, running_priority(q.apr))) then
        q.offer := no_choice();
      end;
    end;

    -- offer check at the end of the cycle
    if offer_loaded & q.offer.valid then
      x := q.offer.id;
      if x = SGI_ID then
        if !(q.sgi_pending & !q.sgi_active & enabled(x, q.group_enable)
             & passes(x, q.mask, running_priority(q.apr))) then
          error "offer of an SGI that is not pending, inactive and eligible";
        end;
      elsif !(q.truth[line_of(x)][slot_of(x)] & enabled(x, q.group_enable)
              & passes(x, q.mask, running_priority(q.apr))) then
        error "offer of a vLPI that is not pending and eligible";
      end;
    end;
    config_prio[SGI_ID] := sgi_priority;

    -- bound watch after an acknowledge, end of interrupt or mask request
    if q.watch != W_NONE then
      if request != 0 | event != 0 then
        q.watch := W_NONE;
        undefine q.watch_age;
      elsif c.watch_age + 1 = ACK_BOUND - 1 then
        if !offer_is_best(q) then
          error "offer not settled within the bound";
        end;
        q.watch := W_NONE;
        undefine q.watch_age;
      else
        q.watch_age := c.watch_age + 1;
      end;
    end;

    -- inputs captured at the end of the cycle (cycle 0)
    if request > 0 then
      requests_left := requests_left - 1;
      if quiescent(c) & event = 0 & request != 3 then
        q.watch := (request = 1 ? W_ACK : (request = 2 ? W_EOI : W_MASK));
        q.watch_age := 0;
      end;
      if request = 1 then
        q.link_kind := R_ACK;
        q.link_id := c.offer.id;
        q.link_sgi := (c.offer.id = SGI_ID);
        q.core_apr[config_prio[c.offer.id]] := true;
        q.core_sgi_level[config_prio[c.offer.id]] := (c.offer.id = SGI_ID);
      elsif request = 2 then
        -- the end of interrupt names the interrupt of the running priority
        q.link_kind := R_EOI;
        q.link_sgi := c.core_sgi_level[running_priority(c.core_apr)];
        q.core_apr[running_priority(c.core_apr)] := false;
        q.core_sgi_level[running_priority(c.core_apr)] := false;
      elsif request = 3 then
        q.link_kind := R_RESIDENCY;
        q.core_mask := 0;
        for p : prio_t do
          q.core_apr[p] := false;
          q.core_sgi_level[p] := false;
        end;
        switches_left := switches_left - 1;
      else
        q.link_kind := R_MASK;
        q.link_mask := 1 + (request - 4) / 2;
        q.link_enables := ((request - 4) % 2 = 0 ? 3 : 1);
        q.core_mask := q.link_mask;
      end;
    end;
    if event > 0 then
      events_left := events_left - 1;
      seq := c.accepted + 1;
      q.accepted := seq;
      if event <= 2 * LINES * SLOTS then
        x := (event - 1) / 2;
        push_queue(q, ((event - 1) % 2 = 0 ? E_SET : E_CLEAR), x, seq, 0);
      elsif event = 2 * LINES * SLOTS + 1 then
        push_queue(q, E_SGI_SET, 0, seq, 0);
      elsif event = 2 * LINES * SLOTS + 2 then
        push_queue(q, E_SGI_CLEAR, 0, seq, 0);
      else
        push_queue(q, E_SGI_CONFIGURE, 0, seq, event - 2 * LINES * SLOTS - 3);
      end;
    end;

    -- cycles without settling once every input is spent
    if quiescent(q) | q.switch_phase != SW_NONE then
      settle_age := 0;
    elsif events_left = 0 & requests_left = 0 & settle_age < SETTLE_CYCLES then
      settle_age := settle_age + 1;
    end;
    update_inputs();
  end;
end;

-- properties

invariant "row buffer is the youngest copy of its line"
  q.rb_valid -> q.rb_row = q.truth[q.rb_line];

invariant "line SRAM current but for an owed acknowledge write"
  forall l : line_t do
    (q.rb_valid & q.rb_dirty & q.rb_line = l) | q.rmw_busy & q.rmw_line = l
    | q.sram[l] = q.truth[l]
  end;

invariant "keys bound their lines"
  q.switch_phase = SW_NONE -> keys_bound();

invariant "no offer during a switch"
  q.switch_phase != SW_NONE -> !q.offer.valid;

invariant "settled offer is the best eligible vLPI or SGI"
  quiescent(q) -> offer_is_best(q);

invariant "every event committed when settled"
  quiescent(q) -> q.committed = q.accepted;

invariant "settled within the quiet time"
  settle_age < SETTLE_CYCLES;
