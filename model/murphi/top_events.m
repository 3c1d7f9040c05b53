-- Event queue, chain unit and sweep of the top, against the lanes' event and sweep ports, cycle by cycle

const
  -- A lane's error event must enter the event queue ahead of its sweep's
  -- events.
  ERROR_EVENT_FIRST: true;

  -- The chain unit takes a lane's sweep request only while none of that
  -- lane's events waits in the event queue's input register. Release 1.1
  -- took it at once, and the arbiter could then let the sweep's events into
  -- the queue ahead of the lane's error event.
  SWEEP_AFTER_LANE_EVENTS: true;

  EVQ_DEPTH: 8;
  CHAIN_MAX: 2;

  -- requesters of the event queue in round-robin order: our lane, the other
  -- lanes, the chain unit
  OURS: 0;
  OTHERS: 1;
  CHAIN: 2;
  NONE: 3;

type
  stored_t: 0..EVQ_DEPTH-1;
  chain_count_t: 0..CHAIN_MAX;
  requester_t: 0..2;
  owed_t: 0..2;
  owed_index_t: 0..1;

  lane_event_t: enum { NO_EVENT, ERROR_EVENT, DDGST_EVENT };

  chain_step_t: enum { C_IDLE, C_REFUSE, C_READ, C_TABLE, C_MARK, C_ABORT, C_WAIT, C_END };

  action_t: enum { A_NONE, A_ERROR, A_DDGST, A_SWEEP, A_OTHER_EVENT, A_OTHER_SWEEP, A_POST };

var
  -- our lane: its event output register, and the error events it has sent
  -- whose sweep requests it has not yet raised, oldest first. held marks a
  -- request whose error event still waits in the top's input register.
  lane_event: lane_event_t;
  owed: array [owed_index_t] of boolean;
  owed_count: owed_t;
  sweep_out: boolean;
  sweep_out_held: boolean;

  -- event queue: lane input registers, arbiter, storage
  lane_held: boolean;
  lane_ready: boolean;
  other_held: boolean;
  last_grant: requester_t;
  stored: stored_t;
  evt_valid: boolean;

  -- chain unit: waiting sweeps in arrival order, the post port, the job and
  -- its event register
  pending: boolean;
  pending_held: boolean;
  other_pending: boolean;
  ours_older: boolean;
  sweep_ready: boolean;
  post_valid: boolean;
  cmd_ready: boolean;
  chain: chain_step_t;
  chain_left: chain_count_t;
  job_held: boolean;
  chain_event: boolean;
  chain_event_held: boolean;

  -- the lanes, the transmit engine and the completion engine offer work
  environment_on: boolean;

function evq_full(): boolean;
begin
  return stored = EVQ_DEPTH - 1;
end;

function requesting(r: requester_t): boolean;
begin
  if evq_full() then
    return false;
  endif;
  switch r
  case OURS: return lane_held;
  case OTHERS: return other_held;
  else return chain_event;
  endswitch;
end;

-- round robin: the first request above the last grant, else the first
function grant(): 0..NONE;
begin
  for r: requester_t do
    if r > last_grant & requesting(r) then
      return r;
    endif;
  endfor;
  for r: requester_t do
    if requesting(r) then
      return r;
    endif;
  endfor;
  return NONE;
end;

function job_starts(): boolean;
begin
  return chain = C_IDLE & !post_valid & (pending | other_pending);
end;

function idle(): boolean;
begin
  return lane_event = NO_EVENT & owed_count = 0 & !sweep_out
         & !lane_held & !other_held & stored = 0 & !evt_valid
         & !pending & !other_pending & !post_valid & chain = C_IDLE & !chain_event;
end;

-- our lane's error event has entered the event queue
procedure clear_held();
begin
  for i: owed_index_t do
    if i < owed_count then
      owed[i] := false;
    endif;
  endfor;
  sweep_out_held := false;
  pending_held := false;
  job_held := false;
  chain_event_held := false;
end;

-- One clock cycle: signals from the registers at the start of the cycle,
-- registers written at its end.
procedure cycle(action: action_t; evt_ready: boolean; answer: boolean; live: boolean;
                length: chain_count_t);
