-- Command lookup and commit pipeline, banks and chain unit, cycle by cycle

const
  -- Lanes ask for direct commits and firmware writes one context, and no PDU
  -- is fatal by itself. make model also runs a slow configuration, derived
  -- from this file, in which every commit is a read-modify-write, fatal PDUs
  -- arrive on both lanes and commands take two data PDUs.
  DIRECT_COMMITS: true;
  FATAL_PDUS: false;

  LANES: 2;
  SLOTS: 2;
  BANKS: 2;
  WINDOW: 2;
  OFFSETS: 2;
  EVQ_DEPTH: 1;
  REQUESTERS: 6;
  UNIT: 4;
  FIRMWARE: 5;
  NOBODY: 6;

type
  lane_t: 0..LANES-1;
  queue_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  window_t: 0..WINDOW-1;
  hold_t: 0..WINDOW;
  offset_t: 0..OFFSETS-1;
  requester_t: 0..NOBODY;
  evq_count_t: 0..EVQ_DEPTH;
  fifo_count_t: 0..LANES;
  fifo_index_t: 0..LANES-1;

  state_t: enum { FREE, ACTIVE, FAILED, RETIRED };

  word_t: record
    queue: queue_t;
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

  kind_t: enum { DATA, DATA_DDGST, RESP, R2T, HDGST, OFFSET_STALE, LATE };

  pdu_phase_t: enum { LOOKUP_WAIT, LOOKUP_RETURN, FOLLOW, RESOLVED, COMMIT_WAIT, COMMIT_RETURN, HELD };

  pdu_t: record
    kind: kind_t;
    slot: slot_t;
    datao: offset_t;
    phase: pdu_phase_t;
    read: word_t;
    valid: boolean;
    offset: offset_t;
    state: state_t;
    -- links of the assumed word, and its count as far as the bank compares it
    next: slot_t;
    prev: slot_t;
    behind: boolean;
    fatal: boolean;
    commits: boolean;
    hold: hold_t;
  end;

  lane_state_t: record
    pdu: array [window_t] of pdu_t;
    quarantined: boolean;
    event: boolean;
    sweep: boolean;
  end;

  op_t: enum { READ, CLAIM, LINK_NEXT, LINK_PREV, ABORT };

  step_t: enum { S_IDLE, S_READ, S_UNLINK_PREV, S_UNLINK_NEXT, S_CLAIM, S_APPEND,
                 S_ABORT, S_EVENT };

  event_kind_t: enum { E_ABORT, E_SWEEP_DONE, E_POST_REFUSED };

  chain_unit_t: record
    step: step_t;
    queue: queue_t;
    slot: slot_t;
    prev: slot_t;
    next: slot_t;
    last: boolean;
    op: op_t;
    op_slot: slot_t;
    op_link: slot_t;
    granted: boolean;
    answer: word_t;
    event: event_kind_t;
  end;

  post_t: record
    queue: queue_t;
    slot: slot_t;
  end;

var
  ctx: array [slot_t] of word_t;
  busy: array [bank_t] of boolean;
  chain: array [queue_t] of chain_t;
  lane: array [lane_t] of lane_state_t;
  unit: chain_unit_t;
  post: post_t;
  post_first: boolean;
  sweep_fifo: array [fifo_index_t] of queue_t;
  sweep_count: fifo_count_t;
  evq_count: evq_count_t;
  environment_on: boolean;
  banks_done: boolean;
  firmware_slot: slot_t;

  -- host and controller
  host_free: array [slot_t] of boolean;
  target_open: array [slot_t] of boolean;
  target_sent: array [slot_t] of offset_t;

  -- the command that each post created
  live: array [slot_t] of boolean;
  live_queue: array [slot_t] of queue_t;
  abort_due: array [slot_t] of boolean;
  swept: array [queue_t] of boolean;

  -- firmware changes one command's offset once per run
  firmware_used: boolean;
  tampered: array [slot_t] of boolean;

function in_use(s: state_t): boolean;
begin
  return s = ACTIVE | s = FAILED;
end;

function bank_of(s: slot_t): bank_t;
begin
  return s % BANKS;
end;

function is_data(k: kind_t): boolean;
begin
  return k = DATA | k = DATA_DDGST | k = OFFSET_STALE;
end;

-- what a PDU's commit does to the command's state
function commit_state(k: kind_t; s: state_t): state_t;
begin
  switch k
  case DATA_DDGST: return FAILED;
  case RESP, LATE: return RETIRED;
  else
  endswitch;
  return s;
end;

-- The offset wraps, as the context's 24 bits do. Only an offset that
-- firmware moved reaches the top of the model's range.
function advanced(o: offset_t): offset_t;
begin
  return (o + 1) % OFFSETS;
end;

