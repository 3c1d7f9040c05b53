-- Command contexts, chains and the sweep, at the level of their messages

const
  LANES: 2;
  SLOTS: 3;
  CIDS: 1;
  CID_POSTED: 0;
  OFFSETS: 2;
  EVQ_DEPTH: 1;

type
  queue_t: scalarset(LANES);
  slot_t: scalarset(SLOTS);
  cid_t: 0..CIDS-1;
  offset_t: 0..OFFSETS-1;
  evq_count_t: 0..EVQ_DEPTH;
  fifo_count_t: 0..LANES;
  fifo_index_t: 0..LANES-1;

  state_t: enum { FREE, ACTIVE, FAILED, RETIRED };

  word_t: record
    queue: queue_t;
    cid: cid_t;
    state: state_t;
    offset: offset_t;
    next: slot_t;
    prev: slot_t;
  end;

  chain_t: record
    head: slot_t;
    tail: slot_t;
    nonempty: boolean;
    quarantined: boolean;
  end;

  op_t: enum { LOOKUP, ADVANCE, FAIL, RETIRE, FAIL_RETIRE,
               READ, CLAIM, LINK_NEXT, LINK_PREV, ABORT };

  request_t: record
    op: op_t;
    slot: slot_t;
    queue: queue_t;
    cid: cid_t;
    link: slot_t;
    datao: offset_t;
  end;

  response_t: record
    op: op_t;
    applied: boolean;
    word: word_t;
  end;

  pdu_kind_t: enum { DATA, DATA_DDGST, DATA_SUCCESS_DDGST, RESP, HDGST, OTHER_QUEUE };

  pdu_t: record
    kind: pdu_kind_t;
    slot: slot_t;
    cid: cid_t;
    datao: offset_t;
  end;

  lane_phase_t: enum { L_IDLE, L_LOOKUP, L_COMMIT, L_EVENT, L_SWEEP };

  lane_state_t: record
    phase: lane_phase_t;
    pdu: pdu_t;
    quarantined: boolean;
  end;

  event_kind_t: enum { E_ERROR, E_DDGST, E_ABORT, E_SWEEP_DONE, E_POST_REFUSED };

  event_t: record
    kind: event_kind_t;
    queue: queue_t;
    slot: slot_t;
  end;

  chain_phase_t: enum { C_IDLE, C_READ, C_UNLINK_PREV, C_UNLINK_NEXT, C_CLAIM,
                        C_APPEND, C_ABORT, C_EVENT };

  chain_unit_t: record
    phase: chain_phase_t;
    queue: queue_t;
    slot: slot_t;
    cid: cid_t;
    prev: slot_t;
    next: slot_t;
    last: boolean;
    event: event_t;
  end;

  post_t: record
    queue: queue_t;
    slot: slot_t;
    cid: cid_t;
  end;

var
  ctx: array [slot_t] of word_t;
  chain: array [queue_t] of chain_t;
  lane: array [queue_t] of lane_state_t;
  request: array [queue_t] of request_t;
  response: array [queue_t] of response_t;
  unit_request: request_t;
  unit_response: response_t;
  unit: chain_unit_t;
  post: post_t;
  sweep_fifo: array [fifo_index_t] of queue_t;
  sweep_count: fifo_count_t;
  evq_count: evq_count_t;
  environment_on: boolean;

  -- host, controller and firmware
  host_free: array [slot_t] of boolean;
  target_open: array [slot_t] of boolean;
  target_sent: array [slot_t] of offset_t;
  release_allowed: array [queue_t] of boolean;

  -- the command that each post created
  live: array [slot_t] of boolean;
  live_queue: array [slot_t] of queue_t;
  live_cid: array [slot_t] of cid_t;
  abort_due: array [slot_t] of boolean;
  swept: array [queue_t] of boolean;

function in_use(s: state_t): boolean;
begin
  return s = ACTIVE | s = FAILED;
end;

procedure free_word(s: slot_t);
begin
  undefine ctx[s];
  ctx[s].state := FREE;
end;

procedure push_event(e: event_t);
begin
  assert evq_count < EVQ_DEPTH "event pushed into a full queue";

  switch e.kind
  case E_ABORT:
    assert abort_due[e.slot] "ABORT event for a command that was not aborted";
    abort_due[e.slot] := false;
    host_free[e.slot] := true;
  case E_POST_REFUSED:
    host_free[e.slot] := true;
  case E_SWEEP_DONE:
    for s: slot_t do
      assert !(live[s] & live_queue[s] = e.queue) "SWEEP_DONE leaves a command of the queue open";
      assert !(abort_due[s] & live_queue[s] = e.queue) "SWEEP_DONE before an ABORT event";
    endfor;
    swept[e.queue] := true;
    release_allowed[e.queue] := true;
  else
  endswitch;

  evq_count := evq_count + 1;
