-- sizes
const
  SLICES: 2;
  BUCKETS: 3;
  TAGS: 4;
  WAIT_DEPTH: 2;
  FAST_ENTRIES: 1;
  SLOW_ENTRIES: 1;
  HOST_ENTRIES: 2;
  COUNT_MAX: 255;

  -- the host may also send completions for tags that it does not hold
  BAD_HOST: false;

  BUCKETS_PER_SLICE: (BUCKETS + SLICES - 1) / SLICES;

type
  slice_t: 0 .. SLICES - 1;
  bucket_t: 0 .. BUCKETS - 1;
  tag_t: scalarset(TAGS);
  count_t: 0 .. COUNT_MAX;

  -- where an operation is, as seen from outside the design
  phase_t: enum { FREE, DISPATCHED, WAITING, QUEUED, BUS, MERGE, READ, OUTPUT, HOST };

  -- an arrival that finds zero goes fast or, if it waited in the arrival
  -- queue or finds no fast credit, through the issue queue
  path_t: enum { WAIT, FAST, SLOW };

  op_t: record
    tag: tag_t;
    bucket: bucket_t;
  end;

  op_queue_t: record
    entry: array [0 .. WAIT_DEPTH - 1] of op_t;
    count: 0 .. WAIT_DEPTH;
  end;

  fast_queue_t: record
    entry: array [0 .. FAST_ENTRIES - 1] of tag_t;
    count: 0 .. FAST_ENTRIES;
  end;

  slow_queue_t: record
    entry: array [0 .. SLOW_ENTRIES - 1] of tag_t;
    count: 0 .. SLOW_ENTRIES;
  end;

  cmp_queue_t: record
    entry: array [0 .. BUCKETS_PER_SLICE - 1] of bucket_t;
    count: 0 .. BUCKETS_PER_SLICE;
  end;

  issued_t: record
    valid: boolean;
    tag: tag_t;
    fast: boolean;
  end;

  output_t: record
    tag: tag_t;
    desc: bucket_t;
  end;

  order_t: record
    entry: array [0 .. TAGS - 1] of tag_t;
    count: 0 .. TAGS;
  end;

var
  -- top
  free: array [tag_t] of boolean;
  at_host: array [tag_t] of boolean;
  tag_map: array [tag_t] of bucket_t;
  desc: array [tag_t] of bucket_t;
  disp_credit: array [slice_t] of 0 .. WAIT_DEPTH;
  fast_queue: array [slice_t] of fast_queue_t;
  slow_queue: array [slice_t] of slow_queue_t;
  round_robin: slice_t;
  read_valid: boolean;
  read_tag: tag_t;
  output: array [0 .. HOST_ENTRIES - 1] of output_t;
  output_count: 0 .. HOST_ENTRIES;

  -- top to slice
  dispatch: array [slice_t] of op_queue_t;
  completion: array [slice_t] of cmp_queue_t;
  fast_return: array [slice_t] of 0 .. FAST_ENTRIES;
  slow_return: array [slice_t] of 0 .. SLOW_ENTRIES;

  -- slice
  counter: array [bucket_t] of count_t;
  wait_buffer: array [slice_t] of op_queue_t;
  issue_queue: array [slice_t] of op_queue_t;
  fast_credit: array [slice_t] of 0 .. FAST_ENTRIES;
  slow_credit: array [slice_t] of 0 .. SLOW_ENTRIES;

  -- slice to top
  issued: array [slice_t] of issued_t;

  -- host to top
  host_cpl: array [0 .. TAGS - 1] of tag_t;
  host_cpl_count: 0 .. TAGS;

  -- checker state
  phase: array [tag_t] of phase_t;
  held: array [tag_t] of boolean;
  order: array [bucket_t] of order_t;

function slice_of(b: bucket_t): slice_t;
begin
  return b % SLICES;
end;

-- queue helpers
procedure op_push(var q: op_queue_t; t: tag_t; b: bucket_t);
begin
  if q.count = WAIT_DEPTH then
    error "slice queue overflow";
  end;
  q.entry[q.count].tag := t;
  q.entry[q.count].bucket := b;
  q.count := q.count + 1;
end;

