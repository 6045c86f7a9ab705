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

  -- 0 skips the liveness proof, which takes most of the time of a large run.
  PROGRESS  : 1;

type
  slot_t          : 0..SLOTS-1;
  slot_or_none    : -1..SLOTS-1;
  line_t          : scalarset(LINES);
  dword_t         : scalarset(DWORDS);
  lane_t          : 0..LANES-1;
  lane_or_none    : -1..LANES-1;
  working_t       : 0..WORKING-1;
  working_or_none : -1..WORKING-1;
  queue_t         : 0..OPQ_DEPTH-1;
  job_t           : 0..JOB_DEPTH-1;

  -- A data copy holds the number of accepted atomics on its dword that it
  -- does not yet include, so the absolute counts never enter the state.
  lag_t           : 0..LAG;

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
    queue      : array[queue_t] of beat_r;
    queued     : 0..OPQ_DEPTH;
    slot       : array[slot_t] of slot_r;
    working    : array[working_t] of working_r;
    job        : array[job_t] of job_r;
    jobs       : 0..JOB_DEPTH;
    l2         : array[line_t] of array[dword_t] of lag_t;
    flushing   : boolean;
    inflight   : 0..BEATS;
  end;

  -- Decisions of the coming edge, kept beside the state so that the rule
  -- guards stay cheap. They follow from the state alone and add no states.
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
    takeable    : array[working_t] of boolean;
    write_fill  : boolean;
    read_victim : boolean;
    write_back  : array[working_t] of boolean;
    read_flush  : array[slot_t] of boolean;
    flush_done  : boolean;
    port_busy   : boolean;
  end;

var
  core : state_r;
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

function holder(s : slot_t) : working_or_none;
begin
  for w : working_t do
    if core.working[w].valid then
      if core.working[w].slot = s then
        return w;
      end;
    end;
  end;
  return -1;
end;

function passes_on(s : slot_t) : boolean;
begin
  return (core.ex1.valid & core.ex1.slot = s)
       | (core.ex2.valid & core.ex2.slot = s)
       | (core.ex3.valid & core.ex3.slot = s);
end;

function hit_by_cl(s : slot_t) : boolean;
begin
  return exists i : lane_t do
    core.cl.lookup[i].valid & core.cl.lookup[i].hit & core.cl.lookup[i].slot = s
  end;
end;

function victim(ignore_use : boolean; ignore_hits : boolean) : slot_or_none;
begin
  if FAULT != 3 then
    for s : slot_t do
      if core.slot[s].state = INVALID then
        return s;
      end;
    end;
  end;
  for s : slot_t do
    if core.slot[s].state = VALID
       & (core.slot[s].use = 0 | ignore_use | FAULT = 2)
       & core.slot[s].parked = 0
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
    if core.cl.lookup[i].valid then
      if core.cl.lookup[i].line = core.cl.lane[k].line then
        if core.cl.lookup[i].hit then
          return core.cl.lookup[i].slot;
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
  return core.queued > 0
       & forall k : lane_t do
           core.queue[0].lane[k].valid -> core.slot[core.queue[0].lane[k].slot].state = VALID
         end;
end;

-- PLAN OF THE COMING EDGE

function make_plan() : plan_r;
var result        : plan_r;
    first         : lane_or_none;
    line          : line_t;
    count         : 0..LANES;
    missing       : 0..LANES;
    found         : boolean;
    v             : slot_or_none;
    s             : slot_t;
    lowest        : slot_or_none;
    dirty_working : boolean;
    take          : boolean;
