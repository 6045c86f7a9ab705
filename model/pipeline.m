-- SIZES AND SWITCHES

const
  SLOTS     : 3;
  LINES     : 4;
  DWORDS    : 2;
  LANES     : 2;
  ALU_LANES : 2;
  WORKING   : 1;
  OPQ_DEPTH : 2;
  JOB_DEPTH : 2;
  BEATS     : 2;   -- accepted beats without a response, FLUSH included
  LAG       : BEATS * LANES;

  -- Broken rules, for showing that the checks fire (tests/cases/model_broken_rules.txt).
  -- 0: the rules as decided
  -- 1: CL does not correct its lookup with the previous cycle's allocation
  -- 2: the victim choice ignores use counts
  -- 3: the victim choice takes only VALID slots
  -- 4: EX2 does not forward the result of the pass ahead
  -- 5: a beat does not park on a held dword
  -- 6: the victim may be a slot that the group in CL hits
  -- 7: a working line may be taken while a pass on its slot issues
  FAULT     : 0;

type
  slot_t   : 0..SLOTS-1;
  slot_opt : -1..SLOTS-1;
  line_t   : scalarset(LINES);
  dword_t  : scalarset(DWORDS);
  lane_t   : 0..LANES-1;
  lane_opt : -1..LANES-1;
  wl_t     : 0..WORKING-1;
  wl_opt   : -1..WORKING-1;
  opq_t    : 0..OPQ_DEPTH-1;
  job_t    : 0..JOB_DEPTH-1;

  -- A data copy holds the number of accepted atomics on its dword that it
  -- does not yet include, so the absolute counts never enter the state.
  lag_t    : 0..LAG;

  line_state_t : enum { INVALID, FILLING, VALID };
  phase_t      : enum { READ_OLD, REQUESTED, ARRIVED };
  port_t       : enum { PORT_IDLE, LOAD, WRITE_FILL, WRITE_BACK, READ_VICTIM, READ_FLUSH };

  lane_r : record
    valid  : boolean;
    line   : line_t;
    dword  : dword_t;
    slot   : slot_t;
    expect : lag_t;   -- lag that the old value read by this lane must have
    value  : lag_t;   -- old value in EX2, result in EX3
  end;

  lookup_r : record
    valid : boolean;
    line  : line_t;
    hit   : boolean;
    slot  : slot_t;
  end;

  group_r : record
    valid  : boolean;
    last   : boolean;
    lane   : array[lane_t] of lane_r;
    lookup : array[lane_t] of lookup_r;  -- distinct lines in order of first appearance
  end;

  beat_r : record
    valid : boolean;
    lane  : array[lane_t] of lane_r;
  end;

  pass_r : record
    valid        : boolean;
    slot         : slot_t;
    last_on_slot : boolean;
    last         : boolean;
    lane         : array[lane_t] of lane_r;
  end;

  slot_r : record
    state  : line_state_t;
    dirty  : boolean;
    tag    : line_t;
    use    : 0..BEATS;
    parked : 0..OPQ_DEPTH;
    hold   : array[dword_t] of boolean;
    data   : array[dword_t] of lag_t;  -- line memory
  end;

  working_r : record
    valid : boolean;
    slot  : slot_t;
    dirty : boolean;
    data  : array[dword_t] of lag_t;
  end;

  job_r : record
    slot     : slot_t;
    new_line : line_t;
    old_line : line_t;
    phase    : phase_t;
    data     : array[dword_t] of lag_t;  -- fill buffer
  end;

  alloc_r : record
    valid : boolean;
    slot  : slot_t;
    line  : line_t;
  end;

  state_r : record
    front      : array[lane_t] of group_r;  -- groups of the accepted beat ahead of RL
    rl         : group_r;
    cl         : group_r;
    assembly   : beat_r;
    issue      : beat_r;
    ex1        : pass_r;
    ex2        : pass_r;
    ex3        : pass_r;
    queue      : array[opq_t] of beat_r;
    queued     : 0..OPQ_DEPTH;
    slot       : array[slot_t] of slot_r;
    working    : array[wl_t] of working_r;
    job        : array[job_t] of job_r;
    jobs       : 0..JOB_DEPTH;
    l2         : array[line_t] of array[dword_t] of lag_t;
    flushing   : boolean;
    inflight   : 0..BEATS;
  end;

  -- Decisions of the coming edge. They follow from the state alone.
  plan_r : record
    issue       : boolean;
    pick        : array[lane_t] of boolean;
    pass_slot   : slot_t;
    issue_free  : boolean;
    alloc       : boolean;
    alloc_index : lane_t;
    alloc_slot  : slot_t;
    leave       : boolean;
    park        : boolean;
    replay      : boolean;
    rl_moves    : boolean;
    front_moves : boolean;
    load        : array[slot_t] of boolean;
    takeable    : array[wl_t] of boolean;
    write_fill  : boolean;
    read_victim : boolean;
    write_back  : array[wl_t] of boolean;
    read_flush  : array[slot_t] of boolean;
    flush_done  : boolean;
    port_busy   : boolean;
  end;

