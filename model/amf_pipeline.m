-- ----------------------------------------------------------------------------
-- amf_pipeline.m : cycle model of one slice pipeline
-- ----------------------------------------------------------------------------

-- ------------------------------------------------------------------ sizes
const
  NUM_WORDS     : 2;
  NUM_REQUESTS  : 3;
  NUM_ENTRIES   : 2;
  INPUT_DEPTH   : 1;
  ACK_DEPTH     : 2;
  MREQ_DEPTH    : 1;
  RSP_DEPTH     : 1;
  HOST_DEPTH    : 1;
  HISTORY_DEPTH : 4;
  MARKED        : false;

  -- Set to false for the admission rule as first written in section 4.4 of
  -- the specification, where every operation needs more free room than the
  -- operations already in S0 to S2 hold. That rule deadlocks on a full
  -- pending table.
  ADMIT_OWN_NEEDS : true;

  -- Set to false to raise put_done as soon as the marked entries are freed.
  -- Their acknowledges can then still wait in the acknowledge queue.
  PUT_WAITS_FOR_ACKS : true;

  -- Set to true to mark waiters as well as forwarded entries at a put. The
  -- RTL marks forwarded entries only, since a waiter is forwarded after the
  -- put and reads the put's write.
  PUT_MARKS_WAITERS : false;

-- ------------------------------------------------------------------ types
type
  word_t    : scalarset(NUM_WORDS);
  request_t : scalarset(NUM_REQUESTS);
  entry_t   : scalarset(NUM_ENTRIES);
  value_t   : 0..3;
  mask_t    : 1..2;
  count_t   : 0..7;

  status_t  : enum { ST_LOCAL, ST_FORWARDED, ST_UNREGISTERED, ST_ERROR };
  kind_t    : enum { OP_NONE, OP_RESPONSE, OP_REPLAY, OP_PUT, OP_REQUEST };
  state_t   : enum { E_FREE, E_WAIT, E_READY, E_REPLAY, E_FORWARDED };
  put_st_t  : enum { PUT_IDLE, PUT_WAIT, PUT_PIPE, PUT_DRAIN, PUT_ACKS };

  request_info_t : record
    live     : boolean;
    word     : word_t;
    mask     : mask_t;
    marked   : boolean;
    after    : request_t;
    put_wait : boolean;
  end;

  op_t : record
    kind    : kind_t;
    request : request_t;
    entry   : entry_t;
    word    : word_t;
    read    : boolean;
    hit     : boolean;
    data    : value_t;
    ok      : boolean;
    old     : value_t;
  end;

  entry_info_t : record
    state   : state_t;
    request : request_t;
    word    : word_t;
    tail    : boolean;
    marked  : boolean;
    behind  : entry_t;
  end;

  line_t : record
    valid : boolean;
    word  : word_t;
    data  : value_t;
  end;

  host_item_t : record
    entry   : entry_t;
    ok      : boolean;
    old     : value_t;
  end;

  rsp_item_t : record
    entry : entry_t;
    ok    : boolean;
    old   : value_t;
  end;

  ack_item_t : record
    request : request_t;
    status  : status_t;
    value   : value_t;
  end;

  writer_t : record
    is_put  : boolean;
    request : request_t;
  end;

  history_t : record
    count  : 1..HISTORY_DEPTH;
    value  : array [0..HISTORY_DEPTH-1] of value_t;
    writer : array [0..HISTORY_DEPTH-1] of writer_t;
  end;

-- ------------------------------------------------------------------ state
var
  request     : array [request_t] of request_info_t;
  input       : array [0..INPUT_DEPTH-1] of request_t;
  input_count : 0..INPUT_DEPTH;
  pipe        : array [1..2] of op_t;
  entry       : array [entry_t] of entry_info_t;
  line        : line_t;
  mreq        : array [0..MREQ_DEPTH-1] of entry_t;
  mreq_count  : 0..MREQ_DEPTH;
  memory      : array [word_t] of value_t;
  host        : array [0..HOST_DEPTH-1] of host_item_t;
  host_count  : 0..HOST_DEPTH;
  rsp         : array [0..RSP_DEPTH-1] of rsp_item_t;
  rsp_count   : 0..RSP_DEPTH;
  ack         : array [0..ACK_DEPTH-1] of ack_item_t;
  ack_count   : 0..ACK_DEPTH;
  put_state   : put_st_t;
  put_word    : word_t;
  put_acks    : 0..ACK_DEPTH;
  history     : array [word_t] of history_t;

