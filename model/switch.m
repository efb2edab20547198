-- Context switch of one core: router, quad, engine and memory

const
  VPES : 2;
  SLOTS : 1;
  BEATS : 2;
  CORE_QUEUE_DEPTH : 2;
  ENGINE_QUEUE_DEPTH : 2;
  RESPONSE_DEPTH : 2;
  LINE_BUS_DEPTH : 3;
  SWITCH_FIFO_DEPTH : 2;
  MERGER_ENTRIES : 2;
  EVENTS : 3;
  SWITCHES : 2;

  -- Ordering rules, each of which brings back its counterexample when set
  -- false
  QUAD_WAITS_FOR_DONE : true;
  READ_WAITS_FOR_WRITE : true;
  LOAD_APPLIES_MERGER : true;
  LOAD_FROM_BEAT_STORE : true;
  CANDIDATE_IGNORES_MIRROR : true;
  MERGE_KEPT_FOR_LOAD : true;
  OLD_EVENTS_TO_MEMORY : true;
  LATEST_OPERATION_WINS : true;
  CLEAN_WAITS_FOR_MERGER : true;

type
  vpe_t : 0..VPES-1;
  slot_t : 0..SLOTS-1;

  -- beat 0 is the line's pending beat, beat 1 the SGI beat (index 64)
  beat_t : 0..BEATS-1;
  bits_t : array [slot_t] of boolean;
  op_t : enum { OP_NONE, OP_SET, OP_CLEAR };
  ops_t : array [slot_t] of op_t;

  -- routed event; the quad chain carries no vPE, so vpe is only checked
  event_kind_t : enum { EV_SET, EV_CLEAR, EV_FENCE };
  event_t : record
    kind : event_kind_t;
    vpe : vpe_t;
    beat : beat_t;
    slot : slot_t;
  end;

  response_kind_t : enum { RSP_CLEAN_LINE, RSP_CLEAN_SKIP, RSP_SGI_SAVE, RSP_CLEAN_END };
  response_t : record
    kind : response_kind_t;
    pending : bits_t;
    candidate : boolean;
  end;

  line_kind_t : enum { LINE_LOAD, LINE_EVENT, LINE_DONE };
  line_message_t : record
    kind : line_kind_t;
    beat : beat_t;
    pending : bits_t;
    event : event_t;
  end;

  quad_phase_t : enum { Q_RUN, Q_CLEAN, Q_CLEAN_SGI, Q_CLEAN_END, Q_WAIT_DONE };
  clean_state_t : enum { CLEAN_WAIT, CLEAN_HELD, CLEAN_WRITING, CLEAN_WRITTEN, CLEAN_NONE };
  load_state_t : enum { LOAD_IDLE, LOAD_READING, LOAD_HELD, LOAD_SENT, LOAD_NONE };
  merger_state_t : enum { M_FREE, M_WAIT, M_READING, M_READY, M_WRITING, M_KEPT };
  store_t : array [beat_t] of bits_t;
  merger_index_t : scalarset(MERGER_ENTRIES);

var
  -- top: residency map and switch control
  map_valid : boolean;
  map_vpe : vpe_t;
  map_switching : boolean;
  residency_valid : boolean;
  residency_target_valid : boolean;
  residency_target : vpe_t;
  loaded_seen : boolean;

  -- destination queues
  core_queue : array [0..CORE_QUEUE_DEPTH-1] of event_t;
  core_count : 0..CORE_QUEUE_DEPTH;
  engine_queue : array [0..ENGINE_QUEUE_DEPTH-1] of event_t;
  engine_count : 0..ENGINE_QUEUE_DEPTH;

  -- quad, one core with one line
  quad_owner_valid : boolean;
  quad_owner : vpe_t;
  quad_switching : boolean;
  quad_target_valid : boolean;
  quad_target : vpe_t;
  quad_phase : quad_phase_t;
  quad_candidate : boolean;
  mask_all : boolean;

  -- the line (beat 0) and the SGI flops (beat 1); the SGIs have no tag in
  -- the RTL, and their tag here only serves the ownership check
  line_valid : array [beat_t] of boolean;
  line_tag : array [beat_t] of vpe_t;
  line_pending : store_t;

  -- response chain and line bus
  responses : array [0..RESPONSE_DEPTH-1] of response_t;
  response_count : 0..RESPONSE_DEPTH;
  line_bus : array [0..LINE_BUS_DEPTH-1] of line_message_t;
  line_count : 0..LINE_BUS_DEPTH;

  -- engine switch sequencer
  engine_busy : boolean;
  old_valid : boolean;
  old_vpe : vpe_t;
  new_valid : boolean;
  new_vpe : vpe_t;
  clean_state : array [beat_t] of clean_state_t;
  old_ops : array [beat_t] of ops_t;
  beat : store_t;
  clean_ended : boolean;
  load_state : array [beat_t] of load_state_t;
  load_line : store_t;
  switch_fifo : array [0..SWITCH_FIFO_DEPTH-1] of event_t;
  switch_count : 0..SWITCH_FIFO_DEPTH;
  loaded_sent : boolean;
  fenced : boolean;

  -- pending merger
  merger : array [merger_index_t] of record
    state : merger_state_t;
    vpe : vpe_t;
    beat : beat_t;
    ops : ops_t;
    data : bits_t;
    early : boolean;
  end;

  -- memory: one pending beat and one SGI beat per vPE
  memory : array [vpe_t] of store_t;

  -- checks: pending state in the order the events were accepted, and
  -- doorbells requested since each vPE was last resident
  expected : array [vpe_t] of store_t;
  doorbell : array [vpe_t] of boolean;
  events_left : 0..EVENTS;
  switches_left : 0..SWITCHES;
  sgi_events : boolean;