var
  st   : state_r;
  plan : plan_r;

-- CLEARING

procedure clear_lane(var l : lane_r);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_group(var g : group_r);
begin
  undefine g;
  g.valid := false;
  for k : lane_t do
    clear_lane(g.lane[k]);
    g.lookup[k].valid := false;
  end;
end;

procedure clear_beat(var b : beat_r);
begin
  undefine b;
  b.valid := false;
  for k : lane_t do
    clear_lane(b.lane[k]);
  end;
end;

procedure clear_pass(var p : pass_r);
begin
  undefine p;
  p.valid := false;
  for k : lane_t do
    clear_lane(p.lane[k]);
  end;
end;

procedure clear_slot(var s : slot_r);
begin
  undefine s;
  s.state := INVALID;
  s.dirty := false;
  s.use := 0;
  s.parked := 0;
  for d : dword_t do
    s.hold[d] := false;
  end;
end;

procedure clear_working(var w : working_r);
begin
  undefine w;
  w.valid := false;
end;

-- TABLE QUERIES

function holder(s : slot_t) : wl_opt;
begin
  for w : wl_t do
    if st.working[w].valid then
      if st.working[w].slot = s then
        return w;
      end;
    end;
  end;
  return -1;
end;

function passes_on(s : slot_t) : boolean;
begin
  return (st.ex1.valid & st.ex1.slot = s)
       | (st.ex2.valid & st.ex2.slot = s)
       | (st.ex3.valid & st.ex3.slot = s);
end;

function hit_by_cl(s : slot_t) : boolean;
begin
  return exists i : lane_t do
    st.cl.lookup[i].valid & st.cl.lookup[i].hit & st.cl.lookup[i].slot = s
  end;
end;

function victim(ignore_use : boolean; ignore_hits : boolean) : slot_opt;
begin
  if FAULT != 3 then
    for s : slot_t do
      if st.slot[s].state = INVALID then
        return s;
      end;
    end;
  end;
  for s : slot_t do
    if st.slot[s].state = VALID
       & (st.slot[s].use = 0 | ignore_use | FAULT = 2)
       & st.slot[s].parked = 0
       & holder(s) = -1
       & (ignore_hits | FAULT = 6 | !hit_by_cl(s)) then
      return s;
    end;
  end;
  return -1;
end;

-- slot of a CL lane once this edge's allocation is counted
function cl_slot(k : lane_t; alloc : boolean; alloc_index : lane_t; alloc_slot : slot_t) : slot_t;
begin
  for i : lane_t do
    if st.cl.lookup[i].valid then
      if st.cl.lookup[i].line = st.cl.lane[k].line then
        if st.cl.lookup[i].hit then
          return st.cl.lookup[i].slot;
        end;
        assert alloc & alloc_index = i "CL lane without a slot";
        return alloc_slot;
      end;
    end;
  end;
  error "CL lane without a lookup";
end;

function head_ready() : boolean;
begin
  return st.queued > 0
       & forall k : lane_t do
           st.queue[0].lane[k].valid -> st.slot[st.queue[0].lane[k].slot].state = VALID
         end;
end;

-- PLAN OF THE COMING EDGE

function make_plan() : plan_r;
var p       : plan_r;
    first   : lane_opt;
    line    : line_t;
    count   : 0..LANES;
    missing : 0..LANES;
    found   : boolean;
    v       : slot_opt;
    s       : slot_t;
    lowest  : slot_opt;
    dirty_wl : boolean;
    take    : boolean;
