-- Quarantine marks, decision stage, queue context engine, sweep requests and kept headers of a lane, cycle by cycle

const
  -- A mark is freed in the cycle its quarantine write is issued. make
  -- model-variants sets this to true for the rule of release 1.1, which also
  -- waits until every PDU issued up to the write has been matched.
  MARKS_WAIT_FOR_MATCH: false;

  -- An event leaves only once its PDU's header is counted by the quarantine
  -- buffer. make model-variants sets this to true for the order of release
  -- 1.3, in which an event leaves as soon as its PDU's verdict is final.
  EVENT_AT_VERDICT: false;

  -- make model also runs a wide configuration, derived from this file, with
  -- three PDUs issued and not matched and no firmware accesses
  FIRMWARE_ACCESSES: true;
  VERDICT_MAX: 2;

  QUEUES: 3;
  COMMITS: 1;
  LANE_EVENTS: 1;

  -- fatal PDUs between their final verdict and the delay line's exit
  EXITS: 2;

type
  queue_t: scalarset(QUEUES);
  issued_count_t: 0..VERDICT_MAX;
  issued_index_t: 0..VERDICT_MAX-1;
  commit_count_t: 0..COMMITS;
  lane_event_count_t: 0..LANE_EVENTS;
  events_ahead_t: 0..LANE_EVENTS+2;
  slot_t: 0..1;
  exit_count_t: 0..EXITS;
  exit_index_t: 0..EXITS-1;

  -- a PDU that commits, and a fatal one
  kind_t: enum { GOOD, FATAL };

  pdu_t: record
    queue: queue_t;
    kind: kind_t;
    quarantined: boolean;
    covered: boolean;
  end;

  decision_t: record
    valid: boolean;
    queue: queue_t;
    kind: kind_t;
    dropped: boolean;
  end;

  mark_t: record
    valid: boolean;
    queue: queue_t;
    landed: boolean;
    count: issued_count_t;
  end;

  engine_state_t: enum { E_IDLE, E_READ, E_WAIT, E_DATA, E_MODIFY };

  firmware_state_t: enum { F_NONE, F_REQUEST, F_BUSY };

  sweep_request_t: record
    commits: commit_count_t;
    events: events_ahead_t;
  end;

  action_t: enum { A_NONE, A_ISSUE, A_FIRMWARE };

var
  -- PDUs issued and not matched, oldest first, and the decision stage
  issued: array [issued_index_t] of pdu_t;
  issued_count: issued_count_t;
  decision: decision_t;

  -- quarantine marks and the queue contexts' quarantined bits
  mark: array [slot_t] of mark_t;
  mark_alloc: slot_t;
  mark_land: slot_t;
  quarantined: array [queue_t] of boolean;

  -- read-modify-write engine and the firmware access waiting for it
  engine: engine_state_t;
  op_quarantine: boolean;
  op_write: boolean;
  op_queue: queue_t;
  firmware: firmware_state_t;
  firmware_write: boolean;

  -- commits sent and not answered, events, sweep requests
  commits: commit_count_t;
  event_fifo: lane_event_count_t;
  event_out: boolean;
  sweep: array [slot_t] of sweep_request_t;
  sweep_count: 0..2;
  sweep_out: boolean;

  -- Fatal PDUs decided and not yet out of the delay line, oldest first, each
  -- with the commits of earlier PDUs not yet answered, whose last beats leave
  -- ahead of it
  exit_commits: array [exit_index_t] of commit_count_t;
  exit_count: exit_count_t;

  -- events pushed whose headers are not yet counted (events_unkept of the
  -- RTL). For the checks only: how many events at the head of the event
  -- FIFO, and whether the event in the port register, have their headers
  -- counted.
  events_unkept: exit_count_t;
  fifo_counted: lane_event_count_t;
  event_out_counted: boolean;

  -- the rx stream, firmware and the top are offering work
  environment_on: boolean;

  -- a fatal PDU of the queue has had its final verdict since the queue was
  -- last released
  poisoned: array [queue_t] of boolean;

  -- inputs of the cycle, undefined between cycles
  in_queue: queue_t;
  in_kind: kind_t;
  in_write: boolean;

