-- ----------------------------------------------------------------------------
-- amf_messages.m : message model of the filter's ordering rules
-- ----------------------------------------------------------------------------

-- ------------------------------------------------------------------ sizes
const
  NUM_WORDS      : 2;
  NUM_REQUESTS   : 2;
  NUM_INITIATORS : 1;
  PF_DEPTH       : 1;
  HISTORY_DEPTH  : 4;

-- ------------------------------------------------------------------ types
type
  word_t      : scalarset(NUM_WORDS);
  request_t   : scalarset(NUM_REQUESTS);
  initiator_t : scalarset(NUM_INITIATORS);
  value_t     : 0..3;
  mask_t      : 1..2;
  count_t     : 0..7;

  -- where the one message of a request is
  where_t   : enum { R_IDLE, R_INGRESS, R_WAITING, R_MEMREQ, R_MEMRSP };
  pf_kind_t : enum { PF_PUT, PF_FENCE };

  request_info_t : record
    where      : where_t;
    initiator  : initiator_t;
    epoch      : boolean;
    word       : word_t;
    mask       : mask_t;
    marked     : boolean;
    ok         : boolean;
    old        : value_t;
    after      : request_t;
    put_wait   : boolean;
    fence_wait : boolean;
  end;

  line_t : record
    valid : boolean;
    data  : value_t;
  end;

  pending_t : record
    count : 0..NUM_REQUESTS;
    order : array [0..NUM_REQUESTS-1] of request_t;
  end;

  pf_item_t : record
    kind      : pf_kind_t;
    word      : word_t;
    initiator : initiator_t;
  end;

  fence_t : record
    active : boolean;
    epoch  : boolean;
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
  line        : array [word_t] of line_t;
  pending     : array [word_t] of pending_t;
  memory      : array [word_t] of value_t;
  pf          : array [0..PF_DEPTH-1] of pf_item_t;
  pf_count    : 0..PF_DEPTH;
  put_active  : boolean;
  put_word    : word_t;
  put_sent    : boolean;
  epoch       : array [initiator_t] of boolean;
  outstanding : array [initiator_t] of array [boolean] of 0..NUM_REQUESTS;
  fence       : array [initiator_t] of fence_t;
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

procedure history_reset(w : word_t);
begin
  undefine history[w];
  history[w].count := 1;
  history[w].value[0] := memory[w];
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

-- ------------------------------------------------------------------ completions
procedure put_done();
begin
  for r : request_t do
    assert !request[r].put_wait "put completes before a forwarded request it waits for";
  endfor;
  commit_put(put_word);
  put_active := false;
  undefine put_word;
end;

procedure fence_done(i : initiator_t);
begin
  for r : request_t do
    if request[r].fence_wait then
      assert request[r].initiator != i "fence completes before a request it waits for";
    endif;
  endfor;
  fence[i].active := false;
  undefine fence[i].epoch;
end;

procedure check_put();
begin
  if put_active then
    if !exists r : request_t do request[r].where != R_IDLE
                              & request[r].marked endexists then
      put_done();
    endif;
  endif;
end;

-- ------------------------------------------------------------------ acknowledge
procedure send_ack(r : request_t);
var
  i : initiator_t;
  e : boolean;
begin
  assert isundefined(request[r].after) "waiter answered before the request it waits behind";
  for q : request_t do
    if !isundefined(request[q].after) then
      if request[q].after = r then
        undefine request[q].after;
      endif;
    endif;
  endfor;

  i := request[r].initiator;
  e := request[r].epoch;
  undefine request[r];
  request[r].where := R_IDLE;
  request[r].put_wait := false;
  request[r].fence_wait := false;
  outstanding[i][e] := outstanding[i][e] - 1;
  if fence[i].active then
    if fence[i].epoch = e & outstanding[i][e] = 0 then
      fence_done(i);
    endif;
  endif;
end;

procedure answer_local(r : request_t);
var
  w : word_t;
  n : count_t;
begin
  w := request[r].word;
  n := serial_index(w, line[w].data);
  assert n < HISTORY_DEPTH "local answer matches no serial order";
  history_commit(w, n);
  send_ack(r);
end;

function qualifies(r : request_t) : boolean;
var
  w : word_t;
begin
  w := request[r].word;
  return line[w].valid & covers(line[w].data, request[r].mask);
end;

procedure pop_pending(w : word_t);
begin
  for k : 0..NUM_REQUESTS-1 do
    if k + 1 < pending[w].count then
      pending[w].order[k] := pending[w].order[k + 1];
    else
      undefine pending[w].order[k];
    endif;
  endfor;
  pending[w].count := pending[w].count - 1;