-- ------------------------------------------------------------------ word values
function bit_or(a : value_t; b : value_t) : value_t;
begin
  return ((a % 2 = 1 | b % 2 = 1) ? 1 : 0) + ((a / 2 = 1 | b / 2 = 1) ? 2 : 0);
end;

function covers(data : value_t; mask : mask_t) : boolean;
begin
  return bit_or(data, mask) = data;
end;

-- ------------------------------------------------------------------ serial order
-- Each word keeps the values it took since the last committed point of
-- effect. Index 0 is the committed value, the rest follow host memory's
-- writes that can still be ordered after a pending answer.

procedure history_append(w : word_t; v : value_t);
begin
  assert history[w].count < HISTORY_DEPTH "history overflow";
  history[w].value[history[w].count] := v;
  history[w].writer[history[w].count].is_put := true;
  history[w].count := history[w].count + 1;
end;

procedure history_append_request(w : word_t; v : value_t; r : request_t);
begin
  history_append(w, v);
  history[w].writer[history[w].count - 1].is_put := false;
  history[w].writer[history[w].count - 1].request := r;
end;

procedure history_commit(w : word_t; n : count_t);
var
  k : count_t;
begin
  k := history[w].count - n;
  for i : 0..HISTORY_DEPTH-1 do
    if i < k then
      history[w].value[i] := history[w].value[i + n];
      history[w].writer[i] := history[w].writer[i + n];
    else
      undefine history[w].value[i];
      undefine history[w].writer[i];
    endif;
  endfor;
  undefine history[w].writer[0];
  history[w].count := k;
end;

procedure commit_request(w : word_t; r : request_t);
var
  n : count_t;
begin
  n := 0;
  for i : 1..HISTORY_DEPTH-1 do
    if i < history[w].count then
      if !history[w].writer[i].is_put then
        if history[w].writer[i].request = r then
          n := i;
        endif;
      endif;
    endif;
  endfor;
  assert n > 0 "forwarded answer without a write in host memory";
  history_commit(w, n);
end;

procedure commit_put(w : word_t);
var
  n : count_t;
begin
  n := 0;
  for i : 1..HISTORY_DEPTH-1 do
    if i < history[w].count then
      if history[w].writer[i].is_put then
        n := i;
      endif;
    endif;
  endfor;
  if n > 0 then
    history_commit(w, n);
  endif;
end;

function serial_index(w : word_t; v : value_t) : count_t;
var
  n : count_t;
begin
  n := HISTORY_DEPTH;
  for i := HISTORY_DEPTH-1 to 0 by -1 do
    if i < history[w].count then
      if history[w].value[i] = v then
        n := i;
      endif;
    endif;
  endfor;
  return n;
end;

-- ------------------------------------------------------------------ queues
procedure push_ack(r : request_t; s : status_t; v : value_t);
begin
  assert ack_count < ACK_DEPTH "acknowledge queue overflow";
  ack[ack_count].request := r;
  ack[ack_count].status := s;
  ack[ack_count].value := v;
  ack_count := ack_count + 1;

  for q : request_t do
    if !isundefined(request[q].after) then
      if request[q].after = r then
        undefine request[q].after;
      endif;
    endif;
  endfor;
end;

procedure push_mreq(e : entry_t);
begin
  assert mreq_count < MREQ_DEPTH "memory-request queue overflow";
  mreq[mreq_count] := e;
  mreq_count := mreq_count + 1;
end;

-- ------------------------------------------------------------------ needs
function needs_entry(op : op_t) : count_t;
begin
  if op.kind = OP_REQUEST then
    if !request[op.request].marked then
      return 1;
    endif;
  endif;
  return 0;
end;

function needs_mreq(op : op_t) : count_t;
begin
  if op.kind = OP_REPLAY then
    return 1;
  endif;
  return needs_entry(op);
end;

function needs_ack(op : op_t) : count_t;
begin
  if op.kind = OP_REQUEST | op.kind = OP_REPLAY | op.kind = OP_RESPONSE then
    return 1;
  endif;
  return 0;
end;

function free_entries() : count_t;
var
  n : count_t;
begin
  n := 0;
  for e : entry_t do
    if entry[e].state = E_FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function admit_one(free : count_t; held : count_t; own : count_t) : boolean;