-- decision stage and final verdict

function decision_fatal(): boolean;
begin
  return decision.valid & !decision.dropped & decision.kind = FATAL;
end;

function decision_event(): boolean;
begin
  return decision_fatal();
end;

function decision_commit(): boolean;
begin
  return decision.valid & !decision.dropped & decision.kind = GOOD;
end;

function final_now(): boolean;
begin
  if !decision.valid then
    return false;
  endif;
  if decision_commit() & commits = COMMITS then
    return false;
  endif;
  if decision_event() & event_fifo = LANE_EVENTS then
    return false;
  endif;
  if decision_fatal() & (sweep_count = 2 | mark[mark_alloc].valid) then
    return false;
  endif;
  if decision_fatal() & exit_count = EXITS then
    return false;
  endif;
  return true;
end;

function decision_free(): boolean;
begin
  return !decision.valid | final_now();
end;

-- quarantine mark offered to the engine
function quarantine_valid(): boolean;
begin
  if MARKS_WAIT_FOR_MATCH then
    return mark[mark_land].valid & !mark[mark_land].landed;
  endif;
  return mark[mark_land].valid;
end;

function engine_wants_bank(): boolean;
begin
  if engine = E_READ then
    return true;
  endif;
  if engine = E_MODIFY then
    return op_quarantine | op_write;
  endif;
  return false;
end;

-- A PDU read of another queue may fall in the bank of the engine's access.
-- A firmware access names no queue here, so any PDU read may take its bank.
function other_bank(q: queue_t): boolean;
begin
  if !engine_wants_bank() then
    return false;
  endif;
  if !op_quarantine then
    return true;
  endif;
  return op_queue != q;
end;

-- the oldest fatal PDU's last beat may leave the delay line if the DMA
-- takes it
function exit_ready(): boolean;
begin
  if exit_count = 0 then
    return false;
  endif;
  return exit_commits[0] = 0;
end;

function idle(): boolean;
begin
  return issued_count = 0 & !decision.valid & exit_count = 0
         & !mark[0].valid & !mark[1].valid
         & engine = E_IDLE & firmware = F_NONE
         & commits = 0 & event_fifo = 0 & !event_out
         & sweep_count = 0 & !sweep_out;
end;

-- One clock cycle. Every signal is formed from the registers as they stand
-- at the start of the cycle, and every register is written at its end.
procedure cycle(action: action_t; record_in: boolean; answer: boolean; ev_ready: boolean;
                sw_ready: boolean; clash: boolean; dma: boolean);
var
  final: boolean;
  take: boolean;
  match: boolean;
  issue: boolean;
  head: pdu_t;
  dropped: boolean;
  hit: boolean;
  issue_covered: boolean;
  issue_quarantined: boolean;
  bank_free: boolean;
  done: boolean;
  accept: boolean;
  firmware_end: boolean;
  unchecked: issued_count_t;
  transfer: boolean;
  push: boolean;
  register_free: boolean;
  direct: boolean;
  refill: boolean;
  start: boolean;
  n: issued_count_t;
  kept: boolean;
  head_wait: boolean;
  count_out: boolean;
  count_fifo: boolean;
  head_counted: boolean;