end;

-- every slot in use is on exactly its queue's chain, a free slot on none
function chains_hold(): boolean;
var
  seen: array [slot_t] of boolean;
  cur: slot_t;
  before: slot_t;
  steps: 0..SLOTS;
  done: boolean;
begin
  for s: slot_t do
    seen[s] := false;
  endfor;

  for q: queue_t do
    if chain[q].nonempty then
      cur := chain[q].head;
      steps := 0;
      done := false;
      while !done do
        assert !seen[cur] "slot twice on the chains";
        seen[cur] := true;
        assert ctx[cur].state != FREE "free slot on a chain";
        assert ctx[cur].queue = q "slot on another queue's chain";
        if steps > 0 then
          assert ctx[cur].prev = before "prev link broken";
        endif;
        if cur = chain[q].tail then
          done := true;
        else
          assert steps < SLOTS - 1 "chain does not reach its tail";
          before := cur;
          cur := ctx[cur].next;
          steps := steps + 1;
        endif;
      endwhile;
    endif;
  endfor;

  for s: slot_t do
    assert ctx[s].state = FREE | seen[s] "slot in use on no chain";
  endfor;
  return true;
end;

-- what the controller may send on the lane of queue q
function target_may_send(q: queue_t; s: slot_t; k: pdu_kind_t): boolean;
begin
  switch k
  case DATA, DATA_DDGST, DATA_SUCCESS_DDGST:
    return target_open[s] & live_queue[s] = q & target_sent[s] < OFFSETS - 1;
  case RESP, HDGST:
    return target_open[s] & live_queue[s] = q;
  case OTHER_QUEUE:
    return live[s] & live_queue[s] != q;
  endswitch;
  return false;
end;

function commit_op(k: pdu_kind_t): op_t;
begin
  switch k
  case DATA: return ADVANCE;
  case DATA_DDGST: return FAIL;
  case DATA_SUCCESS_DDGST: return FAIL_RETIRE;
  else
  endswitch;
  return RETIRE;
end;

function is_data(k: pdu_kind_t): boolean;
begin
  return k = DATA | k = DATA_DDGST | k = DATA_SUCCESS_DDGST;
end;

function has_ddgst(k: pdu_kind_t): boolean;
begin
  return k = DATA_DDGST | k = DATA_SUCCESS_DDGST;
end;

-- one bank access, atomic on the word
procedure serve(var rq: request_t; var rs: response_t; from_lane: boolean);
var
  s: slot_t;
  w: word_t;
  applies: boolean;
begin
  s := rq.slot;
  w := ctx[s];
  rs.op := rq.op;
  rs.applied := true;

  switch rq.op
  case LOOKUP, READ:
    rs.word := w;

  case ADVANCE, FAIL, RETIRE, FAIL_RETIRE:
    assert from_lane "commit from the chain unit";
    applies := in_use(w.state);
    if applies then
      applies := w.queue = rq.queue & w.cid = rq.cid;
    endif;
    rs.applied := applies;
    if applies then
      if rq.op != RETIRE then
        assert w.offset = rq.datao "data commit at another offset than its PDU's";
        ctx[s].offset := w.offset + 1;
      endif;
      if rq.op = FAIL then
        ctx[s].state := FAILED;
      endif;
      if rq.op = RETIRE | rq.op = FAIL_RETIRE then
        assert live[s] "command ends twice";
        live[s] := false;
        ctx[s].state := RETIRED;
      endif;
    endif;

  case CLAIM:
    assert !from_lane "CLAIM from a lane";
    assert w.state = FREE | w.state = RETIRED "CLAIM of a slot in use";
    assert !live[s] & !abort_due[s] "CLAIM while the old command is open";
    if w.state = RETIRED then
      cover "retired slot claimed again" true;
    endif;
    ctx[s].queue := rq.queue;
    ctx[s].cid := rq.cid;
    ctx[s].state := ACTIVE;
    ctx[s].offset := 0;
    if !isundefined(rq.link) then
      ctx[s].prev := rq.link;
    endif;
    live[s] := true;
    live_queue[s] := rq.queue;
    live_cid[s] := rq.cid;
    target_open[s] := true;
    target_sent[s] := 0;

  case LINK_NEXT:
    assert w.state != FREE "link edit of a free slot";
    ctx[s].next := rq.link;

  case LINK_PREV:
    assert w.state != FREE "link edit of a free slot";
    ctx[s].prev := rq.link;

  case ABORT:
    assert w.state != FREE "ABORT of a free slot";
    assert w.queue = rq.queue "ABORT of another queue's slot";
    rs.word := w;
    if in_use(w.state) then
      assert live[s] "ABORT of a command that already ended";
      live[s] := false;
      abort_due[s] := true;
      target_open[s] := false;
    else
      assert !live[s] "retired slot with an open command";
    endif;
    free_word(s);
  endswitch;

  undefine rq;
