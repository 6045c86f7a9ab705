-- SIZES AND SWITCHES

const
  SLOTS       : 3;
  LINES       : 4;
  VALUES      : 2;
  REQ_CREDITS : 2;
  FILL_DEPTH  : 2;
  JOB_DEPTH   : 2;

  -- Broken rules, for showing that the checks fire (tests/cases/model_broken_rules.txt).
  -- 0: the rules as decided
  -- 1: the L2 slice serves its request queue in any order
  -- 2: the unit returns a fill credit when the fill arrives, not when it has moved it
  -- 3: a job sends its fill request ahead of the write-back of its victim
  FAULT       : 0;

type
  slot_t        : scalarset(SLOTS);
  line_t        : scalarset(LINES);
  value_t       : 0..VALUES-1;
  state_t       : enum { INVALID, QUEUED, REQUESTED, ARRIVED, VALID };  -- QUEUED to ARRIVED are FILLING
  kind_t        : enum { WRITE_BACK, FILL_REQUEST };
  job_index     : 0..JOB_DEPTH-1;
  request_index : 0..REQ_CREDITS-1;
  buffer_index  : 0..FILL_DEPTH-1;

  slot_r : record
    state : state_t;
    dirty : boolean;
    tag   : line_t;
    data  : value_t;  -- the victim's data until its write-back has been read
  end;

  job_r : record
    slot            : slot_t;
    new_line        : line_t;
    old_line        : line_t;
    write_back      : boolean;
    write_back_sent : boolean;
    fill_sent       : boolean;
  end;

  request_r : record
    kind : kind_t;
    slot : slot_t;
    line : line_t;
    data : value_t;
  end;

  entry_r : record
    valid : boolean;
    slot  : slot_t;
    data  : value_t;
  end;

var
  -- UNIT
  slot        : array[slot_t] of slot_r;
  job         : array[job_index] of job_r;
  jobs        : 0..JOB_DEPTH;
  req_credits : 0..REQ_CREDITS;
  fill_buffer : array[buffer_index] of entry_r;

  -- L2 SLICE
  mem          : array[line_t] of value_t;
  l2_queue     : array[request_index] of request_r;
  l2_count     : 0..REQ_CREDITS;
  pending_fill : array[slot_t] of entry_r;  -- served fill requests, sent in any order
  fill_credits : 0..FILL_DEPTH;

  -- WIRES
  req_returns  : 0..REQ_CREDITS;
  fill_returns : 0..FILL_DEPTH + SLOTS;

  -- latest value written to each line by the unit
  truth : array[line_t] of value_t;

-- PROCEDURES

function line_held(x : line_t) : boolean;
begin
  return exists s : slot_t do slot[s].state != INVALID & slot[s].tag = x end;
end;

function newer_copy(x : line_t) : boolean;
begin
  return (exists s : slot_t do slot[s].state = VALID & slot[s].dirty & slot[s].tag = x end)
       | (exists i : job_index do i < jobs & job[i].write_back & !job[i].write_back_sent & job[i].old_line = x end)
       | (exists i : request_index do i < l2_count & l2_queue[i].kind = WRITE_BACK & l2_queue[i].line = x end);
end;