function commit_word(k: kind_t; w: word_t): word_t;
var
  n: word_t;
begin
  n := w;
  if is_data(k) then
    n.offset := advanced(w.offset);
  endif;
  n.state := commit_state(k, w.state);
  return n;
end;

-- Undefined fields compare equal only to undefined ones. The model undefines
-- a field of a context only in a change that raises the bank's count.
function same_slot(a: slot_t; b: slot_t): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  endif;
  return a = b;
end;

function same_queue(a: queue_t; b: queue_t): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  endif;
  return a = b;
end;

function same_offset(a: offset_t; b: offset_t): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  endif;
  return a = b;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  return a.state = b.state & same_queue(a.queue, b.queue) & same_offset(a.offset, b.offset)
         & same_slot(a.next, b.next) & same_slot(a.prev, b.prev);
end;

procedure free_word(s: slot_t);
begin
  undefine ctx[s];
  ctx[s].state := FREE;
end;

-- lane window

function occupied(l: lane_t; i: window_t): boolean;
begin
  return !isundefined(lane[l].pdu[i].phase);
end;

function lookups_in_flight(l: lane_t): hold_t;
var
  n: hold_t;
begin
  n := 0;
  for i: window_t do
    if occupied(l, i) then
      if lane[l].pdu[i].phase = LOOKUP_WAIT | lane[l].pdu[i].phase = LOOKUP_RETURN then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function commits_in_flight(l: lane_t): boolean;
begin
  return exists i: window_t do
    occupied(l, i) & (lane[l].pdu[i].phase = COMMIT_WAIT | lane[l].pdu[i].phase = COMMIT_RETURN)
  endexists;
end;

-- head of a lane's lookup or commit port, or WINDOW if the port is empty
function port_head(l: lane_t; phase: pdu_phase_t): 0..WINDOW;
begin
  for i: window_t do
    if occupied(l, i) then
      if lane[l].pdu[i].phase = phase then
        return i;
      endif;
    endif;
  endfor;
  return WINDOW;
end;

function wants_bank(r: requester_t; b: bank_t): boolean;
var
  i: 0..WINDOW;
  l: lane_t;
begin
  if r = UNIT then
    return !isundefined(unit.op) & !unit.granted & bank_of(unit.op_slot) = b;
  endif;
  if r = FIRMWARE then
    return !isundefined(firmware_slot) & bank_of(firmware_slot) = b;
  endif;
  if r = NOBODY then
    return false;
  endif;
  l := r / 2;
  if r % 2 = 0 then
    i := port_head(l, LOOKUP_WAIT);
  else
    i := port_head(l, COMMIT_WAIT);
  endif;
  if i = WINDOW then
    return false;
  endif;
  return bank_of(lane[l].pdu[i].slot) = b;
end;

-- a free bank always serves someone, any waiting requester may win
function grant_ok(b: bank_t; r: requester_t): boolean;
begin
  if busy[b] then
    return r = NOBODY;
  endif;
  if r != NOBODY then
    return wants_bank(r, b);
  endif;
  return !exists x: 0..REQUESTERS-1 do wants_bank(x, b) endexists;
end;

-- The bank's change count rises, and every view of a word in the bank now
-- carries an older count than the bank. The model keeps only that fact per
-- view, which is the count of a bank that never wraps.
procedure count_rises(b: bank_t);
begin
  if !DIRECT_COMMITS then
    return;
  endif;
  for x: lane_t do
    for j: window_t do
      if occupied(x, j) then
        alias v: lane[x].pdu[j] do
          if bank_of(v.slot) = b & !isundefined(v.behind) then
            v.behind := true;
          endif;
        end;
      endif;
    endfor;
  endfor;
end;

-- the PDU's view is settled
function has_view(l: lane_t; i: window_t): boolean;
begin
  return lane[l].pdu[i].phase != LOOKUP_WAIT & lane[l].pdu[i].phase != LOOKUP_RETURN
         & lane[l].pdu[i].phase != FOLLOW;
end;

-- The lane's view of the command: newest earlier entry of the slot, else the
-- word read. A PDU that follows the PDU before it has no word of its own and
-- takes that PDU's view, key and links included.
procedure resolve(l: lane_t; i: window_t);
var
  keyed: boolean;
  w: word_t;