end;

-- chain unit steps

procedure unit_send(op: op_t; s: slot_t);
begin
  assert isundefined(unit_request.op) "second request while one is outstanding";
  unit_request.op := op;
  unit_request.slot := s;
end;

procedure unit_idle();
begin
  undefine unit;
  unit.phase := C_IDLE;
end;

procedure unit_event(kind: event_kind_t; s: slot_t; last: boolean);
begin
  unit.event.kind := kind;
  unit.event.queue := unit.queue;
  unit.event.slot := s;
  unit.last := last;
  unit.phase := C_EVENT;
end;

procedure unit_sweep_done();
begin
  unit.event.kind := E_SWEEP_DONE;
  unit.event.queue := unit.queue;
  unit.last := true;
  unit.phase := C_EVENT;
end;

procedure unit_abort(s: slot_t);
begin
  undefine unit.next;
  unit.slot := s;
  unit_send(ABORT, s);
  unit_request.queue := unit.queue;
  unit.phase := C_ABORT;
end;

-- the append reads the queue's entry as it stands after the unlink
procedure unit_claim();
begin
  unit_send(CLAIM, unit.slot);
  unit_request.queue := unit.queue;
  unit_request.cid := unit.cid;
  if chain[unit.queue].nonempty then
    unit_request.link := chain[unit.queue].tail;
  endif;
  unit.phase := C_CLAIM;
end;

startstate
begin
  for s: slot_t do
    free_word(s);
    host_free[s] := true;
    target_open[s] := false;
    target_sent[s] := 0;
    live[s] := false;
    undefine live_queue[s];
    undefine live_cid[s];
    abort_due[s] := false;
  endfor;

  for q: queue_t do
    undefine chain[q];
    chain[q].nonempty := false;
    chain[q].quarantined := false;
    undefine lane[q];
    lane[q].phase := L_IDLE;
    lane[q].quarantined := false;
    release_allowed[q] := false;
    swept[q] := false;
  endfor;

  undefine request;
  undefine response;
  undefine unit_request;
  undefine unit_response;
  unit_idle();
  undefine post;
  undefine sweep_fifo;
  sweep_count := 0;
  evq_count := 0;
  environment_on := true;
end;

-- transmit engine posts a slot whose last command has ended

ruleset q: queue_t; s: slot_t do
  rule "host posts"
    environment_on & isundefined(post.slot) & host_free[s]
  ==>
  begin
    host_free[s] := false;
    post.queue := q;
    post.slot := s;
    post.cid := CID_POSTED;
  end;
end;

-- controller sends a PDU on a lane

ruleset q: queue_t; s: slot_t; k: pdu_kind_t do
  rule "controller sends"
    environment_on & lane[q].phase = L_IDLE & !lane[q].quarantined & target_may_send(q, s, k)
  ==>
  begin
    lane[q].pdu.kind := k;
    lane[q].pdu.slot := s;
    lane[q].pdu.cid := live_cid[s];

    if is_data(k) then
      lane[q].pdu.datao := target_sent[s];
      target_sent[s] := target_sent[s] + 1;
    endif;
    if k = DATA_SUCCESS_DDGST | k = RESP then
      target_open[s] := false;
    endif;

    assert isundefined(request[q].op) "second lane request while one is outstanding";
    request[q].op := LOOKUP;
    request[q].slot := s;
    lane[q].phase := L_LOOKUP;
  end;
end;

-- lane

procedure lane_answer(q: queue_t);
var
  w: word_t;
  valid: boolean;
  fatal: boolean;