begin
  issue := action = A_ISSUE;

  -- final verdict, match and issue
  final := final_now();
  take := final & decision_fatal();
  match := record_in & issued_count > 0 & decision_free();

  if match then
    head := issued[0];
    if MARKS_WAIT_FOR_MATCH then
      hit := exists s: slot_t do
               mark[s].valid & mark[s].queue = head.queue & (!mark[s].landed | mark[s].count != 0)
             endexists;
    else
      hit := head.covered;
    endif;
    dropped := head.quarantined | hit | (take & decision.queue = head.queue);
    cover "PDU dropped beside the fatal PDU's final verdict"
      take & decision.queue = head.queue & !head.quarantined & !hit;
    cover "PDU dropped by a mark" hit & !head.quarantined;
    cover "PDU dropped by the quarantined bit" head.quarantined;
  endif;

  -- the engine loses its bank to a PDU read of the same bank
  bank_free := true;
  if issue & engine_wants_bank() then
    if op_quarantine then
      bank_free := !(op_queue = in_queue | clash);
    else
      bank_free := !clash;
    endif;
  endif;
  done := false;
  firmware_end := false;
  if engine = E_MODIFY then
    done := op_quarantine & bank_free;
    firmware_end := !op_quarantine & (!op_write | bank_free);
  endif;
  accept := engine = E_IDLE & !quarantine_valid() & firmware = F_REQUEST;

  if issue then
    issue_quarantined := quarantined[in_queue];
    issue_covered := false;
    if !MARKS_WAIT_FOR_MATCH then
      issue_covered := exists s: slot_t do mark[s].valid & mark[s].queue = in_queue endexists
                       | (take & decision.queue = in_queue);
    endif;
  endif;

  cover "fatal PDU waits for a mark slot" decision_fatal() & mark[mark_alloc].valid;
  cover "quarantine write waits for a PDU read of its bank" engine_wants_bank() & op_quarantine & !bank_free;
  cover "firmware access waits for a quarantine write"
    !FIRMWARE_ACCESSES | (firmware = F_REQUEST & quarantine_valid());
  cover "quarantine write waits for a firmware access"
    !FIRMWARE_ACCESSES | (firmware = F_BUSY & quarantine_valid());

  -- delay line exit. A fatal PDU's header is counted as its last beat
  -- leaves, kept or dropped for lack of room alike.
  kept := dma;
  cover "header waits for an earlier commit's answer" exit_count > 0 & exit_commits[0] > 0;

  -- event port, sweep request port, lane event queue. The head of the
  -- queue waits while every queued event's header is on its way.
  transfer := event_out & ev_ready;
  push := final & decision_event();
  register_free := !event_out | transfer;
  head_wait := !EVENT_AT_VERDICT & events_unkept = event_fifo;
  direct := push & event_fifo = 0 & register_free & !head_wait;
  refill := event_fifo > 0 & register_free & !head_wait;

  -- the counted header belongs to the oldest event not yet counted
  count_out := kept & event_out & !event_out_counted;
  count_fifo := kept & !count_out & fifo_counted < event_fifo;
  head_counted := fifo_counted > 0 | count_fifo;

  start := false;
  if sweep_count > 0 & (!sweep_out | sw_ready) then
    start := sweep[0].commits = 0 & sweep[0].events = 0;
  endif;

  cover "sweep request waits for an earlier commit" sweep_count > 0 & sweep[0].commits > 0;
  cover "sweep request waits for its event" sweep_count > 0 & sweep[0].events > 0;
  cover "sweep request waits for the top" sweep_out & !sw_ready;
  cover "two sweep requests wait in the lane" sweep_count = 2;
  cover "fatal PDU waits for a sweep request slot" decision_fatal() & sweep_count = 2;
  cover "final verdict waits for the lane event queue" decision_event() & event_fifo = LANE_EVENTS;
  cover "final verdict waits for commit answers" decision_commit() & commits = COMMITS;
  cover "event queue full while its head waits for a header behind the DMA"
    event_fifo = LANE_EVENTS & head_wait & exit_ready() & !dma;
  cover "fatal verdict waits for room for its event behind a header"
    decision_fatal() & event_fifo = LANE_EVENTS & head_wait;
  cover "sweep request waits for an event whose header is on its way"
    sweep_count > 0 & sweep[0].events > (event_out ? 1 : 0) & head_wait;
  cover "event port held while the next event waits for its header"
    event_out & !ev_ready & event_fifo > 0 & head_wait;
  cover "event port held with the next event's header counted"
    event_out & !ev_ready & event_fifo > 0 & !head_wait;

  -- registers: sweep requests
  if !sweep_out | sw_ready then
    sweep_out := start;
  endif;
  if start then
    if sweep_count = 2 then
      sweep[0] := sweep[1];
    endif;
    undefine sweep[sweep_count - 1];
    sweep_count := sweep_count - 1;
  endif;
  if take then
    sweep[sweep_count].commits := commits;
    sweep[sweep_count].events := event_fifo + (event_out ? 1 : 0) + 1;
    sweep_count := sweep_count + 1;
  endif;
  for s: slot_t do
    if s < sweep_count then
      if answer & sweep[s].commits > 0 then
        sweep[s].commits := sweep[s].commits - 1;
      endif;
      if transfer & sweep[s].events > 0 then
        sweep[s].events := sweep[s].events - 1;
      endif;
    endif;
  endfor;

  -- registers: events and commits
  if register_free then
    event_out := direct | refill;
    if refill then
      event_out_counted := head_counted;
    elsif direct then
      event_out_counted := false;
    else
      undefine event_out_counted;
    endif;
  elsif count_out then
    event_out_counted := true;
  endif;
  if push & !direct & !refill then
    event_fifo := event_fifo + 1;
  elsif refill & !(push & !direct) then
    event_fifo := event_fifo - 1;
  endif;
  fifo_counted := fifo_counted + (count_fifo ? 1 : 0) - ((refill & head_counted) ? 1 : 0);
  if kept then
    assert events_unkept > 0 "header kept with no event waiting for it";
  endif;
  events_unkept := events_unkept + (push ? 1 : 0) - (kept ? 1 : 0);
  if final & decision_commit() then
    commits := commits + 1;
  endif;
  if answer then
    commits := commits - 1;
  endif;

  -- registers: delay line exit
  if dma then
    for i: exit_index_t do
      if i + 1 < exit_count then
        exit_commits[i] := exit_commits[i + 1];
      endif;
    endfor;
    undefine exit_commits[exit_count - 1];
    exit_count := exit_count - 1;
  endif;
  if take then
    exit_commits[exit_count] := commits;
    exit_count := exit_count + 1;
  endif;
  for i: exit_index_t do
    if i < exit_count & answer & exit_commits[i] > 0 then
      exit_commits[i] := exit_commits[i] - 1;
    endif;
  endfor;

  -- registers: engine and firmware access
  if done then
    quarantined[op_queue] := true;
  endif;
  switch engine
  case E_IDLE:
    if quarantine_valid() then
      op_quarantine := true;
      op_write := false;
      op_queue := mark[mark_land].queue;
      engine := E_READ;
    elsif accept then
      op_quarantine := false;
      op_write := firmware_write;
      engine := E_READ;
    endif;
  case E_READ:
    if bank_free then
      engine := E_WAIT;
    endif;
  case E_WAIT:
    engine := E_DATA;
  case E_DATA:
    engine := E_MODIFY;
  case E_MODIFY:
    if done | firmware_end then
      engine := E_IDLE;
      undefine op_quarantine;
      undefine op_write;
      undefine op_queue;
    endif;
  endswitch;
  if accept then
    firmware := F_BUSY;
  endif;
  if firmware_end then
    firmware := F_NONE;
    undefine firmware_write;
  endif;
  if action = A_FIRMWARE then
    firmware := F_REQUEST;
    firmware_write := in_write;
  endif;

  -- registers: marks
  if MARKS_WAIT_FOR_MATCH then
    unchecked := issued_count;
    if issue then
      unchecked := unchecked + 1;
    endif;
    if match then
      unchecked := unchecked - 1;
    endif;
    for s: slot_t do
      if mark[s].valid & mark[s].landed then
        if mark[s].count = 0 then
          undefine mark[s];
          mark[s].valid := false;
        elsif match then
          mark[s].count := mark[s].count - 1;
        endif;
      endif;
    endfor;
    if done then
      mark[mark_land].landed := true;
      mark[mark_land].count := unchecked;
    endif;
  elsif done then
    undefine mark[mark_land];
    mark[mark_land].valid := false;
  endif;
  if done then
    mark_land := 1 - mark_land;
  endif;
  if take then
    assert !mark[mark_alloc].valid "mark taken over a mark in use";
    mark[mark_alloc].valid := true;
    mark[mark_alloc].queue := decision.queue;
    if MARKS_WAIT_FOR_MATCH then
      mark[mark_alloc].landed := false;
      mark[mark_alloc].count := 0;
    endif;
    mark_alloc := 1 - mark_alloc;
  endif;

  -- registers: issue-order queue, with the covered bits of a new mark
  if take & !MARKS_WAIT_FOR_MATCH then
    for i: issued_index_t do
      if i < issued_count then
        if issued[i].queue = decision.queue then
          cover "PDU covered when its mark is taken" !issued[i].covered;
          issued[i].covered := true;
        endif;
      endif;
    endfor;
  endif;
  if match then
    for i: issued_index_t do
      if i + 1 < issued_count then
        issued[i] := issued[i + 1];
      endif;
    endfor;
    undefine issued[issued_count - 1];
    issued_count := issued_count - 1;
  endif;
  if issue then
    n := issued_count;
    issued[n].queue := in_queue;
    issued[n].kind := in_kind;
    issued[n].quarantined := issue_quarantined;
    if !MARKS_WAIT_FOR_MATCH then
      issued[n].covered := issue_covered;
    endif;
    cover "PDU covered at its issue" issue_covered & !issue_quarantined;
    issued_count := issued_count + 1;
  endif;

  -- registers: decision stage, with the check of every final verdict
  if final then
    assert decision.dropped = poisoned[decision.queue] "PDU dropped other than after a fatal PDU of its queue";
    if decision_fatal() then
      poisoned[decision.queue] := true;
    endif;
  endif;
  if match then
    decision.valid := true;
    decision.queue := head.queue;
    decision.kind := head.kind;
    decision.dropped := dropped;
  elsif final then
    undefine decision;
    decision.valid := false;
  endif;

  undefine in_queue;
  undefine in_kind;
  undefine in_write;