begin
  alias p: lane[l].pdu[i] do
    if p.phase = FOLLOW then
      keyed := lane[l].pdu[i - 1].valid;
    else
      w := p.read;
      keyed := !isundefined(w.queue);
      if keyed then
        keyed := w.queue = l;
      endif;
      p.state := w.state;
      if isundefined(w.offset) then
        undefine p.offset;
      else
        p.offset := w.offset;
      endif;
      if isundefined(w.next) then
        undefine p.next;
      else
        p.next := w.next;
      endif;
      if isundefined(w.prev) then
        undefine p.prev;
      else
        p.prev := w.prev;
      endif;
    endif;

    for j: window_t do
      if j < i & lane[l].pdu[j].slot = p.slot then
        alias e: lane[l].pdu[j] do
          if e.commits & e.phase != HELD then
            cover "lookup merged with a commit in flight" true;
          endif;
          if e.kind = DATA_DDGST & e.commits & p.kind = RESP then
            cover "CapsuleResp right behind a data digest error of its command" true;
          endif;
          if e.kind = R2T then
            cover "lookup merged with an R2T" true;
          endif;
          cover "merged view keeps an older change count than its own lookup"
            !DIRECT_COMMITS | (p.phase != FOLLOW & e.valid & e.behind & !p.behind);

          if e.commits then
            p.state := commit_state(e.kind, e.state);
            if is_data(e.kind) then
              p.offset := advanced(e.offset);
            else
              p.offset := e.offset;
            endif;
          else
            p.state := e.state;
            if isundefined(e.offset) then
              undefine p.offset;
            else
              p.offset := e.offset;
            endif;
          endif;

          -- the count always comes with the offset and state it describes
          if isundefined(e.behind) then
            undefine p.behind;
          else
            p.behind := e.behind;
          endif;
          if p.phase = FOLLOW then
            if isundefined(e.next) then
              undefine p.next;
            else
              p.next := e.next;
            endif;
            if isundefined(e.prev) then
              undefine p.prev;
            else
              p.prev := e.prev;
            endif;
          endif;
        end;
      endif;
    endfor;

    if p.phase = FOLLOW then
      cover "view taken from the PDU before" true;
    endif;
    p.valid := keyed & in_use(p.state);
    if !p.valid then
      undefine p.offset;
      undefine p.next;
      undefine p.prev;
      undefine p.behind;
    endif;

    p.fatal := !p.valid | p.kind = HDGST;
    if !p.fatal & is_data(p.kind) then
      p.fatal := p.offset != p.datao;
    endif;
    p.commits := !p.fatal & p.kind != R2T;
    undefine p.read;
    p.phase := RESOLVED;
  end;
end;

-- the view that a lane with its commits applied in order would have
procedure check_view(l: lane_t; i: window_t);
var
  w: word_t;
  valid: boolean;
begin
  -- A late PDU may name a CID that is being posted again, and firmware may
  -- have moved the offset, so neither view is checked.
  if lane[l].quarantined | lane[l].pdu[i].kind = LATE | tampered[lane[l].pdu[i].slot] then
    return;
  endif;
  for j: window_t do
    if j < i & lane[l].pdu[j].fatal then
      return;
    endif;
  endfor;

  w := ctx[lane[l].pdu[i].slot];
  for j: window_t do
    if j < i & lane[l].pdu[j].slot = lane[l].pdu[i].slot & lane[l].pdu[j].commits
       & (lane[l].pdu[j].phase = RESOLVED | lane[l].pdu[j].phase = COMMIT_WAIT) then
      w.state := commit_state(lane[l].pdu[j].kind, w.state);
      if is_data(lane[l].pdu[j].kind) then
        w.offset := advanced(w.offset);
      endif;
    endif;
  endfor;

  valid := in_use(w.state);
  if valid then
    valid := w.queue = l;
  endif;
  assert valid = lane[l].pdu[i].valid "lookup sees the wrong command state";
  if valid then
    assert w.offset = lane[l].pdu[i].offset "lookup sees the wrong expected offset";
    assert w.state = lane[l].pdu[i].state "lookup sees the wrong state";
  endif;
end;

-- A lane's commit reaches its bank. It is direct when the lane asked for it
-- and the view's count equals the bank's, else a read-modify-write.
procedure apply_commit(l: lane_t; i: window_t; direct: boolean);
var
  s: slot_t;
  assumed: word_t;
  found: word_t;