-- functions

function apply_ops(pending : bits_t; ops : ops_t) : bits_t;
var result : bits_t;
begin
  result := pending;
  for s : slot_t do
    if ops[s] = OP_SET then
      result[s] := true;
    elsif ops[s] = OP_CLEAR then
      result[s] := false;
    end;
  end;
  return result;
end;

function any_pending(pending : store_t) : boolean;
begin
  return exists b : beat_t do exists s : slot_t do pending[b][s] end end;
end;

function routes_to_core(v : vpe_t) : boolean;
begin
  return map_valid & map_vpe = v & !map_switching;
end;

function is_old(v : vpe_t) : boolean;
begin
  return engine_busy & old_valid & old_vpe = v;
end;

function is_new(v : vpe_t) : boolean;
begin
  return engine_busy & new_valid & new_vpe = v;
end;

-- a kept entry writes nothing, so the clean need not wait for it
function merger_holds(v : vpe_t; b : beat_t) : boolean;
begin
  return exists i : merger_index_t do
    merger[i].state != M_FREE & merger[i].state != M_KEPT
    & merger[i].vpe = v & merger[i].beat = b
  end;
end;

function merger_open(v : vpe_t; b : beat_t) : boolean;
begin
  return exists i : merger_index_t do
    (merger[i].state = M_WAIT | merger[i].state = M_READING)
    & merger[i].vpe = v & merger[i].beat = b
  end;
end;

function merger_free() : boolean;
begin
  return exists i : merger_index_t do merger[i].state = M_FREE end;
end;

function writes_to(v : vpe_t; b : beat_t) : 0..MERGER_ENTRIES+1;
var count : 0..MERGER_ENTRIES+1;
begin
  count := 0;
  if is_old(v) & clean_state[b] = CLEAN_WRITING then
    count := count + 1;
  end;
  for i : merger_index_t do
    if merger[i].state = M_WRITING & merger[i].vpe = v & merger[i].beat = b then
      count := count + 1;
    end;
  end;
  return count;
end;

-- a merger entry that has its read data but has not written it yet
function merger_ready(v : vpe_t; b : beat_t) : boolean;
begin
  return exists i : merger_index_t do
    merger[i].state = M_READY & merger[i].vpe = v & merger[i].beat = b
  end;
end;

-- merger entry that the load of its vPE keeps in place of a write
function merger_kept(v : vpe_t; b : beat_t) : boolean;
begin
  return exists i : merger_index_t do
    merger[i].state = M_KEPT & merger[i].vpe = v & merger[i].beat = b
  end;
end;

-- merger write issued before the switch to the incoming vPE
function early_write(v : vpe_t; b : beat_t) : boolean;
begin
  return exists i : merger_index_t do
    merger[i].state = M_WRITING & merger[i].vpe = v & merger[i].beat = b & merger[i].early
  end;
end;