end;

-- Replay waiters from the head of the word's list until one is forwarded.
procedure replay(w : word_t; bloom : boolean);
var
  r    : request_t;
  done : boolean;
begin
  done := false;
  while pending[w].count > 0 & !done do
    r := pending[w].order[0];
    assert request[r].where = R_WAITING "replay of a request that is not waiting";
    undefine request[r].after;
    if bloom & qualifies(r) then
      answer_local(r);
      pop_pending(w);
    else
      request[r].where := R_MEMREQ;
      done := true;
    endif;
  endwhile;
end;

procedure pop_pf();
begin
  for k : 0..PF_DEPTH-1 do
    if k + 1 < pf_count then
      pf[k] := pf[k + 1];
    else
      undefine pf[k];
    endif;
  endfor;
  pf_count := pf_count - 1;
end;

-- ------------------------------------------------------------------ start
procedure reset_core();
begin
  undefine request;
  for r : request_t do
    request[r].where := R_IDLE;
    request[r].put_wait := false;
    request[r].fence_wait := false;
  endfor;
  for w : word_t do
    undefine line[w];
    line[w].valid := false;
    undefine pending[w];
    pending[w].count := 0;
    history_reset(w);
  endfor;
  undefine pf;
  pf_count := 0;
  put_active := false;
  put_sent := false;
  undefine put_word;
  for i : initiator_t do
    epoch[i] := false;
    outstanding[i][false] := 0;
    outstanding[i][true] := 0;
    fence[i].active := false;
    undefine fence[i].epoch;
  endfor;
end;

startstate
begin
  for w : word_t do
    memory[w] := 0;
  endfor;
  reset_core();
end;

-- ------------------------------------------------------------------ initiators
ruleset r : request_t; i : initiator_t; w : word_t; m : mask_t do
  rule "request accepted"
    request[r].where = R_IDLE
  ==>
  begin
    request[r].where := R_INGRESS;
    request[r].initiator := i;
    request[r].epoch := epoch[i];
    request[r].word := w;
    request[r].mask := m;
    request[r].marked := false;
    outstanding[i][epoch[i]] := outstanding[i][epoch[i]] + 1;
  end;
endruleset;

ruleset i : initiator_t do
  rule "fence sent"
    pf_count < PF_DEPTH
  ==>
  begin
    pf[pf_count].kind := PF_FENCE;
    pf[pf_count].initiator := i;
    pf_count := pf_count + 1;
  end;
endruleset;

-- The put's write reaches host memory before the put is offered.
ruleset w : word_t; v : value_t do
  rule "put sent"
    pf_count < PF_DEPTH & !put_sent & (v = 0 | v = 3)
  ==>
  begin
    memory[w] := v;
    history_append(w, v);
    pf[pf_count].kind := PF_PUT;
    pf[pf_count].word := w;
    pf_count := pf_count + 1;
    put_sent := true;
  end;
endruleset;

-- ------------------------------------------------------------------ filter
ruleset r : request_t; bloom : boolean do
  rule "filter takes request"
    request[r].where = R_INGRESS & (!bloom -> line[request[r].word].valid)
  ==>
  var
    w : word_t;
    n : 0..NUM_REQUESTS;
  begin
    w := request[r].word;
    n := pending[w].count;
    if bloom & qualifies(r) then
      answer_local(r);
    elsif n > 0 then
      request[r].where := R_WAITING;
      request[r].after := pending[w].order[n - 1];
      pending[w].order[n] := r;
      pending[w].count := n + 1;
    else
      request[r].where := R_MEMREQ;
      pending[w].order[0] := r;
      pending[w].count := 1;
    endif;
  end;
endruleset;

ruleset r : request_t; bloom : boolean do
  rule "filter takes response"
    request[r].where = R_MEMRSP
  ==>
  var
    w : word_t;
  begin
    w := request[r].word;
    assert pending[w].count > 0 "response for a word with no pending request";
    assert pending[w].order[0] = r "response for a request that is not the head of its word";

    if request[r].ok then
      commit_request(w, r);
      if !request[r].marked then
        line[w].valid := true;
        line[w].data := bit_or(request[r].old, request[r].mask);
      endif;
      send_ack(r);
    else
      send_ack(r);
    endif;

    pop_pending(w);

    replay(w, bloom);
    check_put();
  end;
endruleset;

rule "filter takes put"
  pf_count > 0 & !put_active & pf[0].kind = PF_PUT
==>
var
  w : word_t;