function buffered() : 0..FILL_DEPTH;
var count : 0..FILL_DEPTH;
begin
  count := 0;
  for i : buffer_index do
    if fill_buffer[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_entry(var e : entry_r);
begin
  e.valid := false;
  undefine e.slot;
  undefine e.data;
end;

procedure pop_job();
begin
  for i : job_index do
    if i + 1 < jobs then
      job[i] := job[i + 1];
    end;
  end;
  undefine job[jobs - 1];
  jobs := jobs - 1;
end;

procedure l2_receive(kind : kind_t; s : slot_t; x : line_t; d : value_t);
begin
  if l2_count = REQ_CREDITS then
    error "request sent without a credit";
  end;
  l2_queue[l2_count].kind := kind;
  l2_queue[l2_count].slot := s;
  l2_queue[l2_count].line := x;
  if kind = WRITE_BACK then
    l2_queue[l2_count].data := d;
  end;
  l2_count := l2_count + 1;
end;

procedure unit_receive_fill(s : slot_t; d : value_t);
var free : boolean;
begin
  if slot[s].state != REQUESTED then
    error "fill for a slot that is not waiting for one";
  end;
  free := false;
  for i : buffer_index do
    if !free & !fill_buffer[i].valid then
      fill_buffer[i].valid := true;
      fill_buffer[i].slot := s;
      fill_buffer[i].data := d;
      free := true;
    end;
  end;
  if !free then
    error "fill with no free buffer entry";
  end;
  slot[s].state := ARRIVED;
  cover "the fill buffer holds two fills" buffered() = FILL_DEPTH;
  if FAULT = 2 then
    fill_returns := fill_returns + 1;
  end;
end;

-- RESET

startstate
begin
  for s : slot_t do
    slot[s].state := INVALID;
    slot[s].dirty := false;
    undefine slot[s].tag;
    undefine slot[s].data;
    clear_entry(pending_fill[s]);
  end;
  for x : line_t do
    mem[x] := 0;
    truth[x] := 0;
  end;
  undefine job;
  jobs := 0;
  req_credits := REQ_CREDITS;
  for i : buffer_index do
    clear_entry(fill_buffer[i]);
  end;
  undefine l2_queue;
  l2_count := 0;
  fill_credits := FILL_DEPTH;
  req_returns := 0;
  fill_returns := 0;
end;

-- UNIT RULES

ruleset s : slot_t; v : value_t do
  rule "unit writes a valid line"
    slot[s].state = VALID
  ==>
  begin
    slot[s].data := v;
    slot[s].dirty := true;
    truth[slot[s].tag] := v;
  end;
end;

ruleset x : line_t; s : slot_t do
  rule "unit allocates a slot to a missing line"
    jobs < JOB_DEPTH & !line_held(x)
    & (slot[s].state = INVALID | slot[s].state = VALID)
  ==>
  begin
    job[jobs].slot := s;
    job[jobs].new_line := x;
    job[jobs].write_back := slot[s].state = VALID & slot[s].dirty;
    job[jobs].write_back_sent := false;
    job[jobs].fill_sent := false;
    if job[jobs].write_back then
      job[jobs].old_line := slot[s].tag;
    else
      undefine slot[s].data;
    end;
    jobs := jobs + 1;
    slot[s].state := QUEUED;
    slot[s].tag := x;
    slot[s].dirty := false;
  end;
end;

-- FLUSH sends a write-back of every dirty slot and then drops the clean slots.
ruleset s : slot_t do
  rule "unit writes back a dirty slot"
    slot[s].state = VALID & slot[s].dirty & req_credits > 0
  ==>
  begin
    req_credits := req_credits - 1;
    l2_receive(WRITE_BACK, s, slot[s].tag, slot[s].data);
    slot[s].dirty := false;
  end;

  rule "unit drops a clean slot"
    slot[s].state = VALID & !slot[s].dirty
  ==>
  begin
    slot[s].state := INVALID;
    undefine slot[s].tag;
    undefine slot[s].data;
  end;
end;

rule "unit sends the write-back of a victim"
  jobs > 0 & job[0].write_back & !job[0].write_back_sent & req_credits > 0
  & (FAULT != 3 | job[0].fill_sent)
==>
begin
  req_credits := req_credits - 1;
  l2_receive(WRITE_BACK, job[0].slot, job[0].old_line, slot[job[0].slot].data);
  job[0].write_back_sent := true;
  if slot[job[0].slot].state != VALID then
    undefine slot[job[0].slot].data;
  end;
  if job[0].fill_sent then
    pop_job();
  end;
end;

rule "unit sends a fill request"
  jobs > 0 & !job[0].fill_sent & req_credits > 0
  & (!job[0].write_back | job[0].write_back_sent | FAULT = 3)
==>
begin
  req_credits := req_credits - 1;
  l2_receive(FILL_REQUEST, job[0].slot, job[0].new_line, 0);
  slot[job[0].slot].state := REQUESTED;
  cover "a fill request follows the write-back of its victim" job[0].write_back;
  job[0].fill_sent := true;
  if !job[0].write_back | job[0].write_back_sent then
    pop_job();
  end;
end;

ruleset i : buffer_index do
  rule "unit moves a fill into its slot"
    fill_buffer[i].valid
  ==>
  var s : slot_t;
  begin
    s := fill_buffer[i].slot;
    if slot[s].state != ARRIVED then
      error "fill buffer entry for a slot that is not waiting for it";
    end;
    if fill_buffer[i].data != truth[slot[s].tag] then
      error "fill returned a stale line";
    end;
    slot[s].data := fill_buffer[i].data;
    slot[s].state := VALID;
    slot[s].dirty := false;
    clear_entry(fill_buffer[i]);
    if FAULT != 2 then
      fill_returns := fill_returns + 1;
    end;
  end;
end;

rule "unit receives a request credit"
  req_returns > 0
==>
begin
  req_returns := req_returns - 1;
  if req_credits = REQ_CREDITS then
    error "request credit beyond the initial count";
  end;
  req_credits := req_credits + 1;
end;

-- L2 SLICE RULES

ruleset i : request_index do
  rule "L2 serves a request"
    i < l2_count & (i = 0 | FAULT = 1)
  ==>
  var r : request_r;
  begin
    r := l2_queue[i];
    -- A one-entry queue cannot hold both requests.
    cover "a write-back is served ahead of a queued fill request of its line"
      REQ_CREDITS = 1
      | (r.kind = WRITE_BACK
         & exists j : request_index do j < l2_count & l2_queue[j].kind = FILL_REQUEST & l2_queue[j].line = r.line end);
    if r.kind = WRITE_BACK then
      mem[r.line] := r.data;
    else
      if pending_fill[r.slot].valid then
        error "second fill request for one slot";
      end;
      pending_fill[r.slot].valid := true;
      pending_fill[r.slot].slot := r.slot;
      pending_fill[r.slot].data := mem[r.line];
    end;
    for j : request_index do
      if j >= i & j + 1 < l2_count then
        l2_queue[j] := l2_queue[j + 1];
      end;
    end;
    undefine l2_queue[l2_count - 1];
    l2_count := l2_count - 1;
    req_returns := req_returns + 1;
  end;
end;

ruleset s : slot_t do
  rule "L2 sends a fill"
    pending_fill[s].valid & fill_credits > 0
  ==>
  var d : value_t;
  begin
    cover "a fill leaves while another slot's fill waits" exists t : slot_t do t != s & pending_fill[t].valid end;
    d := pending_fill[s].data;
    clear_entry(pending_fill[s]);
    fill_credits := fill_credits - 1;
    unit_receive_fill(s, d);
  end;
end;

rule "L2 receives a fill credit"
  fill_returns > 0
==>
begin
  fill_returns := fill_returns - 1;
  if fill_credits = FILL_DEPTH then
    error "fill credit beyond the initial count";
  end;
  fill_credits := fill_credits + 1;
end;

-- COVERAGE

cover "a job waits for a request credit"
  jobs > 0 & req_credits = 0;

cover "a fill waits for a fill credit"
  fill_credits = 0 & exists s : slot_t do pending_fill[s].valid end;

-- OWNERSHIP

invariant "a line is held by at most one slot"
  forall s : slot_t do forall t : slot_t do
    (s != t & slot[s].state != INVALID & slot[t].state != INVALID) -> slot[s].tag != slot[t].tag
  end end;

-- DATA

invariant "a valid slot holds the latest write of its line"
  forall s : slot_t do
    slot[s].state = VALID -> slot[s].data = truth[slot[s].tag]
  end;

invariant "a victim keeps its data until its write-back is read"
  forall i : job_index do
    (i < jobs & job[i].write_back & !job[i].write_back_sent) -> slot[job[i].slot].data = truth[job[i].old_line]
  end;

invariant "the L2 copy is current where no newer copy exists"
  forall x : line_t do
    !newer_copy(x) -> mem[x] = truth[x]
  end;

-- ORDER

invariant "no write-back queued behind a fill request of its line"
  forall i : request_index do forall j : request_index do
    (i < j & j < l2_count & l2_queue[i].kind = FILL_REQUEST & l2_queue[j].kind = WRITE_BACK)
    -> l2_queue[i].line != l2_queue[j].line
  end end;

-- CREDITS

invariant "request credits are conserved"
  req_credits + req_returns + l2_count = REQ_CREDITS;

invariant "fill credits are conserved"
  fill_credits + fill_returns + buffered() = FILL_DEPTH;

-- PROGRESS

liveness "the channel drains"
  jobs = 0 & l2_count = 0 & req_returns = 0 & fill_returns = 0
  & (forall s : slot_t do !pending_fill[s].valid end)
  & (forall i : buffer_index do !fill_buffer[i].valid end);