begin
  switch lane[q].phase
  case L_LOOKUP:
    assert response[q].op = LOOKUP "lane expects a lookup answer";
    w := response[q].word;
    valid := in_use(w.state);
    if valid then
      valid := w.queue = q & w.cid = lane[q].pdu.cid;
    endif;

    fatal := !valid | lane[q].pdu.kind = HDGST;
    if !fatal & is_data(lane[q].pdu.kind) then
      fatal := w.offset != lane[q].pdu.datao;
    endif;

    -- a CID that was posted to this queue before the lookup is that command's
    switch lane[q].pdu.kind
    case OTHER_QUEUE:
      if !fatal then
        target_open[lane[q].pdu.slot] := false;
      endif;
    case HDGST:
      assert fatal "bad PDU passed";
    else
      assert !fatal "good PDU judged fatal";
    endswitch;

    if fatal then
      lane[q].quarantined := true;
      lane[q].phase := L_EVENT;
    else
      request[q].op := commit_op(lane[q].pdu.kind);
      request[q].slot := lane[q].pdu.slot;
      request[q].queue := q;
      request[q].cid := lane[q].pdu.cid;
      if is_data(lane[q].pdu.kind) then
        request[q].datao := lane[q].pdu.datao;
      endif;
      lane[q].phase := L_COMMIT;
    endif;

  case L_COMMIT:
    assert response[q].op != LOOKUP "lane expects a commit answer";
    assert response[q].applied "commit of a valid lookup did not apply";
    if response[q].op = RETIRE | response[q].op = FAIL_RETIRE then
      host_free[lane[q].pdu.slot] := true;
    endif;
    if has_ddgst(lane[q].pdu.kind) then
      lane[q].phase := L_EVENT;
    else
      undefine lane[q].pdu;
      lane[q].phase := L_IDLE;
    endif;

  else
    error "lane answer in a state that expects none";
  endswitch;

  undefine response[q];
end;

-- A bank serves a waiting request. The answer's return path is folded into
-- the same step, because the requester does nothing else while it waits.
ruleset q: queue_t do
  rule "bank serves a lane"
    !isundefined(request[q].op)
  ==>
  begin
    serve(request[q], response[q], true);
    lane_answer(q);
  end;

  rule "lane raises its event"
    lane[q].phase = L_EVENT & evq_count < EVQ_DEPTH
  ==>
  var
    e: event_t;
  begin
    undefine e;
    e.queue := q;
    e.slot := lane[q].pdu.slot;
    if lane[q].quarantined then
      e.kind := E_ERROR;
      push_event(e);
      lane[q].phase := L_SWEEP;
    else
      e.kind := E_DDGST;
      push_event(e);
      undefine lane[q].pdu;
      lane[q].phase := L_IDLE;
    endif;
  end;

  -- at most one waiting sweep request per lane
  rule "lane requests a sweep"
    lane[q].phase = L_SWEEP
    & !exists i: fifo_index_t do i < sweep_count & sweep_fifo[i] = q endexists
  ==>
  begin
    sweep_fifo[sweep_count] := q;
    sweep_count := sweep_count + 1;
    undefine lane[q].pdu;
    lane[q].phase := L_IDLE;
  end;
end;

-- chain unit takes a job, either source first

rule "chain unit takes a post"
  unit.phase = C_IDLE & !isundefined(post.slot)
==>
begin
  unit.queue := post.queue;
  unit.slot := post.slot;
  unit.cid := post.cid;
  undefine post;

  if chain[unit.queue].quarantined then
    cover "post to a quarantined queue refused" true;
    unit_event(E_POST_REFUSED, unit.slot, true);
  else
    unit_send(READ, unit.slot);
    unit.phase := C_READ;
  endif;
end;

rule "chain unit takes a sweep"
  unit.phase = C_IDLE & sweep_count > 0
==>
begin
  unit.queue := sweep_fifo[0];
  for i: fifo_index_t do
    if i + 1 < sweep_count then
      sweep_fifo[i] := sweep_fifo[i + 1];
    endif;
  endfor;
  sweep_count := sweep_count - 1;
  undefine sweep_fifo[sweep_count];

  chain[unit.queue].quarantined := true;
  if chain[unit.queue].nonempty then
    unit_abort(chain[unit.queue].head);
  else
    unit_sweep_done();
  endif;
end;

procedure unit_answer();
var
  w: word_t;
  old: queue_t;