end;

startstate
begin
  undefine issued;
  issued_count := 0;
  undefine decision;
  decision.valid := false;
  undefine mark;
  mark[0].valid := false;
  mark[1].valid := false;
  mark_alloc := 0;
  mark_land := 0;
  for q: queue_t do
    quarantined[q] := false;
    poisoned[q] := false;
  endfor;
  engine := E_IDLE;
  undefine op_quarantine;
  undefine op_write;
  undefine op_queue;
  firmware := F_NONE;
  undefine firmware_write;
  commits := 0;
  event_fifo := 0;
  event_out := false;
  undefine sweep;
  sweep_count := 0;
  sweep_out := false;
  undefine exit_commits;
  exit_count := 0;
  events_unkept := 0;
  fifo_counted := 0;
  undefine event_out_counted;
  environment_on := true;
  undefine in_queue;
  undefine in_kind;
  undefine in_write;
end;

-- Choices of a cycle that stand for timing outside the model: the PDU at the
-- head has its header record and lookup answer (record_in), a commit answer
-- returns, the top takes the lane's event (ev_ready) or its sweep request
-- (sw_ready), a PDU read of another queue falls in the engine's bank
-- (clash), and the DMA takes the oldest fatal PDU's last beat (dma). Each is
-- offered only where it changes something. Once the environment has
-- stopped, each is taken at once. That is the fairness the lane relies on:
-- lookups and commits are answered, the DMA and the top's readies are low
-- only for a finite stretch, which the top model shows for the top's as
-- long as the completion engine's evt_ready is.
function choices_ok(action: action_t; record_in: boolean; answer: boolean; ev_ready: boolean;
                    sw_ready: boolean; clash: boolean; dma: boolean): boolean;