begin
  -- ISSUE STAGE
  result.issue := false;
  result.issue_free := !core.issue.valid;
  for k : lane_t do
    result.pick[k] := false;
  end;
  if core.issue.valid then
    first := -1;
    for k : lane_t do
      if first = -1 & core.issue.lane[k].valid then
        first := k;
      end;
    end;
    line := core.issue.lane[first].line;
    count := 0;
    for k : lane_t do
      if core.issue.lane[k].valid then
        if core.issue.lane[k].line = line & count < ALU_LANES
           & !(exists j : lane_t do
                 j < k & core.issue.lane[j].valid
                 & core.issue.lane[j].line = line
                 & core.issue.lane[j].dword = core.issue.lane[k].dword
               end) then
          result.pick[k] := true;
          count := count + 1;
        end;
      end;
    end;
    result.pass_slot := core.issue.lane[first].slot;
    if holder(result.pass_slot) != -1 then
      result.issue := true;
      result.issue_free := !(exists k : lane_t do core.issue.lane[k].valid & !result.pick[k] end);
    end;
  end;

  -- CL STAGE
  result.alloc := false;
  result.alloc_index := 0;
  result.alloc_slot := 0;
  result.leave := false;
  result.park := false;
  if core.cl.valid then
    missing := 0;
    found := false;
    for i : lane_t do
      if core.cl.lookup[i].valid then
        if !core.cl.lookup[i].hit then
          missing := missing + 1;
          if !found then
            found := true;
            result.alloc_index := i;
          end;
        end;
      end;
    end;
    if found then
      v := victim(false, false);
      if v != -1 & core.jobs < JOB_DEPTH then
        result.alloc := true;
        result.alloc_slot := v;
      end;
    end;
    if missing = 0 | (missing = 1 & result.alloc) then
      if !core.cl.last then
        result.leave := true;
      else
        for k : lane_t do
          if core.assembly.lane[k].valid then
            s := core.assembly.lane[k].slot;
            if core.slot[s].state = FILLING
               | (FAULT != 5 & core.slot[s].hold[core.assembly.lane[k].dword]) then
              result.park := true;
            end;
          end;
          if core.cl.lane[k].valid then
            s := cl_slot(k, result.alloc, result.alloc_index, result.alloc_slot);
            if core.slot[s].state = FILLING | (result.alloc & s = result.alloc_slot)
               | (FAULT != 5 & core.slot[s].hold[core.cl.lane[k].dword]) then
              result.park := true;
            end;
          end;
        end;
        if result.park then
          result.leave := core.queued < OPQ_DEPTH;
        else
          result.leave := result.issue_free;
        end;
      end;
    end;
  end;

  -- REPLAY, RL AND FRONT END
  result.replay := result.issue_free & !(result.leave & core.cl.last & !result.park) & head_ready();
  result.rl_moves := core.rl.valid & (!core.cl.valid | result.leave);
  result.front_moves := core.front[0].valid & !core.flushing & (!core.rl.valid | result.rl_moves);

  -- LINE MEMORY PORT
  for s : slot_t do
    result.load[s] := false;
    result.read_flush[s] := false;
  end;
  for k : lane_t do
    if core.issue.valid & core.issue.lane[k].valid then
      result.load[core.issue.lane[k].slot] := true;
    end;
    if head_ready() then
      if core.queue[0].lane[k].valid then
        result.load[core.queue[0].lane[k].slot] := true;
      end;
    end;
  end;
  -- The first line of a direct beat is read from the CL address.
  if result.leave & core.cl.last & !result.park then
    lowest := -1;
    for k : lane_t do
      if lowest = -1 & core.assembly.lane[k].valid then
        lowest := core.assembly.lane[k].slot;
      end;
      if lowest = -1 & core.cl.lane[k].valid then
        lowest := cl_slot(k, result.alloc, result.alloc_index, result.alloc_slot);
      end;
    end;
    result.load[lowest] := true;
  end;
  take := false;
  for w : working_t do
    result.takeable[w] := !core.working[w].valid
                          | (!core.working[w].dirty & !passes_on(core.working[w].slot)
                             & !(FAULT != 7 & result.issue & result.pass_slot = core.working[w].slot));
    take := take | result.takeable[w];
  end;
  for s : slot_t do
    result.load[s] := result.load[s] & take & holder(s) = -1 & core.slot[s].state = VALID;
  end;

  result.write_fill := core.jobs > 0 & core.job[0].phase = ARRIVED;
  result.read_victim := core.jobs > 0 & core.job[0].phase = READ_OLD;
  dirty_working := false;
  for w : working_t do
    result.write_back[w] := core.working[w].valid & core.working[w].dirty & !passes_on(core.working[w].slot);
    dirty_working := dirty_working | (core.working[w].valid & core.working[w].dirty);
  end;
  result.flush_done := core.flushing & !dirty_working;
  for s : slot_t do
    if core.flushing & !dirty_working & core.slot[s].state = VALID & core.slot[s].dirty then
      result.read_flush[s] := true;
      result.flush_done := false;
    end;
  end;
  result.port_busy := result.write_fill | result.read_victim
                      | (exists s : slot_t do result.load[s] | result.read_flush[s] end)
                      | (exists w : working_t do result.write_back[w] end);
  return result;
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
procedure accept(var next : state_r; x : line_t; d : dword_t);
var old : boolean;
begin
  raise(next.l2[x][d]);
  for s : slot_t do
    old := false;
    for j : job_t do
      if j < next.jobs then
        if next.job[j].slot = s & next.job[j].phase = READ_OLD then
          old := next.job[j].old_line = x;
        end;
      end;
    end;
    if old | (next.slot[s].state = VALID & next.slot[s].tag = x) then
      raise(next.slot[s].data[d]);
    end;
  end;
  for w : working_t do
    if next.working[w].valid then
      if next.slot[next.working[w].slot].tag = x then
        raise(next.working[w].data[d]);
      end;
    end;
  end;
  for j : job_t do
    if j < next.jobs then
      if next.job[j].phase = ARRIVED & next.job[j].new_line = x then
        raise(next.job[j].data[d]);
      end;
    end;
  end;
  for k : lane_t do
    for g : lane_t do
      raise_lane(next.front[g].lane[k], x, d);
    end;
    raise_lane(next.rl.lane[k], x, d);
    raise_lane(next.cl.lane[k], x, d);
    raise_lane(next.assembly.lane[k], x, d);
    raise_lane(next.issue.lane[k], x, d);
    raise_lane(next.ex1.lane[k], x, d);
    raise_lane(next.ex2.lane[k], x, d);
    raise_lane(next.ex3.lane[k], x, d);
    for q : queue_t do
      raise_lane(next.queue[q].lane[k], x, d);
    end;
  end;