var
  transfer: boolean;
  arrive: boolean;
  g: 0..NONE;
  pop: boolean;
  head_open: boolean;
  to_head: boolean;
  to_entry: boolean;
  entry_to_head: boolean;
  load: boolean;
  load_held: boolean;
  post_take: boolean;
  start_ours: boolean;
  start_other: boolean;
  next: chain_step_t;
  error_sent: boolean;
begin
  transfer := lane_event != NO_EVENT & lane_ready;
  error_sent := transfer & lane_event = ERROR_EVENT;
  arrive := sweep_out & sweep_ready & (!SWEEP_AFTER_LANE_EVENTS | !lane_held);

  -- event queue
  g := grant();
  pop := evt_valid & evt_ready;
  head_open := !evt_valid | pop;
  entry_to_head := head_open & stored > 0;
  to_head := g != NONE & head_open & stored = 0;
  to_entry := g != NONE & !to_head;

  cover "lane event waits on a full event queue" lane_held & evq_full();
  cover "sweep waits on a full event queue" chain = C_ABORT & chain_event & evq_full();
  cover "lane event waits for the top's input register" lane_event != NO_EVENT & !lane_ready;
  cover "sweep request waits for the chain unit" sweep_out & !sweep_ready;
  cover "two sweeps wait for the chain unit" pending & other_pending;
  cover "sweep request waits for its lane's event to enter the queue" sweep_out & sweep_ready & lane_held;

  if ERROR_EVENT_FIRST & g = CHAIN then
    assert !chain_event_held "sweep event ahead of its lane's error event";
  endif;

  -- chain unit
  start_ours := false;
  start_other := false;
  post_take := false;
  load := false;
  load_held := false;
  next := chain;
  switch chain
  case C_IDLE:
    if post_valid then
      post_take := true;
      next := C_REFUSE;
    elsif pending & (ours_older | !other_pending) then
      start_ours := true;
      next := C_READ;
    elsif other_pending then
      start_other := true;
      next := C_READ;
    endif;
  case C_REFUSE:
    if !chain_event then
      load := true;
      next := C_IDLE;
    endif;
  case C_READ:
    next := C_TABLE;
  case C_TABLE:
    next := C_MARK;
  case C_MARK:
    if chain_left > 0 then
      next := C_ABORT;
    else
      next := C_END;
    endif;
  case C_ABORT:
    if !chain_event then
      next := C_WAIT;
    endif;
  case C_WAIT:
    if answer then
      assert !chain_event "ABORT answer with the event register full";
      load := live;
      load_held := job_held;
      if chain_left > 1 then
        next := C_ABORT;
      else
        next := C_END;
      endif;
    endif;
  case C_END:
    if !chain_event then
      load := true;
      load_held := job_held;
      next := C_IDLE;
    endif;
  endswitch;

  -- registers: event queue and its input registers
  if head_open then
    evt_valid := stored > 0 | g != NONE;
  endif;
  if to_entry & !entry_to_head then
    stored := stored + 1;
  elsif entry_to_head & !to_entry then
    stored := stored - 1;
  endif;
  if g != NONE then
    last_grant := g;
  endif;
  lane_held := (lane_held & g != OURS) | transfer;
  lane_ready := !lane_held;
  other_held := (other_held & g != OTHERS) | action = A_OTHER_EVENT;

  -- registers: chain unit, its event register and its waiting jobs
  if chain = C_WAIT & answer then
    chain_left := chain_left - 1;
  endif;
  if start_ours | start_other then
    chain_left := length;
    job_held := start_ours & pending_held;
  endif;
  chain_event := (chain_event & g != CHAIN) | load;
  if load then
    chain_event_held := load_held;
  elsif !chain_event then
    chain_event_held := false;
  endif;
  chain := next;
  if chain = C_IDLE | chain = C_REFUSE then
    undefine chain_left;
    job_held := false;
  endif;

  if action = A_OTHER_SWEEP then
    ours_older := (pending & !start_ours) | arrive;
  elsif arrive then
    ours_older := !(other_pending & !start_other);
  endif;
  if start_ours then
    pending := false;
  endif;
  if start_other then
    other_pending := false;
  endif;
  if arrive then
    pending := true;
    pending_held := sweep_out_held;
  endif;
  if action = A_OTHER_SWEEP then
    other_pending := true;
  endif;
  if !pending then
    pending_held := false;
  endif;
  if !(pending & other_pending) then
    ours_older := false;
  endif;
  sweep_ready := !pending;
  post_valid := (post_valid & !post_take) | action = A_POST;
  cmd_ready := chain = C_IDLE & !pending & !other_pending & !post_valid;

  -- registers: our lane's ports
  if action = A_SWEEP then
    sweep_out := true;
    sweep_out_held := owed[0];
    if owed_count = 2 then
      owed[0] := owed[1];
    endif;
    undefine owed[owed_count - 1];
    owed_count := owed_count - 1;
  elsif arrive then
    sweep_out := false;
    sweep_out_held := false;
  endif;
  if transfer then
    lane_event := NO_EVENT;
  endif;

  if g = OURS then
    clear_held();
  endif;

  if error_sent then
    owed[owed_count] := true;
    owed_count := owed_count + 1;
  endif;
  if action = A_ERROR then
    lane_event := ERROR_EVENT;
  elsif action = A_DDGST then
    lane_event := DDGST_EVENT;
  endif;