-- the load applies the operations of every merger entry for its beat, those
-- that have read the beat ahead of the one still open
function merger_applied(v : vpe_t; b : beat_t; pending : bits_t) : bits_t;
var result : bits_t;
begin
  result := pending;
  for i : merger_index_t do
    if (merger[i].state = M_READY | merger[i].state = M_WRITING | merger[i].state = M_KEPT)
       & merger[i].vpe = v & merger[i].beat = b then
      result := apply_ops(result, merger[i].ops);
    end;
  end;
  for i : merger_index_t do
    if (merger[i].state = M_WAIT | merger[i].state = M_READING)
       & merger[i].vpe = v & merger[i].beat = b then
      result := apply_ops(result, merger[i].ops);
    end;
  end;
  return result;
end;

function same_vpe() : boolean;
begin
  return engine_busy & old_valid & new_valid & old_vpe = new_vpe;
end;

-- the quad has sent beat b of its clean: the line first, then the SGIs
function quad_cleaned(b : beat_t) : boolean;
begin
  return quad_phase = Q_CLEAN_END | quad_phase = Q_WAIT_DONE
         | (quad_phase = Q_CLEAN_SGI & b = 0);
end;

-- Events for the outgoing vPE whose beat is already on its way to memory go
-- to the merger, or in the variant without that rule, to the incoming line.
function to_switch_fifo(e : event_t) : boolean;
begin
  return is_new(e.vpe)
         | (!OLD_EVENTS_TO_MEMORY & is_old(e.vpe)
            & (clean_state[e.beat] = CLEAN_WRITING | clean_state[e.beat] = CLEAN_WRITTEN));
end;

function quiescent() : boolean;
begin
  return core_count = 0 & engine_count = 0 & response_count = 0 & line_count = 0
    & !residency_valid & !loaded_seen & !quad_switching & !engine_busy
    & forall i : merger_index_t do merger[i].state = M_FREE end;
end;

-- queue steps

procedure push_core(e : event_t);
begin
  core_queue[core_count] := e;
  core_count := core_count + 1;
end;

procedure pop_core();
begin
  for i := 0 to CORE_QUEUE_DEPTH - 2 do
    core_queue[i] := core_queue[i + 1];
  end;
  undefine core_queue[CORE_QUEUE_DEPTH - 1];
  core_count := core_count - 1;
end;

procedure push_engine(e : event_t);
begin
  engine_queue[engine_count] := e;
  engine_count := engine_count + 1;
end;

procedure pop_engine();
begin
  for i := 0 to ENGINE_QUEUE_DEPTH - 2 do
    engine_queue[i] := engine_queue[i + 1];
  end;
  undefine engine_queue[ENGINE_QUEUE_DEPTH - 1];
  engine_count := engine_count - 1;
end;

procedure push_response(r : response_t);
begin
  responses[response_count] := r;
  response_count := response_count + 1;
end;

procedure pop_response();
begin
  for i := 0 to RESPONSE_DEPTH - 2 do
    responses[i] := responses[i + 1];
  end;
  undefine responses[RESPONSE_DEPTH - 1];
  response_count := response_count - 1;
end;

procedure push_line(m : line_message_t);
begin
  line_bus[line_count] := m;
  line_count := line_count + 1;
end;

procedure pop_line();
begin
  for i := 0 to LINE_BUS_DEPTH - 2 do
    line_bus[i] := line_bus[i + 1];
  end;
  undefine line_bus[LINE_BUS_DEPTH - 1];
  line_count := line_count - 1;
end;

procedure pop_switch_fifo();
begin
  for i := 0 to SWITCH_FIFO_DEPTH - 2 do
    switch_fifo[i] := switch_fifo[i + 1];
  end;
  undefine switch_fifo[SWITCH_FIFO_DEPTH - 1];
  switch_count := switch_count - 1;
end;

procedure request_doorbell(v : vpe_t);
begin
  doorbell[v] := true;
end;

procedure free_entry(i : merger_index_t);
begin
  merger[i].state := M_FREE;
  undefine merger[i].vpe;
  undefine merger[i].beat;
  undefine merger[i].ops;
  undefine merger[i].data;
  undefine merger[i].early;
end;

-- the load has its beat, with the kept entries' operations applied
procedure release_kept(b : beat_t);
begin
  for i : merger_index_t do
    if merger[i].state = M_KEPT & merger[i].beat = b then
      free_entry(i);
    end;
  end;
end;

-- quad update of the line or the SGIs from its queue or the line bus
procedure quad_apply(e : event_t);
begin
  if !line_valid[e.beat] | line_tag[e.beat] != e.vpe then
    error "event applied to a line or SGI its vPE does not own";
  end;
  line_pending[e.beat][e.slot] := (e.kind = EV_SET);