begin
  alias p: lane[l].pdu[i] do
    s := p.slot;
    undefine assumed;
    assumed.queue := l;
    assumed.state := p.state;
    assumed.offset := p.offset;
    if !isundefined(p.next) then
      assumed.next := p.next;
    endif;
    if !isundefined(p.prev) then
      assumed.prev := p.prev;
    endif;

    -- covers of the direct path hold trivially in the slow configuration
    cover "direct commit" !DIRECT_COMMITS | (direct & !p.behind);
    cover "slow commit of a view whose count is current" !DIRECT_COMMITS | (!direct & !p.behind);
    cover "direct commit refused for an older count" !DIRECT_COMMITS | (direct & p.behind);
    cover "commit of a command whose offset firmware moved" !DIRECT_COMMITS | tampered[s];

    if direct & !p.behind then
      assert same_word(assumed, ctx[s]) "direct write over a changed word";
      assert in_use(assumed.state) & assumed.queue = l "direct commit whose assumed word fails its condition";
      ctx[s] := commit_word(p.kind, assumed);
    else
      found := ctx[s];
      assert in_use(found.state) & found.queue = l "commit of a valid lookup did not apply";
      if is_data(p.kind) then
        assert found.offset = p.datao | tampered[s] "data commit at another offset than its PDU's";
      endif;
      ctx[s] := commit_word(p.kind, found);
      busy[bank_of(s)] := true;
      cover "slow commit finds another word than its lane assumed"
        !DIRECT_COMMITS | !same_word(found, assumed);
    endif;

    if ctx[s].state = RETIRED then
      assert live[s] "command ends twice";
      live[s] := false;
    endif;
    p.phase := COMMIT_RETURN;
  end;
end;

-- the chain unit's operation reaches its bank
procedure apply_unit();
var
  s: slot_t;
  w: word_t;
begin
  s := unit.op_slot;
  w := ctx[s];
  unit.answer := w;
  unit.granted := true;

  switch unit.op
  case READ:

  case CLAIM:
    assert w.state = FREE | w.state = RETIRED "CLAIM of a slot in use";
    assert !live[s] & !abort_due[s] "CLAIM while the old command is open";
    ctx[s].queue := unit.queue;
    ctx[s].state := ACTIVE;
    ctx[s].offset := 0;
    undefine ctx[s].next;
    if !isundefined(unit.op_link) then
      ctx[s].prev := unit.op_link;
    else
      undefine ctx[s].prev;
    endif;
    live[s] := true;
    live_queue[s] := unit.queue;
    target_open[s] := true;
    target_sent[s] := 0;
    tampered[s] := false;

  case LINK_NEXT:
    assert w.state != FREE "link edit of a free slot";
    ctx[s].next := unit.op_link;

  case LINK_PREV:
    assert w.state != FREE "link edit of a free slot";
    ctx[s].prev := unit.op_link;

  case ABORT:
    assert w.state != FREE "ABORT of a free slot";
    assert w.queue = unit.queue "ABORT of another queue's slot";
    if in_use(w.state) then
      assert live[s] "ABORT of a command that already ended";
      live[s] := false;
      abort_due[s] := true;
      target_open[s] := false;
    else
      assert !live[s] "retired slot with an open command";
    endif;
    ctx[s].state := FREE;
    undefine ctx[s].offset;
    undefine ctx[s].next;
    undefine ctx[s].prev;
  endswitch;

  if unit.op != READ then
    busy[bank_of(s)] := true;
    count_rises(bank_of(s));
  endif;
end;

-- a firmware write of the half that holds the offset reaches its bank
procedure apply_firmware();
var
  s: slot_t;
begin
  s := firmware_slot;
  if isundefined(ctx[s].offset) then
    ctx[s].offset := 0;
  else
    ctx[s].offset := advanced(ctx[s].offset);
  endif;
  tampered[s] := true;
  undefine firmware_slot;
  busy[bank_of(s)] := true;
  count_rises(bank_of(s));
end;

-- chain unit steps

procedure unit_send(op: op_t; s: slot_t);
begin
  unit.op := op;
  unit.op_slot := s;
  unit.granted := false;
end;

procedure unit_idle();
begin
  undefine unit;
  unit.step := S_IDLE;
end;

procedure unit_event(kind: event_kind_t; last: boolean);
begin
  unit.event := kind;
  unit.last := last;
  unit.step := S_EVENT;
end;

procedure unit_abort(s: slot_t);
begin
  undefine unit.next;
  unit.slot := s;
  unit_send(ABORT, s);
  unit.step := S_ABORT;
end;

procedure unit_claim();
begin
  unit_send(CLAIM, unit.slot);
  if chain[unit.queue].nonempty then
    unit.op_link := chain[unit.queue].tail;
  endif;
  unit.step := S_CLAIM;
end;

procedure unit_take_post();
begin
  unit.queue := post.queue;
  unit.slot := post.slot;
  undefine post;
  post_first := false;
  -- covers of fatal PDUs and sweeps hold trivially where no PDU is fatal
  cover "post taken after the lane quarantined its queue"
    !FATAL_PDUS | (lane[unit.queue].quarantined & !chain[unit.queue].quarantined);
  cover "post taken ahead of a waiting sweep of its queue"
    !FATAL_PDUS | exists f: fifo_index_t do f < sweep_count & sweep_fifo[f] = unit.queue endexists;
  cover "post refused after the sweep was taken" !FATAL_PDUS | chain[unit.queue].quarantined;
  if chain[unit.queue].quarantined then
    unit_event(E_POST_REFUSED, true);
  else
    unit_send(READ, unit.slot);
    unit.step := S_READ;
  endif;