end;

startstate
begin
  lane_event := NO_EVENT;
  undefine owed;
  owed_count := 0;
  sweep_out := false;
  sweep_out_held := false;
  lane_held := false;
  lane_ready := true;
  other_held := false;
  last_grant := CHAIN;
  stored := 0;
  evt_valid := false;
  pending := false;
  pending_held := false;
  other_pending := false;
  ours_older := false;
  sweep_ready := true;
  post_valid := false;
  cmd_ready := true;
  chain := C_IDLE;
  undefine chain_left;
  job_held := false;
  chain_event := false;
  chain_event_held := false;
  environment_on := true;
end;

-- Our lane keeps its port contract: an event stays offered until it is
-- taken, a sweep request is raised only after its error event has been
-- taken, and at most two fatal PDUs wait for their requests to be raised.
-- The lane model shows the lane's side of that.
function action_ok(action: action_t): boolean;
var
  free: boolean;
begin
  free := lane_event = NO_EVENT | lane_ready;
  switch action
  case A_NONE:
    return true;
  case A_ERROR:
    return free & owed_count + (lane_event = ERROR_EVENT ? 1 : 0) < 2;
  case A_DDGST:
    return free;
  case A_SWEEP:
    return owed_count > 0 & (!sweep_out | sweep_ready);
  case A_OTHER_EVENT:
    return !other_held;
  case A_OTHER_SWEEP:
    return !other_pending;
  case A_POST:
    return cmd_ready;
  endswitch;
  return false;
end;

-- Choices of a cycle: the completion engine holds evt_ready high, a crossbar
-- answer returns to the sweep, the aborted command was open (live), and the
-- length of a chain whose sweep starts. Once the environment has stopped,
-- evt_ready is high, answers return at once and our lane still raises the
-- sweep requests it owes. That is the fairness the top relies on: evt_ready
-- is low only for a finite stretch.
function choices_ok(action: action_t; evt_ready: boolean; answer: boolean; live: boolean;
                    length: chain_count_t): boolean;
begin
  if !action_ok(action) then
    return false;
  endif;
  if evt_ready & !evt_valid then
    return false;
  endif;
  if answer & chain != C_WAIT then
    return false;
  endif;
  if !live & !answer then
    return false;
  endif;
  if length != 0 & !job_starts() then
    return false;
  endif;
  if !environment_on then
    return action = (action_ok(A_SWEEP) ? A_SWEEP : A_NONE)
           & evt_ready = evt_valid & answer = (chain = C_WAIT);
  endif;
  return true;
end;

ruleset action: action_t; evt_ready: boolean; answer: boolean; live: boolean; length: chain_count_t do
  rule "cycle"
    choices_ok(action, evt_ready, answer, live, length)
  ==>
  begin
    cycle(action, evt_ready, answer, live, length);
  end;
end;

rule "environment stops"
  environment_on
==>
begin
  environment_on := false;
end;

rule "environment starts again"
  !environment_on & idle()
==>
begin
  environment_on := true;
end;

-- The stuttering check finds a state that no longer changes. This finds a
-- loop of states that never reaches idle once the environment has stopped.
liveness "the top drains once the environment stops"
  environment_on | idle();