end;

function can_accept() : boolean;
begin
  return !core.front[0].valid & core.inflight < BEATS;
end;

-- CHECKS USED IN RULES

function slot_claimed(s : slot_t) : boolean;
begin
  return passes_on(s) | hit_by_cl(s)
       | (exists k : lane_t do
            (core.assembly.lane[k].valid & core.assembly.lane[k].slot = s)
          | (core.issue.lane[k].valid & core.issue.lane[k].slot = s)
          | (exists q : queue_t do core.queue[q].lane[k].valid & core.queue[q].lane[k].slot = s end)
          end);
end;

-- ONE CLOCK EDGE

procedure step(access : port_t; port_slot : slot_t; port_working : working_t; fill : boolean);
var next           : state_r;
    w              : working_or_none;
    s              : slot_t;
    v              : slot_t;
    x              : line_t;
    old            : lag_t;
    beat           : beat_r;
    claim          : array[slot_t] of boolean;
    last_alloc     : alloc_r;
    on_valid_lines : boolean;
begin
  next := core;

  -- EX3: MERGE INTO THE WORKING LINE
  if core.ex3.valid then
    s := core.ex3.slot;
    w := holder(s);
    if w = -1 then
      error "merge without a working line";
    end;
    for k : lane_t do
      if core.ex3.lane[k].valid then
        next.working[w].data[core.ex3.lane[k].dword] := core.ex3.lane[k].value;
      end;
    end;
    next.working[w].dirty := true;
    next.slot[s].dirty := true;
    undefine next.slot[s].data;
    undefine next.l2[core.slot[s].tag];
    if core.ex3.last_on_slot then
      if core.slot[s].use = 0 then
        error "use count below zero";
      end;
      next.slot[s].use := core.slot[s].use - 1;
    end;
    if core.ex3.last then
      next.inflight := next.inflight - 1;
    end;
  end;

  -- EX2: FORWARD AND ALU
  clear_pass(next.ex3);
  if core.ex2.valid then
    next.ex3 := core.ex2;
    for k : lane_t do
      if core.ex2.lane[k].valid then
        old := core.ex2.lane[k].value;
        if FAULT != 4 & core.ex3.valid & core.ex3.slot = core.ex2.slot then
          for j : lane_t do
            if core.ex3.lane[j].valid then
              if core.ex3.lane[j].dword = core.ex2.lane[k].dword then
                old := core.ex3.lane[j].value;
                cover "EX2 forwards the result of the pass ahead" true;
              end;
            end;
          end;
        end;
        if old != core.ex2.lane[k].expect then
          error "an atomic returned a wrong old value";
        end;
        next.ex3.lane[k].value := old - 1;
      end;
    end;
  end;

  -- EX1: DWORD SELECT FROM THE WORKING LINE
  clear_pass(next.ex2);
  if core.ex1.valid then
    next.ex2 := core.ex1;
    w := holder(core.ex1.slot);
    if w = -1 then
      error "pass reached EX1 without its working line";
    end;
    for k : lane_t do
      if core.ex1.lane[k].valid then
        if isundefined(core.working[w].data[core.ex1.lane[k].dword]) then
          error "EX1 read an empty working line";
        end;
        next.ex2.lane[k].value := core.working[w].data[core.ex1.lane[k].dword];
        if core.ex3.valid & core.ex3.slot = core.ex1.slot then
          for j : lane_t do
            if core.ex3.lane[j].valid then
              if core.ex3.lane[j].dword = core.ex1.lane[k].dword then
                next.ex2.lane[k].value := core.ex3.lane[j].value;
                cover "EX1 reads the merge of the pass two ahead" true;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- IS: PASS ISSUE
  clear_pass(next.ex1);
  if plan.issue then
    next.ex1.valid := true;
    next.ex1.slot := plan.pass_slot;
    for k : lane_t do
      if plan.pick[k] then
        next.ex1.lane[k] := core.issue.lane[k];
        clear_lane(next.issue.lane[k]);
      end;
    end;
    next.ex1.last_on_slot := !(exists k : lane_t do
                              next.issue.lane[k].valid & next.issue.lane[k].slot = plan.pass_slot
                            end);
    next.ex1.last := !(exists k : lane_t do next.issue.lane[k].valid end);
    if next.ex1.last then
      clear_beat(next.issue);
    else
      cover "a beat issues a second pass" true;
    end;
  elsif core.issue.valid then
    cover "the issue stage gives up a cycle for a working line" true;
  end;

  -- LINE MEMORY PORT
  switch access
  case LOAD:
    for d : dword_t do
      if isundefined(core.slot[port_slot].data[d]) then
        error "working line loaded from a stale line memory";
      end;
    end;
    next.working[port_working].valid := true;
    next.working[port_working].slot := port_slot;
    next.working[port_working].dirty := false;
    next.working[port_working].data := core.slot[port_slot].data;
  case WRITE_FILL:
    s := core.job[0].slot;
    next.slot[s].data := core.job[0].data;
    next.slot[s].state := VALID;
    for j : job_t do
      if j + 1 < core.jobs then
        next.job[j] := core.job[j + 1];
      end;
    end;
    undefine next.job[core.jobs - 1];
    next.jobs := core.jobs - 1;
  case WRITE_BACK:
    next.slot[core.working[port_working].slot].data := core.working[port_working].data;
    next.working[port_working].dirty := false;
  case READ_VICTIM:
    s := core.job[0].slot;
    next.l2[core.job[0].old_line] := core.slot[s].data;
    undefine next.slot[s].data;
    undefine next.job[0].old_line;
    next.job[0].phase := REQUESTED;
    cover "a dirty victim is written back ahead of its fill" true;
  case READ_FLUSH:
    next.l2[core.slot[port_slot].tag] := core.slot[port_slot].data;
    next.slot[port_slot].dirty := false;
    cover "a FLUSH writes back a dirty line" true;
  else
  end;

  -- L2 FILL
  if fill then
    x := core.job[0].new_line;
    for d : dword_t do
      if isundefined(core.l2[x][d]) then
        error "fill read a stale L2 copy";
      end;
    end;
    next.job[0].data := core.l2[x];
    next.job[0].phase := ARRIVED;
  end;

  -- REPLAY OF THE OP QUEUE HEAD
  if plan.replay then
    next.issue := core.queue[0];
    for q : queue_t do
      if q + 1 < core.queued then
        next.queue[q] := core.queue[q + 1];
      end;
    end;
    clear_beat(next.queue[core.queued - 1]);
    next.queued := core.queued - 1;
    for t : slot_t do
      claim[t] := false;
    end;
    for k : lane_t do
      if core.queue[0].lane[k].valid then
        claim[core.queue[0].lane[k].slot] := true;
      end;
    end;
    for t : slot_t do
      if claim[t] then
        next.slot[t].parked := next.slot[t].parked - 1;
        if next.slot[t].parked = 0 then
          for d : dword_t do
            next.slot[t].hold[d] := false;
          end;
        end;
      end;
    end;
    cover "a parked beat replays" true;
  end;

  -- CL: ALLOCATION
  last_alloc.valid := false;
  if core.cl.valid & !plan.alloc then
    if exists i : lane_t do core.cl.lookup[i].valid & !core.cl.lookup[i].hit end then
      cover "a miss waits while the only spare slot is in use"
        victim(false, false) = -1 & victim(true, false) != -1;
    end;
  end;
  if plan.alloc then
    v := plan.alloc_slot;
    x := core.cl.lookup[plan.alloc_index].line;
    if core.slot[v].state = FILLING | holder(v) != -1 | slot_claimed(v) then
      error "a slot in use was chosen as a victim";
    end;
    cover "the first miss after reset or FLUSH takes an invalid slot"
      forall t : slot_t do core.slot[t].state = INVALID end;
    cover "a slot hit by the group is kept from being its victim"
      victim(false, true) != v;
    next.job[next.jobs].slot := v;
    next.job[next.jobs].new_line := x;
    if core.slot[v].state = VALID & core.slot[v].dirty then
      next.job[next.jobs].old_line := core.slot[v].tag;
      next.job[next.jobs].phase := READ_OLD;
    else
      undefine next.job[next.jobs].old_line;
      next.job[next.jobs].phase := REQUESTED;
      undefine next.slot[v].data;
    end;
    next.jobs := next.jobs + 1;
    next.slot[v].state := FILLING;
    next.slot[v].tag := x;
    next.slot[v].dirty := false;
    next.cl.lookup[plan.alloc_index].hit := true;
    next.cl.lookup[plan.alloc_index].slot := v;
    last_alloc.valid := true;
    last_alloc.slot := v;
    last_alloc.line := x;
  end;

  -- CL: DECISION
  -- Two beats cannot fill a two-entry access queue and have a third in CL.
  cover "a full access queue holds a beat in CL"
    BEATS <= OPQ_DEPTH | (core.cl.valid & core.cl.last & !plan.leave & plan.park);
  if plan.leave then
    clear_beat(beat);
    for t : slot_t do
      claim[t] := false;
    end;
    for k : lane_t do
      if core.cl.lane[k].valid then
        beat.lane[k] := core.cl.lane[k];
        beat.lane[k].slot := cl_slot(k, plan.alloc, plan.alloc_index, plan.alloc_slot);
        claim[beat.lane[k].slot] := true;
      end;
    end;
    for t : slot_t do
      if claim[t] then
        next.slot[t].use := next.slot[t].use + 1;
      end;
    end;
    if !core.cl.last then
      for k : lane_t do
        if beat.lane[k].valid then
          next.assembly.lane[k] := beat.lane[k];
        end;
      end;
      next.assembly.valid := true;
    else
      if core.assembly.valid then
        cover "a beat is decided over two groups" true;
      end;
      for k : lane_t do
        if core.assembly.lane[k].valid then
          beat.lane[k] := core.assembly.lane[k];
        end;
      end;
      beat.valid := true;
      clear_beat(next.assembly);
      if plan.park then
        next.queue[next.queued] := beat;
        next.queued := next.queued + 1;
        for t : slot_t do
          claim[t] := false;
        end;
        on_valid_lines := true;
        for k : lane_t do
          if beat.lane[k].valid then
            claim[beat.lane[k].slot] := true;
            next.slot[beat.lane[k].slot].hold[beat.lane[k].dword] := true;
            if core.slot[beat.lane[k].slot].state = FILLING
               | (plan.alloc & beat.lane[k].slot = plan.alloc_slot) then
              on_valid_lines := false;
            end;
          end;
        end;
        -- With a one-entry access queue the held dword always belongs to the beat ahead.
        cover "a beat on valid lines parks behind a held dword" OPQ_DEPTH = 1 | on_valid_lines;
        for t : slot_t do
          if claim[t] then
            next.slot[t].parked := next.slot[t].parked + 1;
          end;
        end;
      else
        cover "a direct beat overtakes a parked beat on its line"
          exists k : lane_t do exists q : queue_t do exists j : lane_t do
            beat.lane[k].valid & core.queue[q].lane[j].valid
            & core.queue[q].lane[j].slot = beat.lane[k].slot
          end end end;
        next.issue := beat;
      end;
    end;
    clear_group(next.cl);
  end;

  -- RL: TAG LOOKUP, THEN INTO CL
  if plan.rl_moves then
    next.cl := core.rl;
    for i : lane_t do
      if core.rl.lookup[i].valid then
        next.cl.lookup[i].hit := false;
        undefine next.cl.lookup[i].slot;
        for t : slot_t do
          if core.slot[t].state != INVALID then
            if core.slot[t].tag = core.rl.lookup[i].line then
              next.cl.lookup[i].hit := true;
              next.cl.lookup[i].slot := t;
            end;
          end;
        end;
      end;
    end;
    clear_group(next.rl);
  end;

  -- FRONT END
  if plan.front_moves then
    next.rl := core.front[0];
    for g : lane_t do
      if g + 1 < LANES then
        next.front[g] := core.front[g + 1];
      end;
    end;
    clear_group(next.front[LANES - 1]);
  end;

  -- FLUSH: INVALIDATE AND ANSWER
  if plan.flush_done then
    for t : slot_t do
      clear_slot(next.slot[t]);
    end;
    for u : working_t do
      clear_working(next.working[u]);
    end;
    next.flushing := false;
    next.inflight := next.inflight - 1;
    cover "a beat waits in the front end while a FLUSH completes" core.front[0].valid;
  end;

  -- CL LOOKUP CORRECTION FOR THE NEXT CYCLE
  if FAULT != 1 & last_alloc.valid & next.cl.valid then
    for i : lane_t do
      if next.cl.lookup[i].valid then
        if next.cl.lookup[i].line = last_alloc.line then
          if !next.cl.lookup[i].hit then
            cover "a group hits the line allocated the cycle before" true;
          end;
          next.cl.lookup[i].hit := true;
          next.cl.lookup[i].slot := last_alloc.slot;
        elsif next.cl.lookup[i].hit & next.cl.lookup[i].slot = last_alloc.slot then
          cover "a hit on the slot evicted the cycle before turns into a miss" true;
          next.cl.lookup[i].hit := false;
          undefine next.cl.lookup[i].slot;
        end;
      end;
    end;
  end;

  core := next;
  plan := make_plan();