begin
  -- ISSUE STAGE
  p.issue := false;
  p.issue_free := !st.issue.valid;
  for k : lane_t do
    p.pick[k] := false;
  end;
  if st.issue.valid then
    first := -1;
    for k : lane_t do
      if first = -1 & st.issue.lane[k].valid then
        first := k;
      end;
    end;
    line := st.issue.lane[first].line;
    count := 0;
    for k : lane_t do
      if st.issue.lane[k].valid then
        if st.issue.lane[k].line = line & count < ALU_LANES
           & !(exists j : lane_t do
                 j < k & st.issue.lane[j].valid
                 & st.issue.lane[j].line = line
                 & st.issue.lane[j].dword = st.issue.lane[k].dword
               end) then
          p.pick[k] := true;
          count := count + 1;
        end;
      end;
    end;
    p.pass_slot := st.issue.lane[first].slot;
    if holder(p.pass_slot) != -1 then
      p.issue := true;
      p.issue_free := !(exists k : lane_t do st.issue.lane[k].valid & !p.pick[k] end);
    end;
  end;

  -- CL STAGE
  p.alloc := false;
  p.alloc_index := 0;
  p.alloc_slot := 0;
  p.leave := false;
  p.park := false;
  if st.cl.valid then
    missing := 0;
    found := false;
    for i : lane_t do
      if st.cl.lookup[i].valid then
        if !st.cl.lookup[i].hit then
          missing := missing + 1;
          if !found then
            found := true;
            p.alloc_index := i;
          end;
        end;
      end;
    end;
    if found then
      v := victim(false, false);
      if v != -1 & st.jobs < JOB_DEPTH then
        p.alloc := true;
        p.alloc_slot := v;
      end;
    end;
    if missing = 0 | (missing = 1 & p.alloc) then
      if !st.cl.last then
        p.leave := true;
      else
        for k : lane_t do
          if st.assembly.lane[k].valid then
            s := st.assembly.lane[k].slot;
            if st.slot[s].state = FILLING
               | (FAULT != 5 & st.slot[s].hold[st.assembly.lane[k].dword]) then
              p.park := true;
            end;
          end;
          if st.cl.lane[k].valid then
            s := cl_slot(k, p.alloc, p.alloc_index, p.alloc_slot);
            if st.slot[s].state = FILLING | (p.alloc & s = p.alloc_slot)
               | (FAULT != 5 & st.slot[s].hold[st.cl.lane[k].dword]) then
              p.park := true;
            end;
          end;
        end;
        if p.park then
          p.leave := st.queued < OPQ_DEPTH;
        else
          p.leave := p.issue_free;
        end;
      end;
    end;
  end;

  -- REPLAY, RL AND FRONT END
  p.replay := p.issue_free & !(p.leave & st.cl.last & !p.park) & head_ready();
  p.rl_moves := st.rl.valid & (!st.cl.valid | p.leave);
  p.front_moves := st.front[0].valid & !st.flushing & (!st.rl.valid | p.rl_moves);

  -- LINE MEMORY PORT
  for s : slot_t do
    p.load[s] := false;
    p.read_flush[s] := false;
  end;
  for k : lane_t do
    if st.issue.valid & st.issue.lane[k].valid then
      p.load[st.issue.lane[k].slot] := true;
    end;
    if head_ready() then
      if st.queue[0].lane[k].valid then
        p.load[st.queue[0].lane[k].slot] := true;
      end;
    end;
  end;
  -- The first line of a direct beat is read from the CL address.
  if p.leave & st.cl.last & !p.park then
    lowest := -1;
    for k : lane_t do
      if lowest = -1 & st.assembly.lane[k].valid then
        lowest := st.assembly.lane[k].slot;
      end;
      if lowest = -1 & st.cl.lane[k].valid then
        lowest := cl_slot(k, p.alloc, p.alloc_index, p.alloc_slot);
      end;
    end;
    p.load[lowest] := true;
  end;
  take := false;
  for w : wl_t do
    p.takeable[w] := !st.working[w].valid
                   | (!st.working[w].dirty & !passes_on(st.working[w].slot)
                      & !(FAULT != 7 & p.issue & p.pass_slot = st.working[w].slot));
    take := take | p.takeable[w];
  end;
  for s : slot_t do
    p.load[s] := p.load[s] & take & holder(s) = -1 & st.slot[s].state = VALID;
  end;

  p.write_fill := st.jobs > 0 & st.job[0].phase = ARRIVED;
  p.read_victim := st.jobs > 0 & st.job[0].phase = READ_OLD;
  dirty_wl := false;
  for w : wl_t do
    p.write_back[w] := st.working[w].valid & st.working[w].dirty & !passes_on(st.working[w].slot);
    dirty_wl := dirty_wl | (st.working[w].valid & st.working[w].dirty);
  end;
  p.flush_done := st.flushing & !dirty_wl;
  for s : slot_t do
    if st.flushing & !dirty_wl & st.slot[s].state = VALID & st.slot[s].dirty then
      p.read_flush[s] := true;
      p.flush_done := false;
    end;
  end;
  p.port_busy := p.write_fill | p.read_victim
               | (exists s : slot_t do p.load[s] | p.read_flush[s] end)
               | (exists w : wl_t do p.write_back[w] end);
  return p;
end;

-- ACCEPTANCE ORDER

procedure raise(var v : lag_t);
begin
  if !isundefined(v) then
    if v = LAG then
      error "a copy fell further behind than the atomics in flight";
    end;
    v := v + 1;
  end;
end;

procedure raise_lane(var l : lane_r; x : line_t; d : dword_t);
begin
  if l.valid then
    if l.line = x & l.dword = d then
      raise(l.expect);
      raise(l.value);
    end;
  end;
end;

