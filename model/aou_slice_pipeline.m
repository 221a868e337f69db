-- sizes
const
  BANKS: 2;
  ROWS: 2;
  LANES: 2;
  TAGS: 4;
  WAIT_DEPTH: 2;
  FAST_ENTRIES: 2;
  SLOW_ENTRIES: 1;
  COUNT_MAX: 255;

  BUCKETS: BANKS * ROWS * LANES;

type
  bank_t: 0 .. BANKS - 1;
  row_t: 0 .. ROWS - 1;
  lane_t: 0 .. LANES - 1;
  bucket_t: 0 .. BUCKETS - 1;
  tag_t: scalarset(TAGS);
  count_t: 0 .. COUNT_MAX;
  slot_t: 0 .. WAIT_DEPTH - 1;

  -- where an operation is, for the checks only (HOST is anywhere after
  -- the top's read-tag register)
  stage_t: enum {
    FREE, S1, ARRIVAL_QUEUE, S2, S3, WAIT_BUFFER, ISSUE_QUEUE, OUTPUT,
    FAST_QUEUE, SLOW_QUEUE, HOST
  };

  -- what the top's read-tag register takes in a cycle
  merge_t: enum { NONE, TAKE_FAST, TAKE_SLOW };

  op_t: record
    tag: tag_t;
    bucket: bucket_t;
  end;

  arrival_t: record
    valid: boolean;
    tag: tag_t;
    bucket: bucket_t;
    waited: boolean;
    zero: boolean;
  end;

  completion_t: record
    valid: boolean;
    bucket: bucket_t;
    wake: boolean;
  end;

  forward_t: record
    valid: boolean;
    row: row_t;
    lane: lane_t;
    value: count_t;
  end;

  waiter_t: record
    valid: boolean;
    tag: tag_t;
    bucket: bucket_t;
  end;

  word_t: array [lane_t] of count_t;

var
  -- port registers (S1)
  disp_in: arrival_t;
  cmp_in: completion_t;
  fast_credit_in: boolean;
  slow_credit_in: boolean;

  -- arrival queue
  arrival_queue: array [0 .. WAIT_DEPTH - 1] of op_t;
  arrival_count: 0 .. WAIT_DEPTH;

  -- S2 registers and the banks' read data
  arrival_s2: arrival_t;
  cmp_s2: completion_t;
  bank_mem: array [bank_t] of array [row_t] of word_t;
  read_data: array [bank_t] of word_t;
  forward: array [bank_t] of forward_t;

  -- S3 registers
  arrival_s3: arrival_t;
  cmp_s3: completion_t;

  -- wait buffer with age matrix, issue queue, output
  wait_buffer: array [slot_t] of waiter_t;
  older: array [slot_t] of array [slot_t] of boolean;
  issue_queue: array [0 .. WAIT_DEPTH - 1] of tag_t;
  issue_count: 0 .. WAIT_DEPTH;
  fast_credit: 0 .. FAST_ENTRIES;
  slow_credit: 0 .. SLOW_ENTRIES;
  iss_valid: boolean;
  iss_fast: boolean;
  iss_tag: tag_t;

  -- top and host
  disp_credit: 0 .. WAIT_DEPTH;
  tag_bucket: array [tag_t] of bucket_t;
  fast_queue: array [0 .. FAST_ENTRIES - 1] of tag_t;
  fast_count: 0 .. FAST_ENTRIES;
  slow_queue: array [0 .. SLOW_ENTRIES - 1] of tag_t;
  slow_count: 0 .. SLOW_ENTRIES;

  -- inputs of the cycle being clocked, undefined between cycles
  port_disp: arrival_t;
  port_cmp: completion_t;
  port_merge: merge_t;

  -- checker state
  stage: array [tag_t] of stage_t;
  order: array [bucket_t] of record
    entry: array [0 .. TAGS - 1] of tag_t;
    count: 0 .. TAGS;
  end;

-- bucket fields
function bank_of(b: bucket_t): bank_t;
begin
  return b % BANKS;
end;

function lane_of(b: bucket_t): lane_t;
begin
  return (b / BANKS) % LANES;
end;

function row_of(b: bucket_t): row_t;
begin
  return b / (BANKS * LANES);
end;

-- buckets that arrivals use: two lanes of row 0 and one lane of row 1 in
-- bank 0, so that same-lane, same-row and same-bank updates meet, and one
-- counter in bank 1 for updates that run in parallel
function modeled(b: bucket_t): boolean;
begin
  return (row_of(b) = 0 & lane_of(b) = 0)
    | (bank_of(b) = 0 & (row_of(b) = 0 | lane_of(b) = 0));
end;

function counter_of(b: bucket_t): count_t;
begin
  return bank_mem[bank_of(b)][row_of(b)][lane_of(b)];
end;

-- counter read: forward register or the word the bank read at the last edge
function counter_read(b: bucket_t): count_t;
begin
  alias f: forward[bank_of(b)] do
    if f.valid & f.row = row_of(b) & f.lane = lane_of(b) then
      return f.value;
    end;
  end;
  return read_data[bank_of(b)][lane_of(b)];
end;

procedure issue_push(t: tag_t);
begin
  if issue_count = WAIT_DEPTH then
    error "issue queue overflow";
  end;
  issue_queue[issue_count] := t;
  issue_count := issue_count + 1;
  stage[t] := ISSUE_QUEUE;
end;

-- one clock edge of the slice and of the top around it
-- the stages are evaluated from the back of the pipeline, so that each reads
-- its input registers before the stage in front of it loads them
procedure clock();
var
  fast_issue: boolean;
  woken: boolean;
  woken_tag: tag_t;
  freed: array [slot_t] of boolean;
  found: boolean;
  oldest: slot_t;
  free_slot: slot_t;
  value: count_t;
  arrival_goes: boolean;
  from_queue: boolean;
  candidate: arrival_t;
  write_valid: array [bank_t] of boolean;
  write_row: array [bank_t] of row_t;
  write_lane: array [bank_t] of lane_t;
  write_value: array [bank_t] of count_t;
  read_valid: array [bank_t] of boolean;
  read_row: array [bank_t] of row_t;
  read_lane: array [bank_t] of lane_t;
  next_arrival: arrival_t;
  next_cmp: completion_t;
  t: tag_t;
begin
  -- top: read-tag register takes a merge entry and returns its credit
  switch port_merge
  case TAKE_FAST:
    t := fast_queue[0];
    for i := 0 to FAST_ENTRIES - 1 do
      if i + 1 < fast_count then
        fast_queue[i] := fast_queue[i + 1];
      end;
    end;
    fast_count := fast_count - 1;
    undefine fast_queue[fast_count];
    stage[t] := HOST;
  case TAKE_SLOW:
    t := slow_queue[0];
    for i := 0 to SLOW_ENTRIES - 1 do
      if i + 1 < slow_count then
        slow_queue[i] := slow_queue[i + 1];
      end;
    end;
    slow_count := slow_count - 1;
    undefine slow_queue[slow_count];
    stage[t] := HOST;
  else
  end;

  -- top: T1 takes the issued tag, which returns its dispatch credit
  if iss_valid then
    if disp_credit = WAIT_DEPTH then
      error "dispatch credit above its maximum";
    end;
    disp_credit := disp_credit + 1;
    if iss_fast then
      if fast_count = FAST_ENTRIES then
        error "fast merge queue overflow";
      end;
      fast_queue[fast_count] := iss_tag;
      fast_count := fast_count + 1;
      stage[iss_tag] := FAST_QUEUE;
    else
      if slow_count = SLOW_ENTRIES then
        error "slow merge queue overflow";
      end;
      slow_queue[slow_count] := iss_tag;
      slow_count := slow_count + 1;
      stage[iss_tag] := SLOW_QUEUE;
    end;
  end;

  -- S4: the arrival's issue decision
  fast_issue := false;
  if arrival_s3.valid then
    if arrival_s3.zero then
      if !arrival_s3.waited & fast_credit > 0 then
        fast_issue := true;
      end;
    end;
  end;

  -- S4: wake the oldest waiter (this cycle's enqueue is not yet visible)
  woken := false;
  for i: slot_t do
    freed[i] := false;
  end;
  if cmp_s3.valid & cmp_s3.wake then
    found := false;
    for i: slot_t do
      if wait_buffer[i].valid & wait_buffer[i].bucket = cmp_s3.bucket then
        if forall j: slot_t do
             j = i | !wait_buffer[j].valid | wait_buffer[j].bucket != cmp_s3.bucket
             | older[i][j]
           end then
          if found then
            error "two oldest waiters";
          end;
          cover "wake chose the older of two waiters of one bucket"
            exists j: slot_t do
              j != i & wait_buffer[j].valid & wait_buffer[j].bucket = cmp_s3.bucket
            end;
          found := true;
          oldest := i;
        end;
      end;
    end;
    if !found then
      error "wake found no waiter";
    end;
    woken := true;
    woken_tag := wait_buffer[oldest].tag;
    freed[oldest] := true;
    undefine wait_buffer[oldest];
    wait_buffer[oldest].valid := false;
    for j: slot_t do
      undefine older[oldest][j];
      undefine older[j][oldest];
    end;
  end;

  -- S5: issue queue head takes the bus when no fast tag does
  if fast_issue then
    t := arrival_s3.tag;
    iss_valid := true;
    iss_fast := true;
    iss_tag := t;
    fast_credit := fast_credit - 1;
    stage[t] := OUTPUT;
  elsif issue_count > 0 & slow_credit > 0 then
    t := issue_queue[0];
    for i := 0 to WAIT_DEPTH - 1 do
      if i + 1 < issue_count then
        issue_queue[i] := issue_queue[i + 1];
      end;
    end;
    issue_count := issue_count - 1;
    undefine issue_queue[issue_count];
    iss_valid := true;
    iss_fast := false;
    iss_tag := t;
    slow_credit := slow_credit - 1;
    stage[t] := OUTPUT;
  else
    iss_valid := false;
    undefine iss_fast;
    undefine iss_tag;
  end;

  -- tags leave the slice oldest first per bucket
  if iss_valid then
    alias q: order[tag_bucket[iss_tag]] do
      assert q.count > 0 & q.entry[0] = iss_tag
        "issued tag overtook an older operation of its bucket";
      for i := 0 to TAGS - 1 do
        if i + 1 < q.count then
          q.entry[i] := q.entry[i + 1];
        end;
      end;
      q.count := q.count - 1;
      undefine q.entry[q.count];
    end;
  end;

  -- collisions that the run must reach
  cover "two issue queue writes in one cycle"
    woken & arrival_s3.valid & arrival_s3.zero & !fast_issue;
  cover "enqueue and wake in one cycle"
    woken & arrival_s3.valid & !arrival_s3.zero;
  cover "fast issue" fast_issue;
  cover "arrival from the arrival queue found zero"
    arrival_s3.valid & arrival_s3.zero & arrival_s3.waited;
  cover "arrival found zero without a fast credit"
    arrival_s3.valid & arrival_s3.zero & !arrival_s3.waited & fast_credit = 0;

  -- S4: woken waiter first, then a non-fast issue, into the issue queue
  if woken then
    issue_push(woken_tag);
  end;
  if arrival_s3.valid & arrival_s3.zero & !fast_issue then
    issue_push(arrival_s3.tag);
  end;

  -- S4: enqueue a waiting arrival in the lowest slot free at the start of the cycle
  if arrival_s3.valid & !arrival_s3.zero then
    found := false;
    for i: slot_t do
      if !found & !wait_buffer[i].valid & !freed[i] then
        found := true;
        free_slot := i;
      end;
    end;
    if !found then
      error "wait buffer overflow";
    end;
    cover "wait buffer full"
      forall j: slot_t do j = free_slot | wait_buffer[j].valid end;
    for j: slot_t do
      if j != free_slot then
        if wait_buffer[j].valid then
          older[j][free_slot] := true;
          older[free_slot][j] := false;
        end;
      end;
    end;
    wait_buffer[free_slot].valid := true;
    wait_buffer[free_slot].tag := arrival_s3.tag;
    wait_buffer[free_slot].bucket := arrival_s3.bucket;
    stage[arrival_s3.tag] := WAIT_BUFFER;
  end;

  -- credits registered at the port
  if fast_credit_in then
    if fast_credit = FAST_ENTRIES then
      error "fast credit above its maximum";
    end;
    fast_credit := fast_credit + 1;
  end;
  if slow_credit_in then
    if slow_credit = SLOW_ENTRIES then
      error "slow credit above its maximum";
    end;
    slow_credit := slow_credit + 1;
  end;

  -- S3: read-modify-write, at most one update per bank
  for k: bank_t do
    write_valid[k] := false;
    undefine write_row[k];
    undefine write_lane[k];
    undefine write_value[k];
  end;
  undefine next_arrival;
  next_arrival.valid := false;
  undefine next_cmp;
  next_cmp.valid := false;

  if arrival_s2.valid then
    value := counter_read(arrival_s2.bucket);
    if value = COUNT_MAX then
      error "counter overflow";
    end;
    assert value + 1 <= WAIT_DEPTH + 1 "counter above WAIT_DEPTH + 1";
    write_valid[bank_of(arrival_s2.bucket)] := true;
    write_row[bank_of(arrival_s2.bucket)] := row_of(arrival_s2.bucket);
    write_lane[bank_of(arrival_s2.bucket)] := lane_of(arrival_s2.bucket);
    write_value[bank_of(arrival_s2.bucket)] := value + 1;
    next_arrival := arrival_s2;
    next_arrival.zero := value = 0;
    stage[arrival_s2.tag] := S3;
  end;

  if cmp_s2.valid then
    value := counter_read(cmp_s2.bucket);
    if value = 0 then
      error "completion found its counter at zero";
    end;
    if write_valid[bank_of(cmp_s2.bucket)] then
      error "two updates of one bank in one cycle";
    end;
    write_valid[bank_of(cmp_s2.bucket)] := true;
    write_row[bank_of(cmp_s2.bucket)] := row_of(cmp_s2.bucket);
    write_lane[bank_of(cmp_s2.bucket)] := lane_of(cmp_s2.bucket);
    write_value[bank_of(cmp_s2.bucket)] := value - 1;
    next_cmp.valid := true;
    next_cmp.bucket := cmp_s2.bucket;
    next_cmp.wake := value - 1 != 0;
  end;

  arrival_s3 := next_arrival;
  cmp_s3 := next_cmp;

  -- S2: completion always proceeds, the arrival queue head is tried first
  for k: bank_t do
    read_valid[k] := false;
    undefine read_row[k];
    undefine read_lane[k];
  end;
  undefine next_arrival;
  next_arrival.valid := false;
  undefine next_cmp;
  next_cmp.valid := false;

  if cmp_in.valid then
    next_cmp.valid := true;
    next_cmp.bucket := cmp_in.bucket;
    read_valid[bank_of(cmp_in.bucket)] := true;
    read_row[bank_of(cmp_in.bucket)] := row_of(cmp_in.bucket);
    read_lane[bank_of(cmp_in.bucket)] := lane_of(cmp_in.bucket);
  end;

  from_queue := arrival_count > 0;
  undefine candidate;
  candidate.valid := false;
  if from_queue then
    candidate.valid := true;
    candidate.tag := arrival_queue[0].tag;
    candidate.bucket := arrival_queue[0].bucket;
    candidate.waited := true;
  elsif disp_in.valid then
    candidate := disp_in;
    candidate.waited := false;
  end;

  arrival_goes := false;
  if candidate.valid then
    arrival_goes := !cmp_in.valid | bank_of(candidate.bucket) != bank_of(cmp_in.bucket);
  end;
  cover "new dispatch stalled by a completion in its bank"
    candidate.valid & !arrival_goes & !from_queue;
  cover "arrival queue head stalled by a completion in its bank"
    candidate.valid & !arrival_goes & from_queue;
  cover "arrival and completion enter S3 together"
    arrival_goes & cmp_in.valid;

  if arrival_goes then
    next_arrival := candidate;
    undefine next_arrival.zero;
    read_valid[bank_of(candidate.bucket)] := true;
    read_row[bank_of(candidate.bucket)] := row_of(candidate.bucket);
    read_lane[bank_of(candidate.bucket)] := lane_of(candidate.bucket);
    stage[candidate.tag] := S2;
    if from_queue then
      for i := 0 to WAIT_DEPTH - 1 do
        if i + 1 < arrival_count then
          arrival_queue[i] := arrival_queue[i + 1];
        end;
      end;
      arrival_count := arrival_count - 1;
      undefine arrival_queue[arrival_count];
    end;
  end;

  -- a dispatch that did not go to S3 joins the arrival queue
  if disp_in.valid & !(arrival_goes & !from_queue) then
    if arrival_count = WAIT_DEPTH then
      error "arrival queue overflow";
    end;
    arrival_queue[arrival_count].tag := disp_in.tag;
    arrival_queue[arrival_count].bucket := disp_in.bucket;
    arrival_count := arrival_count + 1;
    stage[disp_in.tag] := ARRIVAL_QUEUE;
  end;

  arrival_s2 := next_arrival;
  cmp_s2 := next_cmp;

  -- bank edge: reads return the word before this edge's write
  for k: bank_t do
    if read_valid[k] & write_valid[k] then
      cover "read and write of one row at one edge, same lane"
        read_row[k] = write_row[k] & read_lane[k] = write_lane[k];
      cover "read and write of one row at one edge, other lane"
        read_row[k] = write_row[k] & read_lane[k] != write_lane[k];
      cover "read and write of one bank at one edge, other row"
        read_row[k] != write_row[k];
    end;
  end;
  for k: bank_t do
    if read_valid[k] then
      read_data[k] := bank_mem[k][read_row[k]];
    else
      undefine read_data[k];
    end;
  end;

  -- bank edge: masked write of one lane, copied into the forward register
  for k: bank_t do
    if write_valid[k] then
      bank_mem[k][write_row[k]][write_lane[k]] := write_value[k];
      forward[k].valid := true;
      forward[k].row := write_row[k];
      forward[k].lane := write_lane[k];
      forward[k].value := write_value[k];
    else
      undefine forward[k];
      forward[k].valid := false;
    end;
  end;

  -- port registers
  disp_in := port_disp;
  if disp_in.valid then
    stage[disp_in.tag] := S1;
  end;
  cmp_in := port_cmp;
  fast_credit_in := port_merge = TAKE_FAST;
  slow_credit_in := port_merge = TAKE_SLOW;

  undefine port_disp;
  undefine port_cmp;
  undefine port_merge;
end;

-- reset
startstate "reset"
begin
  undefine disp_in;
  disp_in.valid := false;
  undefine cmp_in;
  cmp_in.valid := false;
  fast_credit_in := false;
  slow_credit_in := false;
  undefine arrival_queue;
  arrival_count := 0;
  undefine arrival_s2;
  arrival_s2.valid := false;
  undefine cmp_s2;
  cmp_s2.valid := false;
  for k: bank_t do
    for r: row_t do
      for l: lane_t do
        bank_mem[k][r][l] := 0;
      end;
    end;
    undefine forward[k];
    forward[k].valid := false;
  end;
  undefine read_data;
  undefine arrival_s3;
  arrival_s3.valid := false;
  undefine cmp_s3;
  cmp_s3.valid := false;
  undefine wait_buffer;
  for i: slot_t do
    wait_buffer[i].valid := false;
  end;
  undefine older;
  undefine issue_queue;
  issue_count := 0;
  fast_credit := FAST_ENTRIES;
  slow_credit := SLOW_ENTRIES;
  iss_valid := false;
  undefine iss_fast;
  undefine iss_tag;

  disp_credit := WAIT_DEPTH;
  undefine tag_bucket;
  undefine fast_queue;
  fast_count := 0;
  undefine slow_queue;
  slow_count := 0;
  undefine port_disp;
  undefine port_cmp;
  undefine port_merge;

  for t: tag_t do
    stage[t] := FREE;
  end;
  for b: bucket_t do
    undefine order[b].entry;
    order[b].count := 0;
  end;
end;

-- inputs of one cycle
function merge_allowed(m: merge_t): boolean;
begin
  switch m
  case TAKE_FAST:
    return fast_count > 0;
  case TAKE_SLOW:
    return slow_count > 0 & fast_count = 0;
  else
    return true;
  end;
end;

procedure offer_dispatch(t: tag_t; b: bucket_t);
begin
  port_disp.valid := true;
  port_disp.tag := t;
  port_disp.bucket := b;
  tag_bucket[t] := b;
  disp_credit := disp_credit - 1;
  alias q: order[b] do
    q.entry[q.count] := t;
    q.count := q.count + 1;
  end;
end;

-- the top frees the tag when it sends the completion's bucket
procedure offer_completion(t: tag_t);
begin
  port_cmp.valid := true;
  port_cmp.bucket := tag_bucket[t];
  undefine tag_bucket[t];
  stage[t] := FREE;
end;

procedure no_dispatch();
begin
  undefine port_disp;
  port_disp.valid := false;
end;

procedure no_completion();
begin
  undefine port_cmp;
  port_cmp.valid := false;
end;

ruleset d: tag_t; b: bucket_t; c: tag_t; m: merge_t do
  rule "cycle with dispatch and completion"
    modeled(b) & stage[d] = FREE & disp_credit > 0 & stage[c] = HOST
    & merge_allowed(m)
  ==>
  begin
    port_merge := m;
    offer_completion(c);
    offer_dispatch(d, b);
    clock();
  end;
end;

ruleset d: tag_t; b: bucket_t; m: merge_t do
  rule "cycle with dispatch"
    modeled(b) & stage[d] = FREE & disp_credit > 0 & merge_allowed(m)
  ==>
  begin
    port_merge := m;
    no_completion();
    offer_dispatch(d, b);
    clock();
  end;
end;

ruleset c: tag_t; m: merge_t do
  rule "cycle with completion"
    stage[c] = HOST & merge_allowed(m)
  ==>
  begin
    port_merge := m;
    offer_completion(c);
    no_dispatch();
    clock();
  end;
end;

ruleset m: merge_t do
  rule "cycle without input"
    merge_allowed(m)
  ==>
  begin
    port_merge := m;
    no_completion();
    no_dispatch();
    clock();
  end;
end;

-- checks at the slice boundary
function open_ops(b: bucket_t; issued_only: boolean): 0 .. TAGS + 3;
var n: 0 .. TAGS + 3;
begin
  n := 0;
  for t: tag_t do
    switch stage[t]
    case ISSUE_QUEUE, OUTPUT, FAST_QUEUE, SLOW_QUEUE, HOST:
      if tag_bucket[t] = b then
        n := n + 1;
      end;
    case WAIT_BUFFER:
      if tag_bucket[t] = b & !issued_only then
        n := n + 1;
      end;
    case S3:
      if tag_bucket[t] = b & (arrival_s3.zero | !issued_only) then
        n := n + 1;
      end;
    else
    end;
  end;
  if cmp_in.valid & cmp_in.bucket = b then
    n := n + 1;
  end;
  if cmp_s2.valid & cmp_s2.bucket = b then
    n := n + 1;
  end;
  if issued_only & cmp_s3.valid & cmp_s3.bucket = b & cmp_s3.wake then
    n := n + 1;
  end;
  return n;
end;

function unissued(): 0 .. TAGS;
var n: 0 .. TAGS;
begin
  n := 0;
  for t: tag_t do
    switch stage[t]
    case S1, ARRIVAL_QUEUE, S2, S3, WAIT_BUFFER, ISSUE_QUEUE, OUTPUT:
      n := n + 1;
    else
    end;
  end;
  return n;
end;

function places(t: tag_t): 0 .. 12;
var n: 0 .. 12;
begin
  n := 0;
  if disp_in.valid & disp_in.tag = t then n := n + 1; end;
  if arrival_s2.valid & arrival_s2.tag = t then n := n + 1; end;
  if arrival_s3.valid & arrival_s3.tag = t then n := n + 1; end;
  if iss_valid & iss_tag = t then n := n + 1; end;
  for i := 0 to WAIT_DEPTH - 1 do
    if i < arrival_count then
      if arrival_queue[i].tag = t then n := n + 1; end;
    end;
    if i < issue_count then
      if issue_queue[i] = t then n := n + 1; end;
    end;
  end;
  for i: slot_t do
    if wait_buffer[i].valid & wait_buffer[i].tag = t then n := n + 1; end;
  end;
  for i := 0 to FAST_ENTRIES - 1 do
    if i < fast_count then
      if fast_queue[i] = t then n := n + 1; end;
    end;
  end;
  for i := 0 to SLOW_ENTRIES - 1 do
    if i < slow_count then
      if slow_queue[i] = t then n := n + 1; end;
    end;
  end;
  if stage[t] = HOST then
    n := n + 1;
  end;
  return n;
end;

function bit(x: boolean): 0 .. 1;
begin
  return x ? 1 : 0;
end;

invariant "counter equals admitted minus completed"
  forall b: bucket_t do counter_of(b) = open_ops(b, false) end;

invariant "at most one operation of a bucket issued and not completed"
  forall b: bucket_t do open_ops(b, true) <= 1 end;

invariant "a tag is in exactly one place"
  forall t: tag_t do places(t) = (stage[t] = FREE ? 0 : 1) end;

invariant "dispatch credits cover every unissued operation"
  disp_credit + unissued() = WAIT_DEPTH;

invariant "fast credits are conserved"
  fast_credit + bit(fast_credit_in) + bit(iss_valid & iss_fast) + fast_count
    = FAST_ENTRIES;

invariant "slow credits are conserved"
  slow_credit + bit(slow_credit_in) + bit(iss_valid & !iss_fast) + slow_count
    = SLOW_ENTRIES;

invariant "forward register holds the value last written"
  forall k: bank_t do
    !forward[k].valid | bank_mem[k][forward[k].row][forward[k].lane] = forward[k].value
  end;

invariant "age matrix orders every pair of waiters"
  forall i: slot_t do
    forall j: slot_t do
      i = j | !wait_buffer[i].valid | !wait_buffer[j].valid | older[i][j] != older[j][i]
    end
  end;

liveness "every operation can issue and complete"
  forall t: tag_t do stage[t] = FREE end & !cmp_in.valid & !cmp_s2.valid;