end;

-- RESET

startstate
begin
  undefine core;
  for g : lane_t do
    clear_group(core.front[g]);
  end;
  clear_group(core.rl);
  clear_group(core.cl);
  clear_beat(core.assembly);
  clear_beat(core.issue);
  clear_pass(core.ex1);
  clear_pass(core.ex2);
  clear_pass(core.ex3);
  for q : queue_t do
    clear_beat(core.queue[q]);
  end;
  core.queued := 0;
  for s : slot_t do
    clear_slot(core.slot[s]);
  end;
  for w : working_t do
    clear_working(core.working[w]);
  end;
  core.jobs := 0;
  for x : line_t do
    for d : dword_t do
      core.l2[x][d] := 0;
    end;
  end;
  core.flushing := false;
  core.inflight := 0;
  plan := make_plan();
end;

-- CLOCK

function port_ok(access : port_t; port_slot : slot_t; port_working : working_t) : boolean;
begin
  switch access
  case PORT_IDLE:
    return !plan.port_busy & port_slot = 0 & port_working = 0;
  case LOAD:
    return plan.load[port_slot] & plan.takeable[port_working];
  case WRITE_FILL:
    return plan.write_fill & port_slot = 0 & port_working = 0;
  case WRITE_BACK:
    return plan.write_back[port_working] & port_slot = 0;
  case READ_VICTIM:
    return plan.read_victim & port_slot = 0 & port_working = 0;
  case READ_FLUSH:
    return plan.read_flush[port_slot] & port_working = 0;
  end;
  return false;