-- An accepted atomic on (x, d) puts every copy of that dword one further behind.
procedure accept(var n : state_r; x : line_t; d : dword_t);
var old : boolean;
begin
  raise(n.l2[x][d]);
  for s : slot_t do
    old := false;
    for j : job_t do
      if j < n.jobs then
        if n.job[j].slot = s & n.job[j].phase = READ_OLD then
          old := n.job[j].old_line = x;
        end;
      end;
    end;
    if old | (n.slot[s].state = VALID & n.slot[s].tag = x) then
      raise(n.slot[s].data[d]);
    end;
  end;
  for w : wl_t do
    if n.working[w].valid then
      if n.slot[n.working[w].slot].tag = x then
        raise(n.working[w].data[d]);
      end;
    end;
  end;
  for j : job_t do
    if j < n.jobs then
      if n.job[j].phase = ARRIVED & n.job[j].new_line = x then
        raise(n.job[j].data[d]);
      end;
    end;
  end;
  for k : lane_t do
    for g : lane_t do
      raise_lane(n.front[g].lane[k], x, d);
    end;
    raise_lane(n.rl.lane[k], x, d);
    raise_lane(n.cl.lane[k], x, d);
    raise_lane(n.assembly.lane[k], x, d);
    raise_lane(n.issue.lane[k], x, d);
    raise_lane(n.ex1.lane[k], x, d);
    raise_lane(n.ex2.lane[k], x, d);
    raise_lane(n.ex3.lane[k], x, d);
    for q : opq_t do
      raise_lane(n.queue[q].lane[k], x, d);
    end;
  end;
end;

function can_accept() : boolean;
begin
  return !st.front[0].valid & st.inflight < BEATS;
end;

-- CHECKS USED IN RULES

function slot_claimed(s : slot_t) : boolean;
begin
  return passes_on(s) | hit_by_cl(s)
       | (exists k : lane_t do
            (st.assembly.lane[k].valid & st.assembly.lane[k].slot = s)
          | (st.issue.lane[k].valid & st.issue.lane[k].slot = s)
          | (exists q : opq_t do st.queue[q].lane[k].valid & st.queue[q].lane[k].slot = s end)
          end);
end;

-- ONE CLOCK EDGE

procedure step(op : port_t; ps : slot_t; pw : wl_t; fill : boolean);
var n     : state_r;
    p     : plan_r;
    w     : wl_opt;
    s     : slot_t;
    v     : slot_t;
    x     : line_t;
    old   : lag_t;
    beat  : beat_r;
    claim : array[slot_t] of boolean;
    last_alloc : alloc_r;
    on_valid_lines : boolean;