begin
  if ADMIT_OWN_NEEDS then
    return free >= held + own;
  else
    return free > held;
  endif;
end;

function admits(op : op_t) : boolean;
begin
  return admit_one(free_entries(), needs_entry(pipe[1]) + needs_entry(pipe[2]), needs_entry(op))
       & admit_one(MREQ_DEPTH - mreq_count, needs_mreq(pipe[1]) + needs_mreq(pipe[2]), needs_mreq(op))
       & admit_one(ACK_DEPTH - ack_count, needs_ack(pipe[1]) + needs_ack(pipe[2]), needs_ack(op));
end;

-- ------------------------------------------------------------------ S0 selection
function macro_window() : boolean;
begin
  return pipe[1].kind = OP_RESPONSE | pipe[1].kind = OP_PUT
       | pipe[2].kind = OP_RESPONSE | pipe[2].kind = OP_PUT;
end;

function replay_ready() : boolean;
begin
  return exists e : entry_t do entry[e].state = E_READY endexists;
end;

-- Operation that enters S0 this cycle. Any ready entry may be replayed, and
-- the rule's parameter names it.
function select(pick : entry_t) : op_t;
var
  op : op_t;
begin
  undefine op;
  op.kind := OP_NONE;

  if rsp_count > 0 & !macro_window() then
    op.kind := OP_RESPONSE;
    op.entry := rsp[0].entry;
    op.word := entry[rsp[0].entry].word;
    if admits(op) then
      return op;
    endif;
    undefine op;
    op.kind := OP_NONE;
  endif;

  if entry[pick].state = E_READY then
    op.kind := OP_REPLAY;
    op.entry := pick;
    op.request := entry[pick].request;
    op.word := entry[pick].word;
    if admits(op) then
      return op;
    endif;
    undefine op;
    op.kind := OP_NONE;
  endif;

  if put_state = PUT_WAIT & !macro_window() then
    op.kind := OP_PUT;
    op.word := put_word;
    return op;
  endif;

  if input_count > 0 then
    op.kind := OP_REQUEST;
    op.request := input[0];
    op.word := request[input[0]].word;
    if admits(op) then
      return op;
    endif;
    undefine op;
    op.kind := OP_NONE;
  endif;

  return op;
end;

function select_kind(pick : entry_t) : kind_t;
var
  op : op_t;
begin
  op := select(pick);
  return op.kind;
end;

function select_word(pick : entry_t) : word_t;
var
  op : op_t;
begin
  op := select(pick);
  return op.word;
end;

function reads_macros(op : op_t) : boolean;
begin
  if op.kind = OP_REQUEST then
    return !request[op.request].marked & !macro_window();
  endif;
  return op.kind = OP_REPLAY & !macro_window();
end;

-- ------------------------------------------------------------------ pending table
procedure put_done();
begin
  for r : request_t do
    assert !request[r].put_wait "put completes before a forwarded request it waits for";
  endfor;
  commit_put(put_word);
  put_state := PUT_IDLE;
  undefine put_word;
  undefine put_acks;
end;

-- Every acknowledge already queued must leave before the put completes,
-- because the completion and the acknowledges take different paths.
procedure put_drained();
begin
  if ack_count = 0 | !PUT_WAITS_FOR_ACKS then
    put_done();
  else
    put_state := PUT_ACKS;
    put_acks := ack_count;
  endif;
end;

procedure free_entry(e : entry_t);
begin
  for n : entry_t do
    if entry[n].state = E_WAIT then
      if entry[n].behind = e then
        entry[n].state := E_READY;
        undefine entry[n].behind;
      endif;
    endif;
  endfor;

  undefine entry[e];
  entry[e].state := E_FREE;

  if put_state = PUT_DRAIN then
    if !exists n : entry_t do entry[n].state != E_FREE & entry[n].marked endexists then
      put_drained();
    endif;
  endif;
end;

procedure answer_local(r : request_t; data : value_t);
var
  w : word_t;
  n : count_t;
begin
  w := request[r].word;
  assert isundefined(request[r].after) "waiter answered before the request it waits behind";
  n := serial_index(w, data);
  assert n < HISTORY_DEPTH "local answer matches no serial order";
  history_commit(w, n);
  push_ack(r, ST_LOCAL, data);
end;