begin
  w := unit_response.word;

  switch unit.phase
  case C_READ:
    assert unit_response.op = READ "chain unit expects a read";
    if in_use(w.state) then
      unit_event(E_POST_REFUSED, unit.slot, true);
    elsif w.state = RETIRED then
      old := w.queue;
      assert chain[old].nonempty "retired slot on an empty chain";
      if chain[old].head = unit.slot & chain[old].tail = unit.slot then
        chain[old].nonempty := false;
        undefine chain[old].head;
        undefine chain[old].tail;
        unit_claim();
      elsif chain[old].head = unit.slot then
        chain[old].head := w.next;
        undefine ctx[w.next].prev;
        unit_claim();
      elsif chain[old].tail = unit.slot then
        chain[old].tail := w.prev;
        undefine ctx[w.prev].next;
        unit_claim();
      else
        cover "retired slot unlinked from the middle of a chain" true;
        unit_send(LINK_NEXT, w.prev);
        unit_request.link := w.next;
        unit.prev := w.prev;
        unit.next := w.next;
        unit.phase := C_UNLINK_PREV;
      endif;
      undefine ctx[unit.slot].next;
      undefine ctx[unit.slot].prev;
    else
      unit_claim();
    endif;

  case C_UNLINK_PREV:
    assert unit_response.op = LINK_NEXT "chain unit expects a link edit";
    unit_send(LINK_PREV, unit.next);
    unit_request.link := unit.prev;
    unit.phase := C_UNLINK_NEXT;

  case C_UNLINK_NEXT:
    assert unit_response.op = LINK_PREV "chain unit expects a link edit";
    undefine unit.prev;
    undefine unit.next;
    unit_claim();

  case C_CLAIM:
    assert unit_response.op = CLAIM "chain unit expects a claim";
    if chain[unit.queue].nonempty then
      unit_send(LINK_NEXT, chain[unit.queue].tail);
      unit_request.link := unit.slot;
      unit.phase := C_APPEND;
    else
      chain[unit.queue].head := unit.slot;
      chain[unit.queue].tail := unit.slot;
      chain[unit.queue].nonempty := true;
      unit_idle();
    endif;

  case C_APPEND:
    assert unit_response.op = LINK_NEXT "chain unit expects a link edit";
    chain[unit.queue].tail := unit.slot;
    unit_idle();

  case C_ABORT:
    assert unit_response.op = ABORT "chain unit expects an abort";
    if unit.slot != chain[unit.queue].tail then
      unit.next := w.next;
    endif;
    if in_use(w.state) then
      unit_event(E_ABORT, unit.slot, unit.slot = chain[unit.queue].tail);
    else
      cover "sweep frees a retired slot" true;
      if unit.slot = chain[unit.queue].tail then
        unit_sweep_done();
      else
        unit_abort(unit.next);
      endif;
    endif;

  else
    error "chain unit answer in a state that expects none";
  endswitch;

  undefine unit_response;
end;

rule "bank serves the chain unit"
  !isundefined(unit_request.op)
==>
begin
  serve(unit_request, unit_response, false);
  unit_answer();
end;

-- the sweep waits here while the event queue is full
rule "chain unit raises its event"
  unit.phase = C_EVENT & evq_count < EVQ_DEPTH
==>
var
  kind: event_kind_t;
begin
  kind := unit.event.kind;
  if kind = E_SWEEP_DONE then
    chain[unit.queue].nonempty := false;
    undefine chain[unit.queue].head;
    undefine chain[unit.queue].tail;
  endif;
  push_event(unit.event);
  undefine unit.event;

  if kind = E_ABORT & unit.last then
    unit_sweep_done();
  elsif kind = E_ABORT then
    unit_abort(unit.next);
  else
    unit_idle();
  endif;
end;

-- completion engine and firmware

rule "completion engine takes an event"
  evq_count > 0
==>
begin
  evq_count := evq_count - 1;
end;

ruleset q: queue_t do
  rule "firmware releases a queue"
    environment_on & release_allowed[q]
  ==>
  begin
    cover "queue released after its sweep" true;
    lane[q].quarantined := false;
    chain[q].quarantined := false;
    release_allowed[q] := false;
    swept[q] := false;
  end;
end;

-- properties

invariant "chains"
  unit.phase != C_IDLE | chains_hold();

invariant "open command is in use in its slot"
  forall s: slot_t do
    live[s] -> (in_use(ctx[s].state) & ctx[s].queue = live_queue[s] & ctx[s].cid = live_cid[s])
  endforall;

invariant "expected offset equals the bytes taken"
  forall s: slot_t do
    (live[s]
     & !exists q: queue_t do !isundefined(lane[q].pdu.slot) & lane[q].pdu.slot = s endexists)
    -> ctx[s].offset = target_sent[s]
  endforall;

invariant "no open command on a swept queue"
  forall q: queue_t do
    swept[q] -> forall s: slot_t do !(live[s] & live_queue[s] = q) endforall
  endforall;

cover "sweep waits on a full event queue"
  unit.phase = C_EVENT & unit.event.kind = E_ABORT & evq_count = EVQ_DEPTH;

cover "two sweep requests wait"
  sweep_count = LANES;

-- Deadlock: the environment may stop in any state, and the block must then
-- drain to idle. A state that cannot change before that is reported.

function idle(): boolean;
begin
  return unit.phase = C_IDLE & sweep_count = 0 & evq_count = 0 & isundefined(post.slot)
         & forall q: queue_t do lane[q].phase = L_IDLE endforall;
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