end;

-- merger entry for a non-resident event: fold into an entry that has not
-- read its beat yet, else take a new one behind any write to the beat
procedure merge(e : event_t);
var done : boolean;
begin
  done := false;
  for i : merger_index_t do
    if !done & (merger[i].state = M_WAIT | merger[i].state = M_READING)
       & merger[i].vpe = e.vpe & merger[i].beat = e.beat then
      if LATEST_OPERATION_WINS | e.kind = EV_SET | merger[i].ops[e.slot] != OP_SET then
        merger[i].ops[e.slot] := (e.kind = EV_SET ? OP_SET : OP_CLEAR);
      end;
      done := true;
    end;
  end;
  for i : merger_index_t do
    if !done & merger[i].state = M_FREE then
      merger[i].state := M_WAIT;
      merger[i].vpe := e.vpe;
      merger[i].beat := e.beat;
      for s : slot_t do
        merger[i].ops[s] := OP_NONE;
      end;
      merger[i].ops[e.slot] := (e.kind = EV_SET ? OP_SET : OP_CLEAR);
      merger[i].early := false;
      done := true;
    end;
  end;
  assert done "merger entry expected";
end;

-- Configuration 1 sends three events to the line only, configuration 2 two
-- events to the line or the SGIs. Both save and restore the SGI beat.
ruleset configuration : 1..2 do
startstate
begin
  -- vPE 0 resident with its line and SGIs loaded, nothing pending anywhere
  map_valid := true;
  map_vpe := 0;
  map_switching := false;
  residency_valid := false;
  undefine residency_target_valid;
  undefine residency_target;
  loaded_seen := false;

  undefine core_queue;
  core_count := 0;
  undefine engine_queue;
  engine_count := 0;

  quad_owner_valid := true;
  quad_owner := 0;
  quad_switching := false;
  undefine quad_target_valid;
  undefine quad_target;
  quad_phase := Q_RUN;
  undefine quad_candidate;
  mask_all := false;
  for b : beat_t do
    line_valid[b] := true;
    line_tag[b] := 0;
    for s : slot_t do
      line_pending[b][s] := false;
    end;
  end;

  undefine responses;
  response_count := 0;
  undefine line_bus;
  line_count := 0;

  engine_busy := false;
  undefine old_valid;
  undefine old_vpe;
  undefine new_valid;
  undefine new_vpe;
  undefine clean_state;
  undefine old_ops;
  undefine beat;
  undefine clean_ended;
  undefine load_state;
  undefine load_line;
  undefine switch_fifo;
  switch_count := 0;
  undefine loaded_sent;
  undefine fenced;

  for i : merger_index_t do
    merger[i].state := M_FREE;
    undefine merger[i].vpe;
    undefine merger[i].beat;
    undefine merger[i].ops;
    undefine merger[i].data;
    undefine merger[i].early;
  end;

  for v : vpe_t do
    for b : beat_t do
      for s : slot_t do
        memory[v][b][s] := false;
        expected[v][b][s] := false;
      end;
    end;
    doorbell[v] := false;
  end;
  sgi_events := (configuration = 2);
  events_left := (configuration = 2 ? EVENTS - 1 : EVENTS);
  switches_left := SWITCHES;
end;
end;

-- event port and router

ruleset v : vpe_t; b : beat_t; s : slot_t; set : boolean do
  rule "event accepted"
    events_left > 0 & (b = 0 | sgi_events)
    & (routes_to_core(v) ? core_count < CORE_QUEUE_DEPTH : engine_count < ENGINE_QUEUE_DEPTH)
  ==>
  var e : event_t;
  begin
    events_left := events_left - 1;
    expected[v][b][s] := set;
    e.kind := (set ? EV_SET : EV_CLEAR);
    e.vpe := v;
    e.beat := b;
    e.slot := s;
    if routes_to_core(v) then
      push_core(e);
    else
      push_engine(e);
    end;
  end;
end;

-- core link: residency and mask requests

ruleset target_valid : boolean; t : vpe_t do
  rule "core requests residency"
    switches_left > 0 & !quad_switching & (target_valid | t = 0)
  ==>
  begin
    switches_left := switches_left - 1;
    quad_switching := true;
    quad_target_valid := target_valid;
    if target_valid then
      quad_target := t;
    end;
    mask_all := true;
    residency_valid := true;
    residency_target_valid := target_valid;
    if target_valid then
      residency_target := t;
    end;
  end;