begin
  if record_in & !(issued_count > 0 & decision_free()) then
    return false;
  endif;
  if answer & commits = 0 then
    return false;
  endif;
  if ev_ready & !event_out then
    return false;
  endif;
  if sw_ready & !sweep_out then
    return false;
  endif;
  if clash & !(action = A_ISSUE & engine_wants_bank()) then
    return false;
  endif;
  if dma & !exit_ready() then
    return false;
  endif;
  if !environment_on then
    return action = A_NONE & record_in = (issued_count > 0 & decision_free())
           & answer = (commits > 0) & ev_ready = event_out & sw_ready = sweep_out & !clash
           & dma = exit_ready();
  endif;
  return true;
end;

-- The first line of each guard repeats the cheapest checks of choices_ok,
-- so that most choices are turned down without the call. That takes about
-- a sixth off the run time.
ruleset record_in: boolean; answer: boolean; ev_ready: boolean; sw_ready: boolean;
        dma: boolean do
  rule "cycle"
    (!answer | commits > 0) & (!ev_ready | event_out) & (!sw_ready | sweep_out) & (!dma | exit_ready())
    & choices_ok(A_NONE, record_in, answer, ev_ready, sw_ready, false, dma)
  ==>
  begin
    cycle(A_NONE, record_in, answer, ev_ready, sw_ready, false, dma);
  end;

  ruleset q: queue_t; k: kind_t; clash: boolean do
    rule "PDU issued"
      (!answer | commits > 0) & (!ev_ready | event_out) & (!sw_ready | sweep_out) & (!dma | exit_ready())
      & environment_on & issued_count < VERDICT_MAX
      & choices_ok(A_ISSUE, record_in, answer, ev_ready, sw_ready, clash, dma)
      & (!clash | other_bank(q))
    ==>
    begin
      in_queue := q;
      in_kind := k;
      cycle(A_ISSUE, record_in, answer, ev_ready, sw_ready, clash, dma);
    end;
  end;

  ruleset w: boolean do
    rule "firmware accesses a queue context"
      (!answer | commits > 0) & (!ev_ready | event_out) & (!sw_ready | sweep_out) & (!dma | exit_ready())
      & FIRMWARE_ACCESSES & environment_on & firmware = F_NONE
      & choices_ok(A_FIRMWARE, record_in, answer, ev_ready, sw_ready, false, dma)
    ==>
    begin
      in_write := w;
      cycle(A_FIRMWARE, record_in, answer, ev_ready, sw_ready, false, dma);
    end;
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

-- Firmware releases a swept queue. Only with the lane idle, because the
-- order of the release against PDUs in flight is free.
ruleset q: queue_t do
  rule "firmware releases a queue"
    !environment_on & idle() & quarantined[q]
  ==>
  begin
    quarantined[q] := false;
    poisoned[q] := false;
  end;
end;

invariant "a mark belongs to a queue after its fatal PDU"
  forall s: slot_t do
    mark[s].valid -> poisoned[mark[s].queue]
  endforall;

invariant "every event offered on the event port has its header counted"
  event_out -> event_out_counted;

invariant "the events whose headers are on their way are the newest in the FIFO"
  EVENT_AT_VERDICT | events_unkept + fifo_counted = event_fifo;

-- A fatal PDU's header is kept only after the last beats of the earlier PDUs
-- have left, and the last beat of a PDU that commits waits for its answer.
-- So once a sweep request's own event has left, every earlier commit is
-- answered.
invariant "a sweep request whose event has left waits for no commit"
  EVENT_AT_VERDICT
  | forall s: slot_t do
      s < sweep_count -> (sweep[s].events = 0 -> sweep[s].commits = 0)
    endforall;