begin
  n := st;
  p := plan;

  -- EX3: MERGE INTO THE WORKING LINE
  if st.ex3.valid then
    s := st.ex3.slot;
    w := holder(s);
    if w = -1 then
      error "merge without a working line";
    end;
    for k : lane_t do
      if st.ex3.lane[k].valid then
        n.working[w].data[st.ex3.lane[k].dword] := st.ex3.lane[k].value;
      end;
    end;
    n.working[w].dirty := true;
    n.slot[s].dirty := true;
    undefine n.slot[s].data;
    undefine n.l2[st.slot[s].tag];
    if st.ex3.last_on_slot then
      if st.slot[s].use = 0 then
        error "use count below zero";
      end;
      n.slot[s].use := st.slot[s].use - 1;
    end;
    if st.ex3.last then
      n.inflight := n.inflight - 1;
    end;
  end;

  -- EX2: FORWARD AND ALU
  clear_pass(n.ex3);
  if st.ex2.valid then
    n.ex3 := st.ex2;
    for k : lane_t do
      if st.ex2.lane[k].valid then
        old := st.ex2.lane[k].value;
        if FAULT != 4 & st.ex3.valid & st.ex3.slot = st.ex2.slot then
          for j : lane_t do
            if st.ex3.lane[j].valid then
              if st.ex3.lane[j].dword = st.ex2.lane[k].dword then
                old := st.ex3.lane[j].value;
                cover "EX2 forwards the result of the pass ahead" true;
              end;
            end;
          end;
        end;
        if old != st.ex2.lane[k].expect then
          error "an atomic returned a wrong old value";
        end;
        n.ex3.lane[k].value := old - 1;
      end;
    end;
  end;

  -- EX1: DWORD SELECT FROM THE WORKING LINE
  clear_pass(n.ex2);
  if st.ex1.valid then
    n.ex2 := st.ex1;
    w := holder(st.ex1.slot);
    if w = -1 then
      error "pass reached EX1 without its working line";
    end;
    for k : lane_t do
      if st.ex1.lane[k].valid then
        if isundefined(st.working[w].data[st.ex1.lane[k].dword]) then
          error "EX1 read an empty working line";
        end;
        n.ex2.lane[k].value := st.working[w].data[st.ex1.lane[k].dword];
        if st.ex3.valid & st.ex3.slot = st.ex1.slot then
          for j : lane_t do
            if st.ex3.lane[j].valid then
              if st.ex3.lane[j].dword = st.ex1.lane[k].dword then
                n.ex2.lane[k].value := st.ex3.lane[j].value;
                cover "EX1 reads the merge of the pass two ahead" true;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- IS: PASS ISSUE
  clear_pass(n.ex1);
  if p.issue then
    n.ex1.valid := true;
    n.ex1.slot := p.pass_slot;
    for k : lane_t do
      if p.pick[k] then
        n.ex1.lane[k] := st.issue.lane[k];
        clear_lane(n.issue.lane[k]);
      end;
    end;
    n.ex1.last_on_slot := !(exists k : lane_t do
                              n.issue.lane[k].valid & n.issue.lane[k].slot = p.pass_slot
                            end);
    n.ex1.last := !(exists k : lane_t do n.issue.lane[k].valid end);
    if n.ex1.last then
      clear_beat(n.issue);
    else
      cover "a beat issues a second pass" true;
    end;
  elsif st.issue.valid then
    cover "the issue stage gives up a cycle for a working line" true;
  end;

  -- LINE MEMORY PORT
  switch op
  case LOAD:
    for d : dword_t do
      if isundefined(st.slot[ps].data[d]) then
        error "working line loaded from a stale line memory";
      end;
    end;
    n.working[pw].valid := true;
    n.working[pw].slot := ps;
    n.working[pw].dirty := false;
    n.working[pw].data := st.slot[ps].data;
  case WRITE_FILL:
    s := st.job[0].slot;
    n.slot[s].data := st.job[0].data;
    n.slot[s].state := VALID;
    for j : job_t do
      if j + 1 < st.jobs then
        n.job[j] := st.job[j + 1];
      end;
    end;
    undefine n.job[st.jobs - 1];
    n.jobs := st.jobs - 1;
  case WRITE_BACK:
    n.slot[st.working[pw].slot].data := st.working[pw].data;
    n.working[pw].dirty := false;
  case READ_VICTIM:
    s := st.job[0].slot;
    n.l2[st.job[0].old_line] := st.slot[s].data;
    undefine n.slot[s].data;
    undefine n.job[0].old_line;
    n.job[0].phase := REQUESTED;
    cover "a dirty victim is written back ahead of its fill" true;
  case READ_FLUSH:
    n.l2[st.slot[ps].tag] := st.slot[ps].data;
    n.slot[ps].dirty := false;
    cover "a FLUSH writes back a dirty line" true;
  else
  end;

  -- L2 FILL
  if fill then
    x := st.job[0].new_line;
    for d : dword_t do
      if isundefined(st.l2[x][d]) then
        error "fill read a stale L2 copy";
      end;
    end;
    n.job[0].data := st.l2[x];
    n.job[0].phase := ARRIVED;
  end;

  -- REPLAY OF THE OP QUEUE HEAD
  if p.replay then
    n.issue := st.queue[0];
    for q : opq_t do
      if q + 1 < st.queued then
        n.queue[q] := st.queue[q + 1];
      end;
    end;
    clear_beat(n.queue[st.queued - 1]);
    n.queued := st.queued - 1;
    for t : slot_t do
      claim[t] := false;
    end;
    for k : lane_t do
      if st.queue[0].lane[k].valid then
        claim[st.queue[0].lane[k].slot] := true;
      end;
    end;
    for t : slot_t do
      if claim[t] then
        n.slot[t].parked := n.slot[t].parked - 1;
        if n.slot[t].parked = 0 then
          for d : dword_t do
            n.slot[t].hold[d] := false;
          end;
        end;
      end;
    end;
    cover "a parked beat replays" true;
  end;

  -- CL: ALLOCATION
  last_alloc.valid := false;
  if st.cl.valid & !p.alloc then
    if exists i : lane_t do st.cl.lookup[i].valid & !st.cl.lookup[i].hit end then
      cover "a miss waits while the only spare slot is in use"
        victim(false, false) = -1 & victim(true, false) != -1;
    end;
  end;
  if p.alloc then
    v := p.alloc_slot;
    x := st.cl.lookup[p.alloc_index].line;
    if st.slot[v].state = FILLING | holder(v) != -1 | slot_claimed(v) then
      error "a slot in use was chosen as a victim";
    end;
    cover "the first miss after reset or FLUSH takes an invalid slot"
      forall t : slot_t do st.slot[t].state = INVALID end;
    cover "a slot hit by the group is kept from being its victim"
      victim(false, true) != v;
    n.job[n.jobs].slot := v;
    n.job[n.jobs].new_line := x;
    if st.slot[v].state = VALID & st.slot[v].dirty then
      n.job[n.jobs].old_line := st.slot[v].tag;
      n.job[n.jobs].phase := READ_OLD;
    else
      undefine n.job[n.jobs].old_line;
      n.job[n.jobs].phase := REQUESTED;
      undefine n.slot[v].data;
    end;
    n.jobs := n.jobs + 1;
    n.slot[v].state := FILLING;
    n.slot[v].tag := x;
    n.slot[v].dirty := false;
    n.cl.lookup[p.alloc_index].hit := true;
    n.cl.lookup[p.alloc_index].slot := v;
    last_alloc.valid := true;
    last_alloc.slot := v;
    last_alloc.line := x;
  end;

  -- CL: DECISION
  -- Two beats cannot fill a two-entry op queue and have a third in CL.
  cover "a full op queue holds a beat in CL"
    BEATS <= OPQ_DEPTH | (st.cl.valid & st.cl.last & !p.leave & p.park);
  if p.leave then
    clear_beat(beat);
    for t : slot_t do
      claim[t] := false;
    end;
    for k : lane_t do
      if st.cl.lane[k].valid then
        beat.lane[k] := st.cl.lane[k];
        beat.lane[k].slot := cl_slot(k, p.alloc, p.alloc_index, p.alloc_slot);
        claim[beat.lane[k].slot] := true;
      end;
    end;
    for t : slot_t do
      if claim[t] then
        n.slot[t].use := n.slot[t].use + 1;
      end;
    end;
    if !st.cl.last then
      for k : lane_t do
        if beat.lane[k].valid then
          n.assembly.lane[k] := beat.lane[k];
        end;
      end;
      n.assembly.valid := true;
    else
      if st.assembly.valid then
        cover "a beat is decided over two groups" true;
      end;
      for k : lane_t do
        if st.assembly.lane[k].valid then
          beat.lane[k] := st.assembly.lane[k];
        end;
      end;
      beat.valid := true;
      clear_beat(n.assembly);
      if p.park then
        n.queue[n.queued] := beat;
        n.queued := n.queued + 1;
        for t : slot_t do
          claim[t] := false;
        end;
        on_valid_lines := true;
        for k : lane_t do
          if beat.lane[k].valid then
            claim[beat.lane[k].slot] := true;
            n.slot[beat.lane[k].slot].hold[beat.lane[k].dword] := true;
            if st.slot[beat.lane[k].slot].state = FILLING
               | (p.alloc & beat.lane[k].slot = p.alloc_slot) then
              on_valid_lines := false;
            end;
          end;
        end;
        -- With a one-entry op queue the held dword always belongs to the beat ahead.
        cover "a beat on valid lines parks behind a held dword" OPQ_DEPTH = 1 | on_valid_lines;
        for t : slot_t do
          if claim[t] then
            n.slot[t].parked := n.slot[t].parked + 1;
          end;
        end;
      else
        cover "a direct beat overtakes a parked beat on its line"
          exists k : lane_t do exists q : opq_t do exists j : lane_t do
            beat.lane[k].valid & st.queue[q].lane[j].valid
            & st.queue[q].lane[j].slot = beat.lane[k].slot
          end end end;
        n.issue := beat;
      end;
    end;
    clear_group(n.cl);
  end;

  -- RL: TAG LOOKUP, THEN INTO CL
  if p.rl_moves then
    n.cl := st.rl;
    for i : lane_t do
      if st.rl.lookup[i].valid then
        n.cl.lookup[i].hit := false;
        undefine n.cl.lookup[i].slot;
        for t : slot_t do
          if st.slot[t].state != INVALID then
            if st.slot[t].tag = st.rl.lookup[i].line then
              n.cl.lookup[i].hit := true;
              n.cl.lookup[i].slot := t;
            end;
          end;
        end;
      end;
    end;
    clear_group(n.rl);
  end;

  -- FRONT END
  if p.front_moves then
    n.rl := st.front[0];
    for g : lane_t do
      if g + 1 < LANES then
        n.front[g] := st.front[g + 1];
      end;
    end;
    clear_group(n.front[LANES - 1]);
  end;

  -- FLUSH: INVALIDATE AND ANSWER
  if p.flush_done then
    for t : slot_t do
      clear_slot(n.slot[t]);
    end;
    for u : wl_t do
      clear_working(n.working[u]);
    end;
    n.flushing := false;
    n.inflight := n.inflight - 1;
    cover "a beat waits in the front end while a FLUSH completes" st.front[0].valid;
  end;

  -- CL LOOKUP CORRECTION FOR THE NEXT CYCLE
  if FAULT != 1 & last_alloc.valid & n.cl.valid then
    for i : lane_t do
      if n.cl.lookup[i].valid then
        if n.cl.lookup[i].line = last_alloc.line then
          if !n.cl.lookup[i].hit then
            cover "a group hits the line allocated the cycle before" true;
          end;
          n.cl.lookup[i].hit := true;
          n.cl.lookup[i].slot := last_alloc.slot;
        elsif n.cl.lookup[i].hit & n.cl.lookup[i].slot = last_alloc.slot then
          cover "a hit on the slot evicted the cycle before turns into a miss" true;
          n.cl.lookup[i].hit := false;
          undefine n.cl.lookup[i].slot;
        end;
      end;
    end;
  end;

  st := n;
  plan := make_plan();