end;

rule "core restores mask"
  !quad_switching & mask_all
==>
begin
  mask_all := false;
end;

-- top: switch start and end fence

rule "top starts switch"
  residency_valid & !engine_busy & core_count < CORE_QUEUE_DEPTH
==>
var fence : event_t;
begin
  engine_busy := true;
  old_valid := map_valid;
  if map_valid then
    old_vpe := map_vpe;
  end;
  new_valid := residency_target_valid;
  if residency_target_valid then
    new_vpe := residency_target;
    doorbell[residency_target] := false;
  end;

  -- merger writes to the incoming vPE already issued give the load a copy
  for i : merger_index_t do
    if merger[i].state != M_FREE then
      merger[i].early := residency_target_valid & merger[i].vpe = residency_target
                         & merger[i].state = M_WRITING;
    end;
  end;
  for b : beat_t do
    clean_state[b] := CLEAN_WAIT;
    for s : slot_t do
      old_ops[b][s] := OP_NONE;
    end;
    load_state[b] := (residency_target_valid ? LOAD_IDLE : LOAD_NONE);
  end;
  clean_ended := false;
  loaded_sent := false;
  fenced := false;

  map_valid := residency_target_valid;
  if residency_target_valid then
    map_vpe := residency_target;
  else
    undefine map_vpe;
  end;
  map_switching := true;
  residency_valid := false;
  undefine residency_target_valid;
  undefine residency_target;

  fence.kind := EV_FENCE;
  undefine fence.vpe;
  undefine fence.beat;
  undefine fence.slot;
  push_core(fence);
end;

rule "top marks core resident"
  loaded_seen & engine_count < ENGINE_QUEUE_DEPTH
==>
var fence : event_t;
begin
  map_switching := false;
  loaded_seen := false;
  fence.kind := EV_FENCE;
  undefine fence.vpe;
  undefine fence.beat;
  undefine fence.slot;
  push_engine(fence);
end;

-- quad

rule "quad takes event"
  core_count > 0
  & (quad_phase = Q_RUN
     | (!QUAD_WAITS_FOR_DONE & quad_phase = Q_WAIT_DONE
        & core_queue[0].kind != EV_FENCE & line_valid[core_queue[0].beat]))
==>
begin
  if core_queue[0].kind = EV_FENCE then
    if !quad_switching then
      error "start fence without a residency request";
    end;
    quad_phase := Q_CLEAN;
  else
    quad_apply(core_queue[0]);
  end;
  pop_core();
end;

rule "quad cleans line"
  quad_phase = Q_CLEAN & response_count < RESPONSE_DEPTH
==>
var r : response_t;
begin
  if line_valid[0] & quad_owner_valid & line_tag[0] = quad_owner then
    r.kind := RSP_CLEAN_LINE;
    r.pending := line_pending[0];
  else
    r.kind := RSP_CLEAN_SKIP;
    for s : slot_t do
      r.pending[s] := false;
    end;
  end;
  undefine r.candidate;
  push_response(r);

  quad_candidate := line_valid[0] & exists s : slot_t do line_pending[0][s] end;
  line_valid[0] := false;
  undefine line_tag[0];
  undefine line_pending[0];
  quad_phase := Q_CLEAN_SGI;
end;

-- The SGIs follow the line responses. They have no tag, so they are sent
-- whether a vPE was resident or not, as zeros for none.
rule "quad saves SGIs"
  quad_phase = Q_CLEAN_SGI & response_count < RESPONSE_DEPTH
==>
var r : response_t;
begin
  r.kind := RSP_SGI_SAVE;
  for s : slot_t do
    r.pending[s] := line_valid[1] & line_pending[1][s];
  end;
  undefine r.candidate;
  push_response(r);

  quad_candidate := quad_candidate
                    | (line_valid[1] & exists s : slot_t do line_pending[1][s] end);
  quad_candidate := quad_candidate & (CANDIDATE_IGNORES_MIRROR | !mask_all);
  line_valid[1] := false;
  undefine line_tag[1];
  undefine line_pending[1];
  quad_phase := Q_CLEAN_END;
end;

rule "quad ends clean"
  quad_phase = Q_CLEAN_END & response_count < RESPONSE_DEPTH