begin
  if pf[0].kind = PF_PUT then
    w := pf[0].word;
    line[w].valid := false;
    undefine line[w].data;
    for r : request_t do
      if request[r].where != R_IDLE & request[r].where != R_INGRESS then
        if request[r].word = w then
          request[r].marked := true;
          if request[r].where = R_MEMREQ | request[r].where = R_MEMRSP then
            request[r].put_wait := true;
          endif;
        endif;
      endif;
    endfor;
    put_active := true;
    put_word := w;
    put_sent := false;
  endif;

  pop_pf();

  check_put();
end;

rule "filter takes fence"
  pf_count > 0 & pf[0].kind = PF_FENCE
==>
var
  i : initiator_t;
  e : boolean;
begin
  if pf[0].kind = PF_FENCE then
    i := pf[0].initiator;
    if !fence[i].active then
      e := epoch[i];
      epoch[i] := !e;
      for r : request_t do
        if request[r].where != R_IDLE then
          if request[r].initiator = i then
            request[r].fence_wait := true;
          endif;
        endif;
      endfor;
      fence[i].active := true;
      fence[i].epoch := e;
      if outstanding[i][e] = 0 then
        fence_done(i);
      endif;

      pop_pf();
    endif;
  endif;
end;

ruleset w : word_t do
  rule "flush"
    line[w].valid
  ==>
  begin
    line[w].valid := false;
    undefine line[w].data;
  end;
endruleset;

-- Host memory is reset with the core, so every message in flight is lost and
-- the serial order restarts from the words as they stand.
rule "core reset"
  true
==>
begin
  reset_core();
end;

-- ------------------------------------------------------------------ host memory
ruleset r : request_t; ok : boolean do
  rule "memory takes request"
    request[r].where = R_MEMREQ
  ==>
  var
    w : word_t;
  begin
    w := request[r].word;
    request[r].where := R_MEMRSP;
    request[r].ok := ok;
    if ok then
      request[r].old := memory[w];
      memory[w] := bit_or(memory[w], request[r].mask);
      history_append_request(w, memory[w], r);
    endif;
  end;
endruleset;

-- ------------------------------------------------------------------ checks
function in_flight(i : initiator_t; e : boolean) : count_t;
var
  n : count_t;
begin
  n := 0;
  for r : request_t do
    if request[r].where != R_IDLE then
      if request[r].initiator = i & request[r].epoch = e then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "one request per pending position"
  forall w : word_t do
    forall r : request_t do
      (request[r].where = R_WAITING | request[r].where = R_MEMREQ | request[r].where = R_MEMRSP)
      -> (request[r].word != w
          | exists k : 0..NUM_REQUESTS-1 do
              k < pending[w].count & pending[w].order[k] = r
              & forall j : 0..NUM_REQUESTS-1 do
                  (j < pending[w].count & j != k) -> pending[w].order[j] != r
                endforall
            endexists)
    endforall
  endforall;

invariant "pending positions hold waiting or forwarded requests"
  forall w : word_t do
    forall k : 0..NUM_REQUESTS-1 do
      k < pending[w].count
      -> (request[pending[w].order[k]].word = w
          & (k = 0 -> (request[pending[w].order[k]].where = R_MEMREQ
                       | request[pending[w].order[k]].where = R_MEMRSP))
          & (k > 0 -> request[pending[w].order[k]].where = R_WAITING))
    endforall
  endforall;

invariant "outstanding counts match requests"
  forall i : initiator_t do
    forall e : boolean do
      outstanding[i][e] = in_flight(i, e)
    endforall
  endforall;

invariant "memory is the newest serial value"
  forall w : word_t do
    history[w].value[history[w].count - 1] = memory[w]
  endforall;

invariant "cached word is a serial value"
  forall w : word_t do
    line[w].valid -> serial_index(w, line[w].data) < HISTORY_DEPTH
  endforall;

-- Every filter or host-memory step moves a request, the put or a fence
-- towards its end, so a state with work left in which one can fire is not a
-- dead end.
function work_left() : boolean;
begin
  return put_active | pf_count > 0
       | (exists r : request_t do request[r].where != R_IDLE endexists)
       | (exists i : initiator_t do fence[i].active endexists);
end;

function can_move() : boolean;
begin
  return (exists r : request_t do
            request[r].where = R_INGRESS | request[r].where = R_MEMREQ | request[r].where = R_MEMRSP
          endexists)
       | (pf_count > 0 & pf[0].kind = PF_PUT & !put_active)
       | (pf_count > 0 & pf[0].kind = PF_FENCE & !fence[pf[0].initiator].active);
end;

invariant "no deadlock"
  work_left() -> can_move();