end;

procedure unit_take_sweep();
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
    unit_event(E_SWEEP_DONE, true);
  endif;
end;

-- The new head's prev or the new tail's next now points out of the chain.
-- Nothing writes it, and a direct write carries its old bits back, so the
-- model forgets it only where no view keeps links.
procedure forget_link(s: slot_t; next: boolean);
begin
  if !DIRECT_COMMITS then
    if next then
      undefine ctx[s].next;
    else
      undefine ctx[s].prev;
    endif;
  endif;
end;

procedure unit_answer();
var
  w: word_t;
  old: queue_t;
begin
  w := unit.answer;
  undefine unit.op;
  undefine unit.op_slot;
  undefine unit.op_link;
  undefine unit.granted;
  undefine unit.answer;

  switch unit.step
  case S_READ:
    if in_use(w.state) then
      unit_event(E_POST_REFUSED, true);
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
        forget_link(w.next, false);
        unit_claim();
      elsif chain[old].tail = unit.slot then
        chain[old].tail := w.prev;
        forget_link(w.prev, true);
        unit_claim();
      else
        unit_send(LINK_NEXT, w.prev);
        unit.op_link := w.next;
        unit.prev := w.prev;
        unit.next := w.next;
        unit.step := S_UNLINK_PREV;
      endif;
    else
      unit_claim();
    endif;

  case S_UNLINK_PREV:
    unit_send(LINK_PREV, unit.next);
    unit.op_link := unit.prev;
    unit.step := S_UNLINK_NEXT;

  case S_UNLINK_NEXT:
    undefine unit.prev;
    undefine unit.next;
    unit_claim();

  case S_CLAIM:
    if chain[unit.queue].nonempty then
      unit_send(LINK_NEXT, chain[unit.queue].tail);
      unit.op_link := unit.slot;
      unit.step := S_APPEND;
    else
      chain[unit.queue].head := unit.slot;
      chain[unit.queue].tail := unit.slot;
      chain[unit.queue].nonempty := true;
      unit_idle();
    endif;

  case S_APPEND:
    chain[unit.queue].tail := unit.slot;
    unit_idle();

  case S_ABORT:
    if unit.slot != chain[unit.queue].tail then
      unit.next := w.next;
    endif;
    if in_use(w.state) then
      unit_event(E_ABORT, unit.slot = chain[unit.queue].tail);
    elsif unit.slot = chain[unit.queue].tail then
      unit_event(E_SWEEP_DONE, true);
    else
      unit_abort(unit.next);
    endif;

  else
    error "chain unit answer in a state that expects none";
  endswitch;
end;

procedure unit_push_event();
var
  kind: event_kind_t;
begin
  kind := unit.event;
  evq_count := evq_count + 1;

  switch kind
  case E_ABORT:
    assert abort_due[unit.slot] "ABORT event for a command that was not aborted";
    abort_due[unit.slot] := false;
    host_free[unit.slot] := true;
  case E_POST_REFUSED:
    host_free[unit.slot] := true;
  case E_SWEEP_DONE:
    for s: slot_t do
      assert !(live[s] & live_queue[s] = unit.queue) "SWEEP_DONE leaves a command of the queue open";
      assert !(abort_due[s] & live_queue[s] = unit.queue) "SWEEP_DONE before an ABORT event";
    endfor;
    chain[unit.queue].nonempty := false;
    undefine chain[unit.queue].head;
    undefine chain[unit.queue].tail;
    swept[unit.queue] := true;
  endswitch;
  undefine unit.event;

  if kind = E_ABORT & unit.last then
    unit_event(E_SWEEP_DONE, true);
  elsif kind = E_ABORT then
    unit_abort(unit.next);
  else
    unit_idle();
  endif;
end;

-- a lane's PDU takes its turn, in PDU order, one per cycle
procedure lane_turn(l: lane_t);
var
  i: window_t;
  found: boolean;