procedure allocate(r : request_t; w : word_t);
var
  has_tail : boolean;
  tail     : entry_t;
  found    : boolean;
begin
  has_tail := false;
  for e : entry_t do
    if entry[e].state != E_FREE then
      if entry[e].word = w & entry[e].tail then
        tail := e;
        has_tail := true;
      endif;
    endif;
  endfor;

  found := false;
  for e : entry_t do
    if !found & entry[e].state = E_FREE then
      found := true;
      entry[e].request := r;
      entry[e].word := w;
      entry[e].tail := true;
      entry[e].marked := false;
      if has_tail then
        entry[e].state := E_WAIT;
        entry[e].behind := tail;
        entry[tail].tail := false;
        request[r].after := entry[tail].request;
      else
        entry[e].state := E_FORWARDED;
        push_mreq(e);
      endif;
    endif;
  endfor;
  assert found "pending table overflow";
end;

-- ------------------------------------------------------------------ S2
procedure stage_two(op : op_t);
var
  r  : request_t;
  w  : word_t;
  e  : entry_t;
  v  : value_t;
begin
  switch op.kind
  case OP_REQUEST:
    r := op.request;
    w := request[r].word;
    if request[r].marked then
      push_ack(r, ST_UNREGISTERED, 0);
    elsif op.read & op.hit & covers(op.data, request[r].mask) then
      answer_local(r, op.data);
    else
      allocate(r, w);
    endif;

  case OP_REPLAY:
    e := op.entry;
    r := entry[e].request;
    assert entry[e].state = E_REPLAY "replay of an entry that is not replaying";
    if op.read & op.hit & covers(op.data, request[r].mask) then
      answer_local(r, op.data);
      free_entry(e);
    else
      entry[e].state := E_FORWARDED;
      push_mreq(e);
    endif;

  case OP_RESPONSE:
    e := op.entry;
    assert entry[e].state = E_FORWARDED "response for an entry that is not forwarded";
    r := entry[e].request;
    w := entry[e].word;
    if op.ok then
      assert isundefined(request[r].after) "waiter answered before the request it waits behind";
      commit_request(w, r);
      if !entry[e].marked then
        v := bit_or(op.old, request[r].mask);
        line.valid := true;
        line.word := w;
        line.data := v;
      endif;
      push_ack(r, ST_FORWARDED, op.old);
    else
      push_ack(r, ST_ERROR, 0);
    endif;
    free_entry(e);

  case OP_PUT:
    w := op.word;
    if op.hit & line.valid then
      if line.word = w then
        line.valid := false;
        undefine line.word;
        undefine line.data;
      endif;
    endif;
    for n : entry_t do
      if entry[n].state = E_FORWARDED | (PUT_MARKS_WAITERS & entry[n].state != E_FREE) then
        if entry[n].word = w then
          entry[n].marked := true;
        endif;
      endif;
    endfor;
    put_state := PUT_DRAIN;
    if !exists n : entry_t do entry[n].state != E_FREE & entry[n].marked endexists then
      put_drained();
    endif;

  else
  endswitch;
end;

-- ------------------------------------------------------------------ start
startstate
begin
  undefine request;
  for r : request_t do
    request[r].live := false;
    request[r].put_wait := false;
  endfor;
  undefine input;
  input_count := 0;
  undefine pipe;
  pipe[1].kind := OP_NONE;
  pipe[2].kind := OP_NONE;
  undefine entry;
  for e : entry_t do
    entry[e].state := E_FREE;
  endfor;
  undefine line;
  line.valid := false;
  for w : word_t do
    memory[w] := 0;
    undefine history[w];
    history[w].count := 1;
    history[w].value[0] := 0;
  endfor;
  undefine mreq;
  mreq_count := 0;
  undefine host;
  host_count := 0;
  undefine rsp;
  rsp_count := 0;
  undefine ack;
  ack_count := 0;
  put_state := PUT_IDLE;
  undefine put_word;
  undefine put_acks;
end;