end;

-- The port arbiter is free to serve any waiting request, which covers loads
-- first with the 4-cycle bound on the others. The L2 returns a fill after any
-- delay.
ruleset access : port_t; port_slot : slot_t; port_working : working_t; fill : boolean do
  rule "clock"
    port_ok(access, port_slot, port_working) & (!fill | (core.jobs > 0 & core.job[0].phase = REQUESTED))
  ==>
  begin
    step(access, port_slot, port_working, fill);
  end;
end;

-- REQUESTS

ruleset x : line_t; d : dword_t do
  rule "a one-lane beat is accepted"
    can_accept()
  ==>
  var next : state_r;
  begin
    next := core;
    next.front[0].valid := true;
    next.front[0].last := true;
    next.front[0].lane[0].valid := true;
    next.front[0].lane[0].line := x;
    next.front[0].lane[0].dword := d;
    next.front[0].lookup[0].valid := true;
    next.front[0].lookup[0].line := x;
    accept(next, x, d);
    next.front[0].lane[0].expect := 1;
    next.inflight := next.inflight + 1;
    core := next;
    plan := make_plan();
  end;
end;

-- Lanes on two lines come as one group or as two, as the bitmap rows decide.
ruleset x0 : line_t; d0 : dword_t; x1 : line_t; d1 : dword_t; split : boolean do
  rule "a two-lane beat is accepted"
    can_accept() & (!split | x0 != x1)
  ==>
  var next : state_r;
      g : lane_t;
  begin
    next := core;
    next.front[0].valid := true;
    next.front[0].lane[0].valid := true;
    next.front[0].lane[0].line := x0;
    next.front[0].lane[0].dword := d0;
    next.front[0].lookup[0].valid := true;
    next.front[0].lookup[0].line := x0;
    if split then
      g := 1;
      next.front[0].last := false;
      next.front[1].valid := true;
      next.front[1].last := true;
      next.front[1].lookup[0].valid := true;
      next.front[1].lookup[0].line := x1;
    else
      g := 0;
      next.front[0].last := true;
      if x0 != x1 then
        next.front[0].lookup[1].valid := true;
        next.front[0].lookup[1].line := x1;
      end;
    end;
    next.front[g].lane[1].valid := true;
    next.front[g].lane[1].line := x1;
    next.front[g].lane[1].dword := d1;
    accept(next, x0, d0);
    next.front[0].lane[0].expect := 1;
    accept(next, x1, d1);
    next.front[g].lane[1].expect := 1;
    next.inflight := next.inflight + 1;
    core := next;
    plan := make_plan();
  end;