end;

-- RESET

startstate
begin
  undefine st;
  for g : lane_t do
    clear_group(st.front[g]);
  end;
  clear_group(st.rl);
  clear_group(st.cl);
  clear_beat(st.assembly);
  clear_beat(st.issue);
  clear_pass(st.ex1);
  clear_pass(st.ex2);
  clear_pass(st.ex3);
  for q : opq_t do
    clear_beat(st.queue[q]);
  end;
  st.queued := 0;
  for s : slot_t do
    clear_slot(st.slot[s]);
  end;
  for w : wl_t do
    clear_working(st.working[w]);
  end;
  st.jobs := 0;
  for x : line_t do
    for d : dword_t do
      st.l2[x][d] := 0;
    end;
  end;
  st.flushing := false;
  st.inflight := 0;
  plan := make_plan();
end;

-- CLOCK

function port_ok(op : port_t; ps : slot_t; pw : wl_t) : boolean;
begin
  switch op
  case PORT_IDLE:
    return !plan.port_busy & ps = 0 & pw = 0;
  case LOAD:
    return plan.load[ps] & plan.takeable[pw];
  case WRITE_FILL:
    return plan.write_fill & ps = 0 & pw = 0;
  case WRITE_BACK:
    return plan.write_back[pw] & ps = 0;
  case READ_VICTIM:
    return plan.read_victim & ps = 0 & pw = 0;
  case READ_FLUSH:
    return plan.read_flush[ps] & pw = 0;
  end;
  return false;