==>
var r : response_t;
begin
  r.kind := RSP_CLEAN_END;
  undefine r.pending;
  r.candidate := quad_candidate;
  push_response(r);
  undefine quad_candidate;
  quad_phase := Q_WAIT_DONE;
end;

rule "quad takes line message"
  line_count > 0
==>
var m : line_message_t;
begin
  m := line_bus[0];
  pop_line();
  switch m.kind
  case LINE_LOAD:
    if !quad_cleaned(m.beat) then
      error "line load before its clean";
    end;
    if line_valid[m.beat] then
      error "line loaded twice";
    end;
    if !quad_target_valid then
      error "line load in a switch to no vPE";
    end;
    line_valid[m.beat] := true;
    line_tag[m.beat] := quad_target;
    line_pending[m.beat] := m.pending;
  case LINE_EVENT:
    if !quad_cleaned(m.event.beat) then
      error "line event outside a switch";
    end;
    quad_apply(m.event);
  case LINE_DONE:
    if quad_phase != Q_WAIT_DONE then
      error "done before the clean ended";
    end;
    if quad_target_valid & !(line_valid[0] & line_valid[1]) then
      error "done before the line and the SGIs were loaded";
    end;
    quad_owner_valid := quad_target_valid;
    if quad_target_valid then
      quad_owner := quad_target;
    else
      undefine quad_owner;
    end;
    quad_switching := false;
    undefine quad_target_valid;
    undefine quad_target;
    quad_phase := Q_RUN;
  end;
end;

-- engine: event intake

rule "engine takes event"
  engine_count > 0
  & (engine_queue[0].kind = EV_FENCE
     | (to_switch_fifo(engine_queue[0])
        ? switch_count < SWITCH_FIFO_DEPTH
        : ((is_old(engine_queue[0].vpe)
            & (clean_state[engine_queue[0].beat] = CLEAN_WAIT
               | clean_state[engine_queue[0].beat] = CLEAN_HELD))
           | merger_open(engine_queue[0].vpe, engine_queue[0].beat) | merger_free())))
==>
var e : event_t;
begin
  e := engine_queue[0];
  pop_engine();
  if e.kind = EV_FENCE then
    if !engine_busy | !loaded_sent | fenced then
      error "end fence outside a loaded switch";
    end;
    fenced := true;
  elsif to_switch_fifo(e) then
    if fenced then
      error "event for the switch FIFO behind the end fence";
    end;
    switch_fifo[switch_count] := e;
    switch_count := switch_count + 1;
  elsif is_old(e.vpe) & clean_state[e.beat] = CLEAN_WAIT then
    old_ops[e.beat][e.slot] := (e.kind = EV_SET ? OP_SET : OP_CLEAR);
    if e.kind = EV_SET then
      request_doorbell(e.vpe);
    end;
  elsif is_old(e.vpe) & clean_state[e.beat] = CLEAN_HELD then
    beat[e.beat][e.slot] := (e.kind = EV_SET);
    if e.kind = EV_SET then
      request_doorbell(e.vpe);
    end;
  else
    merge(e);
    if e.kind = EV_SET then
      request_doorbell(e.vpe);
    end;
  end;
end;

-- engine: clean side

procedure take_clean(b : beat_t; r : response_t);
begin
  if clean_state[b] != CLEAN_WAIT then
    error "clean response not expected";
  end;
  if old_valid then
    beat[b] := apply_ops(r.pending, old_ops[b]);
    clean_state[b] := CLEAN_HELD;
  else
    clean_state[b] := CLEAN_NONE;
  end;
  undefine old_ops[b];
end;

rule "engine takes clean response"
  response_count > 0
==>
var r : response_t;
begin
  r := responses[0];
  pop_response();
  if !engine_busy then
    error "clean response with no switch";
  end;
  switch r.kind
  case RSP_CLEAN_LINE:
    if !old_valid then
      error "clean line not expected";
    end;
    take_clean(0, r);
  case RSP_CLEAN_SKIP:
    if old_valid then
      error "clean skip for a held line";
    end;
    take_clean(0, r);
  case RSP_SGI_SAVE:
    if clean_state[0] = CLEAN_WAIT then
      error "SGI save ahead of the line";
    end;
    take_clean(1, r);
  case RSP_CLEAN_END:
    if clean_state[1] = CLEAN_WAIT | clean_ended then
      error "clean end not expected";
    end;
    clean_ended := true;
    if r.candidate & old_valid then
      request_doorbell(old_vpe);
    end;
  end;