end;

-- The front end holds a FLUSH until the core is idle.
rule "a FLUSH is accepted"
  core.inflight = 0 & !core.flushing & !core.front[0].valid
==>
begin
  for s : slot_t do
    assert core.slot[s].state != FILLING & core.slot[s].use = 0 & core.slot[s].parked = 0
      "FLUSH entered with a busy slot";
  end;
  assert core.jobs = 0 & !core.cl.valid & !core.rl.valid "FLUSH entered with the core busy";
  core.flushing := true;
  core.inflight := 1;
  plan := make_plan();
end;

-- OWNERSHIP

invariant "a line is held by at most one slot"
  forall s : slot_t do forall t : slot_t do
    (s < t & core.slot[s].state != INVALID & core.slot[t].state != INVALID)
    -> core.slot[s].tag != core.slot[t].tag
  end end;

invariant "a slot is in at most one working line"
  forall u : working_t do forall w : working_t do
    (u < w & core.working[u].valid & core.working[w].valid) -> core.working[u].slot != core.working[w].slot
  end end;

invariant "a working line holds a valid slot"
  forall w : working_t do
    core.working[w].valid -> core.slot[core.working[w].slot].state = VALID
  end;

invariant "every decided lane names the slot of its line"
  forall k : lane_t do
    (core.assembly.lane[k].valid
      -> (core.slot[core.assembly.lane[k].slot].state != INVALID
          & core.slot[core.assembly.lane[k].slot].tag = core.assembly.lane[k].line))
    & (core.issue.lane[k].valid
      -> (core.slot[core.issue.lane[k].slot].state = VALID
          & core.slot[core.issue.lane[k].slot].tag = core.issue.lane[k].line))
    & (forall q : queue_t do
         core.queue[q].lane[k].valid
         -> (core.slot[core.queue[q].lane[k].slot].state != INVALID
             & core.slot[core.queue[q].lane[k].slot].tag = core.queue[q].lane[k].line)
       end)
  end;