-- ------------------------------------------------------------------ clock
-- A summary lookup may be negative for any word, because two fences between
-- two cycles clear both generations.
ruleset pick : entry_t; bloom : boolean do
  rule "cycle"
    (pipe[1].kind != OP_NONE | pipe[2].kind != OP_NONE | select_kind(pick) != OP_NONE)
    & (bloom | reads_macros(select(pick)))
  ==>
  var
    op : op_t;
  begin
    op := select(pick);

    -- S0 operand
    switch op.kind
    case OP_RESPONSE:
      op.ok := rsp[0].ok;
      if rsp[0].ok then
        op.old := rsp[0].old;
      endif;
      for i : 0..RSP_DEPTH-1 do
        if i < RSP_DEPTH - 1 then
          rsp[i] := rsp[i + 1];
        endif;
      endfor;
      undefine rsp[RSP_DEPTH-1];
      rsp_count := rsp_count - 1;
    case OP_REPLAY:
      entry[pick].state := E_REPLAY;
    case OP_PUT:
      put_state := PUT_PIPE;
    case OP_REQUEST:
      for i : 0..INPUT_DEPTH-1 do
        if i < INPUT_DEPTH - 1 then
          input[i] := input[i + 1];
        endif;
      endfor;
      undefine input[INPUT_DEPTH-1];
      input_count := input_count - 1;
    else
    endswitch;

    -- macro read, before this cycle's write
    if op.kind = OP_PUT then
      op.hit := line.valid;
      if line.valid then
        op.hit := line.word = op.word;
      endif;
    elsif op.kind = OP_REQUEST | op.kind = OP_REPLAY then
      op.read := reads_macros(op) & bloom;
      if op.read then
        op.hit := line.valid;
        if line.valid then
          op.hit := line.word = op.word;
        endif;
        if op.hit then
          op.data := line.data;
        endif;
      endif;
    endif;

    -- S2 and shift
    stage_two(pipe[2]);
    pipe[2] := pipe[1];
    pipe[1] := op;
  endrule;
endruleset;

-- ------------------------------------------------------------------ requests and puts
ruleset r : request_t; w : word_t; m : mask_t; marked : boolean do
  rule "request"
    !request[r].live & input_count < INPUT_DEPTH & (marked -> (MARKED & m = 1))
  ==>
  begin
    request[r].live := true;
    request[r].word := w;
    request[r].mask := m;
    request[r].marked := marked;
    input[input_count] := r;
    input_count := input_count + 1;
  end;
endruleset;

-- The write of a put reaches host memory before the put reaches the slice.
ruleset w : word_t; v : value_t do
  rule "put"
    put_state = PUT_IDLE & (v = 0 | v = 3)
  ==>
  begin
    memory[w] := v;
    history_append(w, v);
    for e : entry_t do
      if entry[e].state = E_FORWARDED then
        if entry[e].word = w then
          request[entry[e].request].put_wait := true;
        endif;
      endif;
    endfor;
    put_state := PUT_WAIT;
    put_word := w;
  end;
endruleset;

-- ------------------------------------------------------------------ host memory
ruleset ok : boolean do
  rule "memory takes request"
    mreq_count > 0 & host_count < HOST_DEPTH
  ==>
  var
    e : entry_t;
    r : request_t;
    w : word_t;
  begin
    e := mreq[0];
    r := entry[e].request;
    w := entry[e].word;
    host[host_count].entry := e;
    host[host_count].ok := ok;
    if ok then
      host[host_count].old := memory[w];
      memory[w] := bit_or(memory[w], request[r].mask);
      history_append_request(w, memory[w], r);
    endif;
    host_count := host_count + 1;

    for i : 0..MREQ_DEPTH-1 do
      if i < MREQ_DEPTH - 1 then
        mreq[i] := mreq[i + 1];
      endif;
    endfor;
    undefine mreq[MREQ_DEPTH-1];
    mreq_count := mreq_count - 1;
  end;
endruleset;

ruleset i : 0..HOST_DEPTH-1 do
  rule "memory responds"
    i < host_count & rsp_count < RSP_DEPTH
  ==>
  begin
    rsp[rsp_count].entry := host[i].entry;
    rsp[rsp_count].ok := host[i].ok;
    if host[i].ok then
      rsp[rsp_count].old := host[i].old;
    endif;
    rsp_count := rsp_count + 1;
    for k : 0..HOST_DEPTH-1 do
      if k < HOST_DEPTH - 1 then
        if k >= i then
          host[k] := host[k + 1];
        endif;
      endif;
    endfor;
    undefine host[HOST_DEPTH-1];
    host_count := host_count - 1;
  end;
endruleset;

-- ------------------------------------------------------------------ acknowledges
rule "spine takes acknowledge"
  ack_count > 0
==>
var
  r : request_t;