end;

-- A merger entry whose operations a load has already taken can still be
-- reading or writing this beat when the vPE leaves again, so the clean write
-- waits until the merger holds no entry for it. The SGI beat goes after
-- RSP_CLEAN_END, which carries the active bits.
ruleset b : beat_t do
  rule "engine writes beat"
    engine_busy & clean_state[b] = CLEAN_HELD & (b = 0 | clean_ended)
    & (!CLEAN_WAITS_FOR_MERGER | !merger_holds(old_vpe, b))
  ==>
  begin
    clean_state[b] := CLEAN_WRITING;
  end;

  rule "memory takes clean write"
    engine_busy & clean_state[b] = CLEAN_WRITING
  ==>
  begin
    memory[old_vpe][b] := beat[b];
    if !same_vpe() | load_state[b] != LOAD_IDLE then
      undefine beat[b];
    end;
    clean_state[b] := CLEAN_WRITTEN;
  end;

  -- engine: load side

  rule "engine reads beat"
    engine_busy & load_state[b] = LOAD_IDLE
    & !(LOAD_FROM_BEAT_STORE & same_vpe())
    & (!READ_WAITS_FOR_WRITE
       | (same_vpe() ? writes_to(new_vpe, b) = 0 : !early_write(new_vpe, b)))
  ==>
  begin
    if writes_to(new_vpe, b) > 0 then
      error "read of a beat issued with a write outstanding";
    end;
    load_state[b] := LOAD_READING;
  end;

  rule "memory answers load read"
    engine_busy & load_state[b] = LOAD_READING
  ==>
  begin
    load_line[b] := memory[new_vpe][b];
    if LOAD_APPLIES_MERGER then
      load_line[b] := merger_applied(new_vpe, b, load_line[b]);
    end;
    load_state[b] := LOAD_HELD;
    release_kept(b);
  end;

  -- A merger write of the incoming vPE issued before the switch leaves its
  -- beat in the staging SRAM, and the load takes that copy instead of
  -- reading behind the write. The SGI beat follows the same rule.
  rule "engine takes merger copy"
    engine_busy & load_state[b] = LOAD_IDLE & !same_vpe() & early_write(new_vpe, b)
  ==>
  var copy : bits_t;
  begin
    for i : merger_index_t do
      if merger[i].state = M_WRITING & merger[i].vpe = new_vpe & merger[i].beat = b
         & merger[i].early then
        copy := merger[i].data;
      end;
    end;
    load_line[b] := copy;
    if LOAD_APPLIES_MERGER then
      load_line[b] := merger_applied(new_vpe, b, load_line[b]);
    end;
    load_state[b] := LOAD_HELD;
    release_kept(b);
  end;

  -- A switch back to the vPE the core holds takes the clean's beat.
  rule "engine takes beat store"
    LOAD_FROM_BEAT_STORE & same_vpe() & load_state[b] = LOAD_IDLE
    & (clean_state[b] = CLEAN_HELD | clean_state[b] = CLEAN_WRITING
       | clean_state[b] = CLEAN_WRITTEN)
  ==>
  begin
    load_line[b] := beat[b];
    if clean_state[b] = CLEAN_WRITTEN then
      undefine beat[b];
    end;
    load_state[b] := LOAD_HELD;
    release_kept(b);
  end;

  -- The SGI word goes after the line and after RSP_CLEAN_END.
  rule "engine sends line"
    engine_busy & load_state[b] = LOAD_HELD & clean_state[b] != CLEAN_WAIT
    & (b = 0 | (clean_ended & load_state[0] = LOAD_SENT))
    & line_count < LINE_BUS_DEPTH
  ==>
  var m : line_message_t;
  begin
    m.kind := LINE_LOAD;
    m.beat := b;
    m.pending := load_line[b];
    undefine m.event;
    push_line(m);
    undefine load_line[b];
    load_state[b] := LOAD_SENT;
  end;
end;

-- an event for the incoming vPE follows the load of its line or SGIs
rule "engine forwards event"
  engine_busy & switch_count > 0 & load_state[switch_fifo[0].beat] = LOAD_SENT
  & line_count < LINE_BUS_DEPTH
==>
var m : line_message_t;
begin
  m.kind := LINE_EVENT;
  undefine m.beat;
  undefine m.pending;
  m.event := switch_fifo[0];
  push_line(m);
  pop_switch_fifo();