procedure op_remove(var q: op_queue_t; i: 0 .. WAIT_DEPTH - 1);
begin
  for j := i to WAIT_DEPTH - 1 do
    if j + 1 < q.count then
      q.entry[j] := q.entry[j + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure order_pop(var q: order_t);
begin
  for j := 0 to TAGS - 1 do
    if j + 1 < q.count then
      q.entry[j] := q.entry[j + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure release_credit(s: slice_t; fast: boolean);
begin
  if fast then
    fast_return[s] := fast_return[s] + 1;
  else
    slow_return[s] := slow_return[s] + 1;
  end;
end;

-- counts for the invariants
function open_ops(b: bucket_t; issued_only: boolean): 0 .. TAGS;
var n: 0 .. TAGS;
begin
  n := 0;
  for t: tag_t do
    if !free[t] then
      if tag_map[t] = b then
        switch phase[t]
        case QUEUED, BUS, MERGE, READ, OUTPUT, HOST:
          n := n + 1;
        case WAITING:
          if !issued_only then
            n := n + 1;
          end;
        else
        end;
      end;
    end;
  end;
  return n;
end;

function pending_cmp(b: bucket_t): 0 .. BUCKETS_PER_SLICE;
var n: 0 .. BUCKETS_PER_SLICE;
begin
  n := 0;
  alias q: completion[slice_of(b)] do
    for i := 0 to BUCKETS_PER_SLICE - 1 do
      if i < q.count then
        if q.entry[i] = b then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function unissued(s: slice_t): 0 .. TAGS;
var n: 0 .. TAGS;
begin
  n := 0;
  for t: tag_t do
    if !free[t] then
      if slice_of(tag_map[t]) = s then
        switch phase[t]
        case DISPATCHED, WAITING, QUEUED, BUS:
          n := n + 1;
        else
        end;
      end;
    end;
  end;
  return n;
end;

function places(t: tag_t): 0 .. 16;
var n: 0 .. 16;
begin
  n := 0;
  for s: slice_t do
    for i := 0 to WAIT_DEPTH - 1 do
      if i < dispatch[s].count then
        if dispatch[s].entry[i].tag = t then n := n + 1; end;
      end;
      if i < wait_buffer[s].count then
        if wait_buffer[s].entry[i].tag = t then n := n + 1; end;
      end;
      if i < issue_queue[s].count then
        if issue_queue[s].entry[i].tag = t then n := n + 1; end;
      end;
    end;
    if issued[s].valid then
      if issued[s].tag = t then n := n + 1; end;
    end;
    for i := 0 to FAST_ENTRIES - 1 do
      if i < fast_queue[s].count then
        if fast_queue[s].entry[i] = t then n := n + 1; end;
      end;
    end;
    for i := 0 to SLOW_ENTRIES - 1 do
      if i < slow_queue[s].count then
        if slow_queue[s].entry[i] = t then n := n + 1; end;
      end;
    end;
  end;
  if read_valid then
    if read_tag = t then n := n + 1; end;
  end;
  for i := 0 to HOST_ENTRIES - 1 do
    if i < output_count then
      if output[i].tag = t then n := n + 1; end;
    end;
  end;
  if at_host[t] then
    n := n + 1;
  end;
  return n;
end;

function on_bus(s: slice_t; fast: boolean): 0 .. 1;
begin
  if issued[s].valid & issued[s].fast = fast then
    return 1;
  end;
  return 0;
end;

-- reset
startstate "reset"
begin
  for t: tag_t do
    free[t] := true;
    at_host[t] := false;
    undefine tag_map[t];
    undefine desc[t];
    phase[t] := FREE;
    held[t] := false;
  end;
  for s: slice_t do
    disp_credit[s] := WAIT_DEPTH;
    fast_credit[s] := FAST_ENTRIES;
    slow_credit[s] := SLOW_ENTRIES;
    fast_return[s] := 0;
    slow_return[s] := 0;
    undefine fast_queue[s].entry;
    fast_queue[s].count := 0;
    undefine slow_queue[s].entry;
    slow_queue[s].count := 0;
    undefine dispatch[s].entry;
    dispatch[s].count := 0;
    undefine completion[s].entry;
    completion[s].count := 0;
    undefine wait_buffer[s].entry;
    wait_buffer[s].count := 0;
    undefine issue_queue[s].entry;
    issue_queue[s].count := 0;
    issued[s].valid := false;
    undefine issued[s].tag;
    undefine issued[s].fast;
  end;
  for b: bucket_t do
    counter[b] := 0;
    undefine order[b].entry;
    order[b].count := 0;
  end;
  round_robin := 0;
  read_valid := false;
  undefine read_tag;
  undefine output;
  output_count := 0;
  undefine host_cpl;
  host_cpl_count := 0;
end;

-- receive and dispatch
ruleset b: bucket_t; t: tag_t do
  rule "top admits an arrival"
    free[t] & disp_credit[slice_of(b)] > 0
  ==>
  begin
    free[t] := false;
    tag_map[t] := b;
    desc[t] := b;
    disp_credit[slice_of(b)] := disp_credit[slice_of(b)] - 1;
    op_push(dispatch[slice_of(b)], t, b);
    phase[t] := DISPATCHED;
    cover "slice out of dispatch credit" disp_credit[slice_of(b)] = 0;
    cover "arrival dispatched while a completion of its bucket is on its way"
      pending_cmp(b) > 0;

    assert order[b].count < TAGS "order record overflow";
    order[b].entry[order[b].count] := t;
    order[b].count := order[b].count + 1;
  end;
end;

-- slice: arrival reaches its counter
ruleset s: slice_t; path: path_t do
  rule "slice counts an arrival"
    dispatch[s].count > 0
    & (counter[dispatch[s].entry[0].bucket] = 0
       ? (path = SLOW | (path = FAST & fast_credit[s] > 0 & !issued[s].valid))
       : path = WAIT)
  ==>
  var
    t: tag_t;
    b: bucket_t;
    old: count_t;
  begin
    t := dispatch[s].entry[0].tag;
    b := dispatch[s].entry[0].bucket;
    old := counter[b];
    assert slice_of(b) = s "dispatch sent to the wrong slice";

    op_remove(dispatch[s], 0);
    assert old < COUNT_MAX "counter overflow";
    counter[b] := old + 1;
    assert counter[b] <= WAIT_DEPTH + 1 "counter above WAIT_DEPTH + 1";

    switch path
    case WAIT:
      op_push(wait_buffer[s], t, b);
      phase[t] := WAITING;
    case FAST:
      fast_credit[s] := fast_credit[s] - 1;
      issued[s].valid := true;
      issued[s].tag := t;
      issued[s].fast := true;
      phase[t] := BUS;
    case SLOW:
      op_push(issue_queue[s], t, b);
      phase[t] := QUEUED;
    end;
  end;
end;

-- slice: completion reaches its counter
ruleset s: slice_t do
  rule "slice counts a completion"
    completion[s].count > 0
  ==>
  var
    b: bucket_t;
    found: boolean;
    oldest: 0 .. WAIT_DEPTH - 1;
  begin
    b := completion[s].entry[0];
    for i := 0 to BUCKETS_PER_SLICE - 1 do
      if i + 1 < completion[s].count then
        completion[s].entry[i] := completion[s].entry[i + 1];
      end;
    end;
    completion[s].count := completion[s].count - 1;
    undefine completion[s].entry[completion[s].count];

    if counter[b] = 0 then
      error "completion of a bucket whose counter is zero";
    end;
    counter[b] := counter[b] - 1;

    -- wake the oldest waiter
    if counter[b] != 0 then
      found := false;
      for i := 0 to WAIT_DEPTH - 1 do
        if !found & i < wait_buffer[s].count then
          if wait_buffer[s].entry[i].bucket = b then
            found := true;
            oldest := i;
          end;
        end;
      end;
      if !found then
        error "wake found no waiter";
      end;
      cover "wake passed over a younger waiter of the bucket"
        exists i: 0 .. WAIT_DEPTH - 1 do
          i > oldest & i < wait_buffer[s].count & wait_buffer[s].entry[i].bucket = b
        end;
      alias waiter: wait_buffer[s].entry[oldest] do
        op_push(issue_queue[s], waiter.tag, b);
        phase[waiter.tag] := QUEUED;
      end;
      op_remove(wait_buffer[s], oldest);
    end;
  end;

  rule "slice sends from its issue queue"
    issue_queue[s].count > 0 & slow_credit[s] > 0 & !issued[s].valid
  ==>
  begin
    issued[s].valid := true;
    issued[s].tag := issue_queue[s].entry[0].tag;
    issued[s].fast := false;
    phase[issued[s].tag] := BUS;
    slow_credit[s] := slow_credit[s] - 1;
    op_remove(issue_queue[s], 0);
  end;

  rule "slice takes a fast credit"
    fast_return[s] > 0
  ==>
  begin
    fast_return[s] := fast_return[s] - 1;
    if fast_credit[s] = FAST_ENTRIES then
      error "fast credit above its maximum";
    end;
    fast_credit[s] := fast_credit[s] + 1;
  end;

  rule "slice takes a slow credit"
    slow_return[s] > 0
  ==>
  begin
    slow_return[s] := slow_return[s] - 1;
    if slow_credit[s] = SLOW_ENTRIES then
      error "slow credit above its maximum";
    end;
    slow_credit[s] := slow_credit[s] + 1;
  end;
end;

-- top: issued tag into the merge queues
ruleset s: slice_t do
  rule "top takes an issued tag"
    issued[s].valid
  ==>
  var t: tag_t;
  begin
    t := issued[s].tag;
    if free[t] then
      error "issued tag is free";
    end;
    assert slice_of(tag_map[t]) = s "issued tag from the wrong slice";

    if disp_credit[s] = WAIT_DEPTH then
      error "dispatch credit above its maximum";
    end;
    disp_credit[s] := disp_credit[s] + 1;

    if issued[s].fast then
      if fast_queue[s].count = FAST_ENTRIES then
        error "fast merge queue overflow";
      end;
      fast_queue[s].entry[fast_queue[s].count] := t;
      fast_queue[s].count := fast_queue[s].count + 1;
    else
      if slow_queue[s].count = SLOW_ENTRIES then
        error "slow merge queue overflow";
      end;
      slow_queue[s].entry[slow_queue[s].count] := t;
      slow_queue[s].count := slow_queue[s].count + 1;
    end;
    phase[t] := MERGE;
    issued[s].valid := false;
    undefine issued[s].tag;
    undefine issued[s].fast;
  end;
end;

-- top: merge into the read-tag register, fast entries first
rule "top merges"
  !read_valid
  & exists s: slice_t do fast_queue[s].count > 0 | slow_queue[s].count > 0 end
==>
var
  chosen: slice_t;
  fast: boolean;
  found: boolean;
begin
  found := false;
  fast := false;
  for s: slice_t do
    if !found & fast_queue[s].count > 0 then
      found := true;
      fast := true;
      chosen := s;
    end;
  end;
  for k: slice_t do
    if !found & slow_queue[(round_robin + k) % SLICES].count > 0 then
      found := true;
      chosen := (round_robin + k) % SLICES;
    end;
  end;

  cover "fast entry merged ahead of a waiting slow entry"
    fast & exists s: slice_t do slow_queue[s].count > 0 end;

  read_valid := true;
  if fast then
    read_tag := fast_queue[chosen].entry[0];
    for i := 0 to FAST_ENTRIES - 1 do
      if i + 1 < fast_queue[chosen].count then
        fast_queue[chosen].entry[i] := fast_queue[chosen].entry[i + 1];
      end;
    end;
    fast_queue[chosen].count := fast_queue[chosen].count - 1;
    undefine fast_queue[chosen].entry[fast_queue[chosen].count];
  else
    read_tag := slow_queue[chosen].entry[0];
    for i := 0 to SLOW_ENTRIES - 1 do
      if i + 1 < slow_queue[chosen].count then
        slow_queue[chosen].entry[i] := slow_queue[chosen].entry[i + 1];
      end;
    end;
    slow_queue[chosen].count := slow_queue[chosen].count - 1;
    undefine slow_queue[chosen].entry[slow_queue[chosen].count];
    round_robin := (chosen + 1) % SLICES;
  end;
  release_credit(chosen, fast);
  phase[read_tag] := READ;
end;

-- top: descriptor read into the host output buffer
rule "top reads a descriptor"
  read_valid & output_count < HOST_ENTRIES
==>
begin
  output[output_count].tag := read_tag;
  output[output_count].desc := desc[read_tag];
  output_count := output_count + 1;
  phase[read_tag] := OUTPUT;
  read_valid := false;
  undefine read_tag;
end;

-- host issue
rule "host takes an operation"
  output_count > 0
==>
var
  t: tag_t;
  b: bucket_t;
begin
  t := output[0].tag;
  b := output[0].desc;
  for i := 0 to HOST_ENTRIES - 1 do
    if i + 1 < output_count then
      output[i] := output[i + 1];
    end;
  end;
  output_count := output_count - 1;
  undefine output[output_count];

  if at_host[t] then
    error "tag issued to the host twice";
  end;
  assert b = tag_map[t] "descriptor belongs to another operation";
  assert order[b].count > 0 "host took an operation that was never dispatched";
  assert order[b].entry[0] = t "operation overtook an older one of its bucket";
  order_pop(order[b]);

  at_host[t] := true;
  phase[t] := HOST;
  if !BAD_HOST then
    assert !held[t] "host already holds this tag";
    held[t] := true;
  end;
end;

-- top: at-host check, tag map read, tag freed, bucket sent to the slice
procedure take_completion(t: tag_t);
var b: bucket_t;
begin
  if at_host[t] then
    at_host[t] := false;
    b := tag_map[t];
    alias q: completion[slice_of(b)] do
      if q.count = BUCKETS_PER_SLICE then
        error "completion queue overflow";
      end;
      q.entry[q.count] := b;
      q.count := q.count + 1;
    end;
    free[t] := true;
    undefine tag_map[t];
    undefine desc[t];
    phase[t] := FREE;
  elsif !BAD_HOST then
    error "completion for a tag that is not at the host";
  end;
end;

ruleset t: tag_t do
  rule "host completes"
    held[t]
  ==>
  begin
    assert host_cpl_count < TAGS "completion channel overflow";
    host_cpl[host_cpl_count] := t;
    host_cpl_count := host_cpl_count + 1;
    held[t] := false;
  end;

  -- a misbehaving host completes any tag at any time, so it needs no
  -- completion channel and keeps no record of what it holds
  rule "host sends any completion"
    BAD_HOST
  ==>
  begin
    take_completion(t);
  end;
end;

rule "top takes a completion"
  host_cpl_count > 0
==>
var t: tag_t;
begin
  t := host_cpl[0];
  for i := 0 to TAGS - 1 do
    if i + 1 < host_cpl_count then
      host_cpl[i] := host_cpl[i + 1];
    end;
  end;
  host_cpl_count := host_cpl_count - 1;
  undefine host_cpl[host_cpl_count];
  take_completion(t);
end;

-- ownership
invariant "at most one operation of a bucket at the host"
  forall t: tag_t do
    forall u: tag_t do
      t = u | !at_host[t] | !at_host[u] | tag_map[t] != tag_map[u]
    end
  end;

invariant "at most one operation of a bucket issued and not completed"
  forall b: bucket_t do open_ops(b, true) + pending_cmp(b) <= 1 end;

-- counters
invariant "counter equals admitted minus completed"
  forall b: bucket_t do counter[b] = open_ops(b, false) + pending_cmp(b) end;

-- tags
invariant "an allocated tag is in exactly one place"
  forall t: tag_t do places(t) = (free[t] ? 0 : 1) end;

invariant "free vector and at-host vector agree with the operation"
  forall t: tag_t do
    (free[t] = (phase[t] = FREE)) & (at_host[t] = (phase[t] = HOST))
  end;

-- credits
invariant "dispatch credits cover every unissued operation"
  forall s: slice_t do disp_credit[s] + unissued(s) = WAIT_DEPTH end;

invariant "fast credits are conserved"
  forall s: slice_t do
    fast_credit[s] + fast_return[s] + on_bus(s, true) + fast_queue[s].count
      = FAST_ENTRIES
  end;

invariant "slow credits are conserved"
  forall s: slice_t do
    slow_credit[s] + slow_return[s] + on_bus(s, false) + slow_queue[s].count
      = SLOW_ENTRIES
  end;

-- no loss
liveness "every operation can reach the host and complete"
  forall t: tag_t do free[t] end
  & host_cpl_count = 0
  & forall s: slice_t do completion[s].count = 0 end;