begin
  r := ack[0].request;
  assert request[r].live "acknowledge for a request not in flight";

  request[r].live := false;
  undefine request[r].word;
  undefine request[r].mask;
  undefine request[r].marked;
  undefine request[r].after;
  request[r].put_wait := false;

  for i : 0..ACK_DEPTH-1 do
    if i < ACK_DEPTH - 1 then
      ack[i] := ack[i + 1];
    endif;
  endfor;
  undefine ack[ACK_DEPTH-1];
  ack_count := ack_count - 1;

  if put_state = PUT_ACKS then
    put_acks := put_acks - 1;
    if put_acks = 0 then
      put_done();
    endif;
  endif;
end;

-- ------------------------------------------------------------------ checks
function places(r : request_t) : count_t;
var
  n : count_t;
begin
  n := 0;
  for i : 0..INPUT_DEPTH-1 do
    if i < input_count then
      if input[i] = r then n := n + 1; endif;
    endif;
  endfor;
  for s : 1..2 do
    if pipe[s].kind = OP_REQUEST then
      if pipe[s].request = r then n := n + 1; endif;
    endif;
  endfor;
  for e : entry_t do
    if entry[e].state != E_FREE then
      if entry[e].request = r then n := n + 1; endif;
    endif;
  endfor;
  for i : 0..ACK_DEPTH-1 do
    if i < ack_count then
      if ack[i].request = r then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function carriers(e : entry_t) : count_t;
var
  n : count_t;
begin
  n := 0;
  for i : 0..MREQ_DEPTH-1 do
    if i < mreq_count then
      if mreq[i] = e then n := n + 1; endif;
    endif;
  endfor;
  for i : 0..HOST_DEPTH-1 do
    if i < host_count then
      if host[i].entry = e then n := n + 1; endif;
    endif;
  endfor;
  for i : 0..RSP_DEPTH-1 do
    if i < rsp_count then
      if rsp[i].entry = e then n := n + 1; endif;
    endif;
  endfor;
  for s : 1..2 do
    if pipe[s].kind = OP_RESPONSE | pipe[s].kind = OP_REPLAY then
      if pipe[s].entry = e then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "ownership of requests"
  forall r : request_t do
    places(r) = (request[r].live ? 1 : 0)
  endforall;

invariant "ownership of entries"
  forall e : entry_t do
    entry[e].state = E_FREE
    | (request[entry[e].request].live
       & carriers(e) = ((entry[e].state = E_FORWARDED | entry[e].state = E_REPLAY) ? 1 : 0))
  endforall;

invariant "one tail per pending word"
  forall w : word_t do
    (exists e : entry_t do entry[e].state != E_FREE & entry[e].word = w endexists)
    -> (exists e : entry_t do entry[e].state != E_FREE & entry[e].word = w & entry[e].tail
        & forall f : entry_t do
            (f != e & entry[f].state != E_FREE & entry[f].word = w) -> !entry[f].tail
          endforall
        endexists)
  endforall;

invariant "waiters wait behind a live entry of their word"
  forall e : entry_t do
    entry[e].state = E_WAIT
    -> (entry[entry[e].behind].state != E_FREE & entry[entry[e].behind].word = entry[e].word)
  endforall;

invariant "one forwarded request per word"
  forall e : entry_t do
    forall f : entry_t do
      (e != f & entry[e].state = E_FORWARDED & entry[f].state = E_FORWARDED)
      -> entry[e].word != entry[f].word
    endforall
  endforall;

invariant "memory is the newest serial value"
  forall w : word_t do
    history[w].value[history[w].count - 1] = memory[w]
  endforall;

invariant "cached word is a serial value"
  line.valid -> serial_index(line.word, line.data) < HISTORY_DEPTH;

-- Every step moves a request, a response or the put towards its end, so a
-- state with work left in which something can move is not a dead end.
function work_left() : boolean;
begin
  return put_state != PUT_IDLE | exists r : request_t do request[r].live endexists;
end;

function can_move() : boolean;
begin
  return pipe[1].kind != OP_NONE | pipe[2].kind != OP_NONE
       | (exists e : entry_t do select_kind(e) != OP_NONE endexists)
       | ack_count > 0
       | (mreq_count > 0 & host_count < HOST_DEPTH)
       | (host_count > 0 & rsp_count < RSP_DEPTH);
end;

invariant "no deadlock"
  work_left() -> can_move();