invariant "a pass in EX works on the slot of its line"
  (core.ex1.valid -> (core.slot[core.ex1.slot].state = VALID
                    & forall k : lane_t do core.ex1.lane[k].valid -> core.slot[core.ex1.slot].tag = core.ex1.lane[k].line end))
  & (core.ex2.valid -> (core.slot[core.ex2.slot].state = VALID
                    & forall k : lane_t do core.ex2.lane[k].valid -> core.slot[core.ex2.slot].tag = core.ex2.lane[k].line end))
  & (core.ex3.valid -> (core.slot[core.ex3.slot].state = VALID
                    & forall k : lane_t do core.ex3.lane[k].valid -> core.slot[core.ex3.slot].tag = core.ex3.lane[k].line end));

-- TABLE BOOKKEEPING

function claims(s : slot_t) : 0..BEATS + 3;
var count : 0..BEATS + 3;
begin
  count := 0;
  if exists k : lane_t do core.assembly.lane[k].valid & core.assembly.lane[k].slot = s end then
    count := count + 1;
  end;
  if exists k : lane_t do core.issue.lane[k].valid & core.issue.lane[k].slot = s end then
    count := count + 1;
  end;
  for q : queue_t do
    if exists k : lane_t do core.queue[q].lane[k].valid & core.queue[q].lane[k].slot = s end then
      count := count + 1;
    end;
  end;
  if core.ex1.valid & core.ex1.slot = s & core.ex1.last_on_slot then count := count + 1; end;
  if core.ex2.valid & core.ex2.slot = s & core.ex2.last_on_slot then count := count + 1; end;
  if core.ex3.valid & core.ex3.slot = s & core.ex3.last_on_slot then count := count + 1; end;
  return count;