end;

-- The port arbiter is free to serve any waiting request, which covers loads
-- first with the 4-cycle bound on the others. The L2 returns a fill after any
-- delay.
ruleset op : port_t; ps : slot_t; pw : wl_t; fill : boolean do
  rule "clock"
    port_ok(op, ps, pw) & (!fill | (st.jobs > 0 & st.job[0].phase = REQUESTED))
  ==>
  begin
    step(op, ps, pw, fill);
  end;
end;

-- REQUESTS

ruleset x : line_t; d : dword_t do
  rule "a one-lane beat is accepted"
    can_accept()
  ==>
  var n : state_r;
  begin
    n := st;
    n.front[0].valid := true;
    n.front[0].last := true;
    n.front[0].lane[0].valid := true;
    n.front[0].lane[0].line := x;
    n.front[0].lane[0].dword := d;
    n.front[0].lookup[0].valid := true;
    n.front[0].lookup[0].line := x;
    accept(n, x, d);
    n.front[0].lane[0].expect := 1;
    n.inflight := n.inflight + 1;
    st := n;
    plan := make_plan();
  end;
end;

-- Lanes on two lines come as one group or as two, as the bitmap rows decide.
ruleset x0 : line_t; d0 : dword_t; x1 : line_t; d1 : dword_t; split : boolean do
  rule "a two-lane beat is accepted"
    can_accept() & (!split | x0 != x1)
  ==>
  var n : state_r;
      g : lane_t;
  begin
    n := st;
    n.front[0].valid := true;
    n.front[0].lane[0].valid := true;
    n.front[0].lane[0].line := x0;
    n.front[0].lane[0].dword := d0;
    n.front[0].lookup[0].valid := true;
    n.front[0].lookup[0].line := x0;
    if split then
      g := 1;
      n.front[0].last := false;
      n.front[1].valid := true;
      n.front[1].last := true;
      n.front[1].lookup[0].valid := true;
      n.front[1].lookup[0].line := x1;
    else
      g := 0;
      n.front[0].last := true;
      if x0 != x1 then
        n.front[0].lookup[1].valid := true;
        n.front[0].lookup[1].line := x1;
      end;
    end;
    n.front[g].lane[1].valid := true;
    n.front[g].lane[1].line := x1;
    n.front[g].lane[1].dword := d1;
    accept(n, x0, d0);
    n.front[0].lane[0].expect := 1;
    accept(n, x1, d1);
    n.front[g].lane[1].expect := 1;
    n.inflight := n.inflight + 1;
    st := n;
    plan := make_plan();
  end;
end;

-- The front end holds a FLUSH until the core is idle.
rule "a FLUSH is accepted"
  st.inflight = 0 & !st.flushing & !st.front[0].valid
==>
begin
  for s : slot_t do
    assert st.slot[s].state != FILLING & st.slot[s].use = 0 & st.slot[s].parked = 0
      "FLUSH entered with a busy slot";
  end;
  assert st.jobs = 0 & !st.cl.valid & !st.rl.valid "FLUSH entered with the core busy";
  st.flushing := true;
  st.inflight := 1;
  plan := make_plan();
end;

-- OWNERSHIP

invariant "a line is held by at most one slot"
  forall s : slot_t do forall t : slot_t do
    (s < t & st.slot[s].state != INVALID & st.slot[t].state != INVALID)
    -> st.slot[s].tag != st.slot[t].tag
  end end;

invariant "a slot is in at most one working line"
  forall u : wl_t do forall w : wl_t do
    (u < w & st.working[u].valid & st.working[w].valid) -> st.working[u].slot != st.working[w].slot
  end end;