begin
  found := false;
  for j: window_t do
    if !found & occupied(l, j) then
      if lane[l].pdu[j].phase = RESOLVED then
        found := true;
        i := j;
      elsif !has_view(l, j) then
        return;
      endif;
    endif;
  endfor;
  if !found then
    return;
  endif;

  alias p: lane[l].pdu[i] do
    cover "valid CapsuleResp behind a fatal PDU is dropped"
      !FATAL_PDUS | (lane[l].quarantined & p.kind = RESP & p.valid);
    if lane[l].quarantined then
      p.commits := false;
      p.hold := lookups_in_flight(l);
      p.phase := HELD;
      return;
    endif;

    switch p.kind
    case HDGST:
      assert p.fatal "bad PDU passed";
    case OFFSET_STALE:
      assert p.fatal | tampered[p.slot] "bad PDU passed";
    case LATE:
      -- a CID posted again before the lookup is the new command's
      if !p.fatal then
        target_open[p.slot] := false;
      endif;
    else
      assert !p.fatal | tampered[p.slot] "good PDU judged fatal";
    endswitch;

    if p.fatal then
      if lane[l].event then
        return;
      endif;
      lane[l].quarantined := true;
      lane[l].event := true;
      lane[l].sweep := true;
      p.hold := lookups_in_flight(l);
      p.phase := HELD;
    elsif p.commits then
      -- holds trivially where a command takes a single data PDU
      cover "correct data after a data digest error is taken"
        OFFSETS = 2 | (p.kind = DATA & p.state = FAILED);
      if p.kind = DATA_DDGST & lane[l].event then
        return;
      endif;
      if p.kind = DATA_DDGST then
        lane[l].event := true;
      endif;
      p.phase := COMMIT_WAIT;
    else
      p.hold := lookups_in_flight(l);
      p.phase := HELD;
    endif;
  end;
end;

-- drop finished entries, keeping the window in PDU order
procedure lane_compact(l: lane_t);
var
  n: 0..WINDOW;
begin
  n := 0;
  for i: window_t do
    if occupied(l, i) then
      if lane[l].pdu[i].phase = HELD & lane[l].pdu[i].hold = 0 then
        undefine lane[l].pdu[i];
      else
        if n != i then
          lane[l].pdu[n] := lane[l].pdu[i];
          undefine lane[l].pdu[i];
        endif;
        n := n + 1;
      endif;
    endif;
  endfor;
end;

-- newest PDU in a lane's window, or WINDOW if it is empty
function newest(l: lane_t): 0..WINDOW;
var
  n: 0..WINDOW;
begin
  n := WINDOW;
  for i: window_t do
    if occupied(l, i) then
      n := i;
    endif;
  endfor;
  return n;
end;

-- The PDU before is still in the lane and names the same command, so the
-- new PDU may skip its lookup. Whether the PDU before is still in the lane
-- depends on timing that the model leaves open, so skipping is a choice.
function may_follow(l: lane_t; s: slot_t): boolean;
var
  n: 0..WINDOW;
begin
  n := newest(l);
  if n = WINDOW then
    return false;
  endif;
  return lane[l].pdu[n].slot = s;
end;

-- controller side: what may arrive on lane l for slot s
function may_arrive(l: lane_t; s: slot_t; k: kind_t): boolean;
begin
  if lane[l].quarantined | occupied(l, WINDOW - 1) then
    return false;
  endif;
  -- lane 1 only makes traffic: CapsuleResps and fatal headers
  if l != 0 & !(k = RESP | k = HDGST) then
    return false;
  endif;
  if !FATAL_PDUS & (k = HDGST | k = OFFSET_STALE | k = LATE) then
    return false;
  endif;

  switch k
  case DATA, DATA_DDGST:
    return target_open[s] & live_queue[s] = l & target_sent[s] < OFFSETS - 1;
  case RESP, R2T, HDGST:
    return target_open[s] & live_queue[s] = l;
  case OFFSET_STALE:
    return target_open[s] & live_queue[s] = l & target_sent[s] > 0;
  case LATE:
    return !target_open[s] & !isundefined(live_queue[s]) & live_queue[s] = l & !abort_due[s]
           & !host_free[s] & (isundefined(post.slot) | post.slot != s)
           & (unit.step = S_IDLE | unit.slot != s);
  endswitch;
  return false;
end;

procedure arrive(l: lane_t; s: slot_t; k: kind_t; follow: boolean);
var
  n: window_t;
begin
  n := 0;
  for i: window_t do
    if occupied(l, i) then
      n := i + 1;
    endif;
  endfor;

  alias p: lane[l].pdu[n] do
    p.kind := k;
    p.slot := s;
    p.hold := 0;
    if is_data(k) then
      if k = OFFSET_STALE then
        p.datao := target_sent[s] - 1;
      else
        p.datao := target_sent[s];
        target_sent[s] := target_sent[s] + 1;
      endif;
    endif;
    if k = RESP then
      target_open[s] := false;
    endif;
    if follow then
      p.phase := FOLLOW;
    else
      p.phase := LOOKUP_WAIT;
    endif;
  end;

  if follow then
    if has_view(l, n - 1) then
      resolve(l, n);
      check_view(l, n);
    endif;
  endif;
end;