end;

invariant "use counts match the beats that hold each slot"
  forall s : slot_t do core.slot[s].use = claims(s) end;

function parked_claims(s : slot_t) : 0..OPQ_DEPTH;
var count : 0..OPQ_DEPTH;
begin
  count := 0;
  for q : queue_t do
    if exists k : lane_t do core.queue[q].lane[k].valid & core.queue[q].lane[k].slot = s end then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "parked counts match the access queue"
  forall s : slot_t do core.slot[s].parked = parked_claims(s) end;

invariant "every parked lane holds its dword"
  forall q : queue_t do forall k : lane_t do
    core.queue[q].lane[k].valid -> core.slot[core.queue[q].lane[k].slot].hold[core.queue[q].lane[k].dword]
  end end;

invariant "a slot is filling exactly while it has an L2 job"
  forall s : slot_t do
    (core.slot[s].state = FILLING)
    = (exists j : job_t do j < core.jobs & core.job[j].slot = s end)
  end;

-- DATA

function idle_lines_current() : boolean;
var w : working_or_none;
    held : boolean;
begin
  for x : line_t do
    held := false;
    for s : slot_t do
      if core.slot[s].state = VALID & core.slot[s].tag = x then
        held := true;
        w := holder(s);
        for d : dword_t do
          if w != -1 then
            if isundefined(core.working[w].data[d]) then return false; end;
            if core.working[w].data[d] != 0 then return false; end;
          else
            if isundefined(core.slot[s].data[d]) then return false; end;
            if core.slot[s].data[d] != 0 then return false; end;
          end;
        end;
      end;
    end;
    for d : dword_t do
      if !held & isundefined(core.l2[x][d]) then return false; end;
      if !isundefined(core.l2[x][d]) then
        if core.l2[x][d] != 0 then return false; end;
      end;
    end;
  end;
  for s : slot_t do
    for d : dword_t do
      if !isundefined(core.slot[s].data[d]) then
        if core.slot[s].data[d] != 0 then return false; end;
      end;
    end;
  end;
  return true;
end;

invariant "an idle unit holds every atomic in its latest copy"
  core.inflight = 0 -> idle_lines_current();

-- PROGRESS

liveness "every accepted beat answers"
  PROGRESS = 0 | core.inflight = 0;