invariant "a working line holds a valid slot"
  forall w : wl_t do
    st.working[w].valid -> st.slot[st.working[w].slot].state = VALID
  end;

invariant "every decided lane names the slot of its line"
  forall k : lane_t do
    (st.assembly.lane[k].valid
      -> (st.slot[st.assembly.lane[k].slot].state != INVALID
          & st.slot[st.assembly.lane[k].slot].tag = st.assembly.lane[k].line))
    & (st.issue.lane[k].valid
      -> (st.slot[st.issue.lane[k].slot].state = VALID
          & st.slot[st.issue.lane[k].slot].tag = st.issue.lane[k].line))
    & (forall q : opq_t do
         st.queue[q].lane[k].valid
         -> (st.slot[st.queue[q].lane[k].slot].state != INVALID
             & st.slot[st.queue[q].lane[k].slot].tag = st.queue[q].lane[k].line)
       end)
  end;

invariant "a pass in EX works on the slot of its line"
  (st.ex1.valid -> (st.slot[st.ex1.slot].state = VALID
                    & forall k : lane_t do st.ex1.lane[k].valid -> st.slot[st.ex1.slot].tag = st.ex1.lane[k].line end))
  & (st.ex2.valid -> (st.slot[st.ex2.slot].state = VALID
                    & forall k : lane_t do st.ex2.lane[k].valid -> st.slot[st.ex2.slot].tag = st.ex2.lane[k].line end))
  & (st.ex3.valid -> (st.slot[st.ex3.slot].state = VALID
                    & forall k : lane_t do st.ex3.lane[k].valid -> st.slot[st.ex3.slot].tag = st.ex3.lane[k].line end));

-- TABLE BOOKKEEPING

function claims(s : slot_t) : 0..BEATS + 3;
var n : 0..BEATS + 3;
begin
  n := 0;
  if exists k : lane_t do st.assembly.lane[k].valid & st.assembly.lane[k].slot = s end then
    n := n + 1;
  end;
  if exists k : lane_t do st.issue.lane[k].valid & st.issue.lane[k].slot = s end then
    n := n + 1;
  end;
  for q : opq_t do
    if exists k : lane_t do st.queue[q].lane[k].valid & st.queue[q].lane[k].slot = s end then
      n := n + 1;
    end;
  end;
  if st.ex1.valid & st.ex1.slot = s & st.ex1.last_on_slot then n := n + 1; end;
  if st.ex2.valid & st.ex2.slot = s & st.ex2.last_on_slot then n := n + 1; end;
  if st.ex3.valid & st.ex3.slot = s & st.ex3.last_on_slot then n := n + 1; end;
  return n;
end;

invariant "use counts match the beats that hold each slot"
  forall s : slot_t do st.slot[s].use = claims(s) end;

function parked_claims(s : slot_t) : 0..OPQ_DEPTH;
var n : 0..OPQ_DEPTH;
begin
  n := 0;
  for q : opq_t do
    if exists k : lane_t do st.queue[q].lane[k].valid & st.queue[q].lane[k].slot = s end then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "parked counts match the op queue"
  forall s : slot_t do st.slot[s].parked = parked_claims(s) end;

invariant "every parked lane holds its dword"
  forall q : opq_t do forall k : lane_t do
    st.queue[q].lane[k].valid -> st.slot[st.queue[q].lane[k].slot].hold[st.queue[q].lane[k].dword]
  end end;

invariant "a slot is filling exactly while it has an L2 job"
  forall s : slot_t do
    (st.slot[s].state = FILLING)
    = (exists j : job_t do j < st.jobs & st.job[j].slot = s end)
  end;

-- DATA

function idle_lines_current() : boolean;
var w : wl_opt;
    held : boolean;
begin
  for x : line_t do
    held := false;
    for s : slot_t do
      if st.slot[s].state = VALID & st.slot[s].tag = x then
        held := true;
        w := holder(s);
        for d : dword_t do
          if w != -1 then
            if isundefined(st.working[w].data[d]) then return false; end;
            if st.working[w].data[d] != 0 then return false; end;
          else
            if isundefined(st.slot[s].data[d]) then return false; end;
            if st.slot[s].data[d] != 0 then return false; end;
          end;
        end;
      end;
    end;
    for d : dword_t do
      if !held & isundefined(st.l2[x][d]) then return false; end;
      if !isundefined(st.l2[x][d]) then
        if st.l2[x][d] != 0 then return false; end;
      end;
    end;
  end;
  for s : slot_t do
    for d : dword_t do
      if !isundefined(st.slot[s].data[d]) then
        if st.slot[s].data[d] != 0 then return false; end;
      end;
    end;
  end;
  return true;
end;

invariant "an idle unit holds every atomic in its latest copy"
  st.inflight = 0 -> idle_lines_current();

-- PROGRESS

liveness "every accepted beat answers"
  st.inflight = 0;