function idle(): boolean;
begin
  return unit.step = S_IDLE & sweep_count = 0 & evq_count = 0 & isundefined(post.slot)
         & isundefined(firmware_slot)
         & forall l: lane_t do
             !lane[l].event & !lane[l].sweep & forall i: window_t do !occupied(l, i) endforall
           endforall;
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
    abort_due[s] := false;
    tampered[s] := false;
  endfor;
  for b: bank_t do
    busy[b] := false;
  endfor;
  for q: queue_t do
    undefine chain[q];
    chain[q].nonempty := false;
    chain[q].quarantined := false;
    swept[q] := false;
  endfor;
  for l: lane_t do
    undefine lane[l];
    lane[l].quarantined := false;
    lane[l].event := false;
    lane[l].sweep := false;
  endfor;
  unit_idle();
  undefine post;
  post_first := false;
  undefine sweep_fifo;
  sweep_count := 0;
  evq_count := 0;
  environment_on := true;
  banks_done := false;
  undefine firmware_slot;
  firmware_used := false;
end;

-- anything for the banks to do in this cycle
function bank_work(): boolean;
begin
  if exists b: bank_t do busy[b] endexists then
    return true;
  endif;
  if !isundefined(unit.op) | !isundefined(firmware_slot) then
    return true;
  endif;
  return exists x: lane_t do
    exists j: window_t do
      occupied(x, j)
      & (lane[x].pdu[j].phase = LOOKUP_WAIT | lane[x].pdu[j].phase = LOOKUP_RETURN
         | lane[x].pdu[j].phase = COMMIT_WAIT | lane[x].pdu[j].phase = COMMIT_RETURN)
    endexists
  endexists;
end;

-- First half of a clock cycle: answers granted in the last cycle come back,
-- lookups before acknowledges, then each free bank serves one requester.
procedure banks(grant0: requester_t; grant1: requester_t; direct0: boolean; direct1: boolean);
var
  g: requester_t;
  i: 0..WINDOW;
  m: lane_t;
begin
  for x: lane_t do
    for j: window_t do
      if occupied(x, j) then
        if lane[x].pdu[j].phase = LOOKUP_RETURN then
          resolve(x, j);
          check_view(x, j);
          for h: window_t do
            if occupied(x, h) then
              if lane[x].pdu[h].phase = HELD & lane[x].pdu[h].hold > 0 then
                lane[x].pdu[h].hold := lane[x].pdu[h].hold - 1;
              endif;
            endif;
          endfor;
        elsif lane[x].pdu[j].phase = FOLLOW then
          if has_view(x, j - 1) then
            resolve(x, j);
            check_view(x, j);
          endif;
        endif;
      endif;
    endfor;
    for j: window_t do
      if occupied(x, j) then
        if lane[x].pdu[j].phase = COMMIT_RETURN then
          if lane[x].pdu[j].kind = RESP | lane[x].pdu[j].kind = LATE then
            host_free[lane[x].pdu[j].slot] := true;
          endif;
          lane[x].pdu[j].hold := lookups_in_flight(x);
          lane[x].pdu[j].phase := HELD;
        endif;
      endif;
    endfor;
  endfor;
  if !isundefined(unit.granted) then
    if unit.granted then
      unit_answer();
    endif;
  endif;

  for b: bank_t do
    busy[b] := false;
  endfor;
  for b: bank_t do
    if b = 0 then
      g := grant0;
    else
      g := grant1;
    endif;
    if g = UNIT then
      apply_unit();
    elsif g = FIRMWARE then
      apply_firmware();
    elsif g != NOBODY then
      m := g / 2;
      if wants_bank(2 * m, b) & wants_bank(2 * m + 1, b) then
        cover "lookup and commit of one lane wait for one bank" true;
      endif;
      if (g = UNIT | wants_bank(UNIT, b)) & (wants_bank(0, b) | wants_bank(1, b) | wants_bank(2, b) | wants_bank(3, b)) then
        cover "chain unit and a lane wait for one bank" true;
      endif;
      if g % 2 = 0 then
        i := port_head(m, LOOKUP_WAIT);
        lane[m].pdu[i].read := ctx[lane[m].pdu[i].slot];
        if DIRECT_COMMITS then
          lane[m].pdu[i].behind := false;
        else
          undefine lane[m].pdu[i].read.next;
          undefine lane[m].pdu[i].read.prev;
        endif;
        lane[m].pdu[i].phase := LOOKUP_RETURN;
      else
        i := port_head(m, COMMIT_WAIT);
        if b = 0 then
          apply_commit(m, i, direct0);
        else
          apply_commit(m, i, direct1);
        endif;
      endif;
    endif;
  endfor;
end;

-- A lane asks for the direct path while its view is young enough. The age
-- rule only keeps the count from wrapping, which the model's count never
-- does, so a lane commit may ask for it or not at any age.
function commit_port(r: requester_t): boolean;
begin
  return r < UNIT & r % 2 = 1;
end;