end;

rule "engine reports loaded"
  engine_busy & !loaded_sent & clean_ended
  & forall b : beat_t do
      (clean_state[b] = CLEAN_WRITTEN | clean_state[b] = CLEAN_NONE)
      & (load_state[b] = LOAD_SENT | load_state[b] = LOAD_NONE)
    end
==>
begin
  loaded_sent := true;
  loaded_seen := true;
end;

rule "engine sends done"
  engine_busy & fenced & switch_count = 0 & line_count < LINE_BUS_DEPTH
==>
var m : line_message_t;
begin
  m.kind := LINE_DONE;
  undefine m.beat;
  undefine m.pending;
  undefine m.event;
  push_line(m);

  engine_busy := false;
  undefine old_valid;
  undefine old_vpe;
  undefine new_valid;
  undefine new_vpe;
  undefine clean_state;
  undefine beat;
  undefine clean_ended;
  undefine load_state;
  undefine loaded_sent;
  undefine fenced;
  for i : merger_index_t do
    if merger[i].state != M_FREE then
      merger[i].early := false;
    end;
  end;
end;

-- pending merger

ruleset i : merger_index_t do
  -- An entry behind one that the load keeps reads only after the load has
  -- taken the beat. The load applies every entry of its beat, and with two
  -- of them past their read it could not tell which holds the later events.
  rule "merger reads beat"
    merger[i].state = M_WAIT & !merger_kept(merger[i].vpe, merger[i].beat)
    & (!READ_WAITS_FOR_WRITE
       | (writes_to(merger[i].vpe, merger[i].beat) = 0
          & !merger_ready(merger[i].vpe, merger[i].beat)))
  ==>
  begin
    if writes_to(merger[i].vpe, merger[i].beat) > 0 then
      error "read of a beat issued with a write outstanding";
    end;
    merger[i].state := M_READING;
  end;

  rule "memory answers merger read"
    merger[i].state = M_READING
  ==>
  begin
    merger[i].data := apply_ops(memory[merger[i].vpe][merger[i].beat], merger[i].ops);
    merger[i].state := M_READY;
  end;

  rule "merger writes beat"
    merger[i].state = M_READY & !is_new(merger[i].vpe)
  ==>
  begin
    merger[i].state := M_WRITING;
  end;

  -- A merge of the vPE being loaded writes nothing, and the vPE's next
  -- clean writes its bits. The entry is kept until the load has taken its
  -- beat, because a load that has not read the beat yet must still apply
  -- the operations. Once the beat is taken they are already in it.
  rule "merger leaves beat to load"
    merger[i].state = M_READY & is_new(merger[i].vpe)
  ==>
  begin
    if MERGE_KEPT_FOR_LOAD
       & (load_state[merger[i].beat] = LOAD_IDLE | load_state[merger[i].beat] = LOAD_READING) then
      merger[i].state := M_KEPT;
      undefine merger[i].data;
    else
      free_entry(i);
    end;
  end;

  rule "memory takes merger write"
    merger[i].state = M_WRITING
  ==>
  begin
    memory[merger[i].vpe][merger[i].beat] := merger[i].data;
    free_entry(i);
  end;
end;

-- end of traffic
rule "idle"
  quiescent() & events_left = 0 & switches_left = 0
==>
begin
end;

-- properties

invariant "line owned by the resident vPE"
  forall b : beat_t do
    (line_valid[b] ->
       ((!quad_cleaned(b) | quad_phase = Q_RUN)
        ? (quad_owner_valid & line_tag[b] = quad_owner)
        : (quad_target_valid & line_tag[b] = quad_target)))
    & (!quad_switching -> line_valid[b] = quad_owner_valid)
  end;

invariant "one write to a beat at a time"
  forall v : vpe_t do forall b : beat_t do
    writes_to(v, b) <= 1
  end end;

invariant "pending state as accepted"
  quiescent() ->
  forall v : vpe_t do forall b : beat_t do
    (map_valid & map_vpe = v)
      ? (line_valid[b] & line_tag[b] = v & line_pending[b] = expected[v][b])
      : memory[v][b] = expected[v][b]
  end end;

invariant "doorbell for a pending non-resident vPE"
  quiescent() ->
  forall v : vpe_t do
    (!(map_valid & map_vpe = v) & any_pending(expected[v])) -> doorbell[v]
  end;

liveness "every switch and event completes"
  quiescent();