ruleset grant0: requester_t; grant1: requester_t; direct0: boolean; direct1: boolean do
  rule "banks"
    !banks_done & (direct0 -> DIRECT_COMMITS & commit_port(grant0))
    & (direct1 -> DIRECT_COMMITS & commit_port(grant1))
    & grant_ok(0, grant0) & grant_ok(1, grant1) & bank_work()
  ==>
  begin
    banks(grant0, grant1, direct0, direct1);
    banks_done := true;
  end;
end;

-- Second half: lanes, chain unit, event queue and the environment. The
-- environment does at most one thing per cycle: a PDU arrives on a lane, with
-- a lookup or behind the PDU before, a post arrives, the completion engine
-- takes an event, or firmware writes a context. Once it has stopped, events
-- are taken whenever there is one.

procedure cycle(action: 0..5; l: lane_t; s: slot_t; k: kind_t);
begin
  -- lanes: turns, sweep requests after every earlier commit has answered
  for x: lane_t do
    lane_turn(x);
    if lane[x].sweep & !lane[x].event & !commits_in_flight(x)
       & !exists f: fifo_index_t do f < sweep_count & sweep_fifo[f] = x endexists then
      sweep_fifo[sweep_count] := x;
      sweep_count := sweep_count + 1;
      lane[x].sweep := false;
    endif;
  endfor;

  -- event queue: the chain unit first, then the lanes
  cover "sweep waits on a full event queue"
    !FATAL_PDUS | (unit.step = S_EVENT & unit.event = E_ABORT & evq_count = EVQ_DEPTH);
  if unit.step = S_EVENT & evq_count < EVQ_DEPTH then
    unit_push_event();
  endif;
  for x: lane_t do
    if lane[x].event & evq_count < EVQ_DEPTH then
      evq_count := evq_count + 1;
      lane[x].event := false;
    endif;
  endfor;

  -- chain unit takes a job, in arrival order
  if unit.step = S_IDLE then
    if !isundefined(post.slot) & (post_first | sweep_count = 0) then
      unit_take_post();
    elsif sweep_count > 0 then
      unit_take_sweep();
    endif;
  endif;

  -- environment
  switch action
  case 1:
    arrive(l, s, k, false);
  case 4:
    arrive(l, s, k, true);
  case 5:
    firmware_slot := s;
    firmware_used := true;
  case 2:
    host_free[s] := false;
    post.queue := l;
    post.slot := s;
    post_first := sweep_count = 0;
  case 3:
    evq_count := evq_count - 1;
  else
  endswitch;
  if !environment_on & evq_count > 0 then
    evq_count := evq_count - 1;
  endif;

  for x: lane_t do
    lane_compact(x);
  endfor;
  banks_done := false;
end;

rule "cycle"
  banks_done | !bank_work()
==>
begin
  cycle(0, 0, 0, DATA);
end;

ruleset l: lane_t; s: slot_t; k: kind_t do
  rule "PDU arrives"
    environment_on & may_arrive(l, s, k) & (banks_done | !bank_work())
  ==>
  begin
    cycle(1, l, s, k);
  end;

  rule "PDU arrives behind the PDU before"
    environment_on & may_follow(l, s) & may_arrive(l, s, k) & (banks_done | !bank_work())
  ==>
  begin
    cycle(4, l, s, k);
  end;
end;

ruleset l: lane_t; s: slot_t do
  rule "post arrives"
    environment_on & isundefined(post.slot) & host_free[s] & (banks_done | !bank_work())
  ==>
  begin
    cycle(2, l, s, DATA);
  end;
end;

rule "completion engine takes an event"
  environment_on & evq_count > 0 & (banks_done | !bank_work())
==>
begin
  cycle(3, 0, 0, DATA);
end;

ruleset s: slot_t do
  rule "firmware writes a context"
    DIRECT_COMMITS & environment_on & !firmware_used & isundefined(firmware_slot)
    & in_use(ctx[s].state) & ctx[s].queue = 0
    & exists j: window_t do occupied(0, j) & lane[0].pdu[j].slot = s endexists
    & (banks_done | !bank_work())
  ==>
  begin
    cycle(5, 0, s, DATA);
  end;
end;

rule "environment stops"
  environment_on & !banks_done
==>
begin
  environment_on := false;
end;

rule "environment starts again"
  !environment_on & !banks_done & idle()
==>
begin
  environment_on := true;
end;

-- properties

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

invariant "chains"
  unit.step != S_IDLE | chains_hold();

invariant "open command is in use in its slot"
  forall s: slot_t do
    live[s] -> (in_use(ctx[s].state) & ctx[s].queue = live_queue[s])
  endforall;

invariant "no open command on a swept queue"
  forall q: queue_t do
    swept[q] -> forall s: slot_t do !(live[s] & live_queue[s] = q) endforall
  endforall;
