const
  RECORD_COUNT: 4;
  SEQUENCE_MODULUS: 8;
  START_SEQUENCE: 6;
  LOCAL_DEPTH: 2;
  RECEIVE_DEPTH: 2;
  TILE_DEPTH: 2;
  NEAR_FORWARD: 2;
  NEAR_RETURN: 2;
  FAR_FORWARD: 3;
  FAR_RETURN: 4;
  MAX_FORWARD: 3;
  MAX_RETURN: 4;
  FAULT_BUDGET: 0;
  SUPPRESS_DISCARD_REDETECTION: true;
  SUPPRESS_MOVE_REDETECTION: true;

type
  leaf_t: 0..1;
  sequence_t: 0..SEQUENCE_MODULUS-1;
  index_t: 0..RECORD_COUNT;
  stream_t: enum { LOCAL, PEER };
  arrival_t: enum { NONE, NEXT, REPEAT, SKIP, CLONE };
  queue_t: record
    items: array [0..RECEIVE_DEPTH-1] of sequence_t;
    count: 0..RECEIVE_DEPTH;
  end;
  return_stage_t: record
    free: boolean;
    drop: boolean;
  end;
  leaf_state_t: record
    credits: 0..TILE_DEPTH;
    forward: array [0..MAX_FORWARD-1] of boolean;
    fifo_count: 0..TILE_DEPTH;
    returning: array [0..MAX_RETURN-1] of return_stage_t;
    received: index_t;
  end;

var
  owner: array [0..RECORD_COUNT-1] of stream_t;
  next_index: array [stream_t] of index_t;
  last_sent: array [stream_t] of sequence_t;
  queues: array [stream_t] of queue_t;
  next_sequence: sequence_t;
  discard: array [stream_t] of boolean;
  move_valid: boolean;
  move_value: sequence_t;
  sequence_error: boolean;
  leaves: array [leaf_t] of leaf_state_t;
  issued: index_t;
  issued_mask: array [0..RECORD_COUNT-1] of boolean;
  last_issued: index_t;
  faults_left: 0..FAULT_BUDGET;

function sequence_of(i: index_t): sequence_t;
begin
  return (START_SEQUENCE + i) % SEQUENCE_MODULUS;
end;

function index_of(s: sequence_t): 0..SEQUENCE_MODULUS-1;
begin
  return (s + SEQUENCE_MODULUS - START_SEQUENCE) % SEQUENCE_MODULUS;
end;

function distance(a: sequence_t; b: sequence_t): sequence_t;
begin
  return (a + SEQUENCE_MODULUS - b) % SEQUENCE_MODULUS;
end;

function behind(head: sequence_t; next: sequence_t): boolean;
begin
  return distance(head, next) >= SEQUENCE_MODULUS / 2;
end;

function next_owned(s: stream_t; from: index_t): index_t;
begin
  for i: 0..RECORD_COUNT-1 do
    if i >= from & owner[i] = s then
      return i;
    end;
  end;
  return RECORD_COUNT;
end;

function other(s: stream_t): stream_t;
begin
  if s = LOCAL then return PEER; end;
  return LOCAL;
end;

function depth_of(s: stream_t): 0..RECEIVE_DEPTH;
begin
  if s = LOCAL then return LOCAL_DEPTH; end;
  return RECEIVE_DEPTH;
end;

function forward_length(k: leaf_t): 1..MAX_FORWARD;
begin
  if k = 0 then return NEAR_FORWARD; end;
  return FAR_FORWARD;
end;

function return_length(k: leaf_t): 1..MAX_RETURN;
begin
  if k = 0 then return NEAR_RETURN; end;
  return FAR_RETURN;
end;

function valid(s: stream_t): boolean;
begin
  return queues[s].count > 0;
end;

function head(s: stream_t): sequence_t;
begin
  return queues[s].items[0];
end;

function matches(s: stream_t): boolean;
begin
  return valid(s) & head(s) = next_sequence;
end;

function is_behind(s: stream_t): boolean;
begin
  return valid(s) & behind(head(s), next_sequence);
end;

function arrival_allowed(s: stream_t; a: arrival_t): boolean;
begin
  switch a
  case NONE:
    return true;
  case NEXT:
    return next_index[s] < RECORD_COUNT;
  case REPEAT:
    return faults_left > 0 & !isundefined(last_sent[s]);
  case SKIP:
    return faults_left > 0 & next_index[s] < RECORD_COUNT;
  case CLONE:
    return faults_left > 0 & next_index[other(s)] < RECORD_COUNT;
  end;
  return false;
end;

function fault_cost(a: arrival_t): 0..1;
begin
  if a = NONE | a = NEXT then return 0; end;
  return 1;
end;

procedure pop(s: stream_t);
begin
  for i: 0..RECEIVE_DEPTH-2 do
    if i + 1 < queues[s].count then
      queues[s].items[i] := queues[s].items[i + 1];
    end;
  end;
  undefine queues[s].items[queues[s].count - 1];
  queues[s].count := queues[s].count - 1;
end;

procedure push(s: stream_t; sequence: sequence_t);
begin
  assert queues[s].count < depth_of(s) "queue overflow";
  queues[s].items[queues[s].count] := sequence;
  queues[s].count := queues[s].count + 1;
  last_sent[s] := sequence;
end;

procedure record_issue(sequence: sequence_t);
var i: 0..SEQUENCE_MODULUS-1;
begin
  i := index_of(sequence);
  assert i < RECORD_COUNT "issued a number that was never produced";
  assert !issued_mask[i] "record issued twice";
  if issued > 0 then
    assert i > last_issued "issue out of order";
  end;
  if FAULT_BUDGET = 0 then
    assert i = issued "issue out of dense order";
  end;
  issued_mask[i] := true;
  last_issued := i;
  if issued < RECORD_COUNT then
    issued := issued + 1;
  end;
end;

-- one core_clk cycle

ruleset local_arrival: arrival_t; peer_arrival: arrival_t;
        keep_near: boolean; keep_far: boolean;
        drain_near: boolean; drain_far: boolean do
  rule "core_clk edge"
    arrival_allowed(LOCAL, local_arrival)
    & arrival_allowed(PEER, peer_arrival)
    & fault_cost(local_arrival) + fault_cost(peer_arrival) <= faults_left
    & (local_arrival = NONE | local_arrival = SKIP | queues[LOCAL].count < LOCAL_DEPTH)
    & (peer_arrival = NONE | peer_arrival = SKIP | queues[PEER].count < RECEIVE_DEPTH)
    & !(local_arrival = CLONE & peer_arrival = CLONE)
  ==>
  var issue_stream: stream_t;
  var issue_valid: boolean;
  var issue_sequence: sequence_t;
  var credit_ok: boolean;
  var detect_discard: array [stream_t] of boolean;
  var detect_move: boolean;
  var detect_value: sequence_t;
  var returned: 0..2;
  var keep: boolean;
  var drain: boolean;
  var fault_count: 0..2;
  var arrival_next: array [stream_t] of index_t;
  begin
    -- issue decision on the registered heads, next_seq and counters
    credit_ok := forall k: leaf_t do leaves[k].credits > 0 end;
    issue_valid := false;
    if matches(LOCAL) then
      issue_valid := credit_ok;
      issue_stream := LOCAL;
    elsif matches(PEER) then
      issue_valid := credit_ok;
      issue_stream := PEER;
    end;
    if issue_valid then
      issue_sequence := head(issue_stream);
    end;

    -- error detection, acted on in the next cycle
    for s: stream_t do
      detect_discard[s] := is_behind(s)
                         & !(SUPPRESS_DISCARD_REDETECTION & discard[s]);
    end;
    detect_move := valid(LOCAL) & valid(PEER)
                 & !matches(LOCAL) & !matches(PEER)
                 & !is_behind(LOCAL) & !is_behind(PEER)
                 & !(SUPPRESS_MOVE_REDETECTION & move_valid);
    if detect_move then
      if distance(head(LOCAL), next_sequence) <= distance(head(PEER), next_sequence) then
        detect_value := head(LOCAL);
      else
        detect_value := head(PEER);
      end;
    end;

    -- resolution registered in the previous cycle
    for s: stream_t do
      if discard[s] then
        assert valid(s) "discard of an empty queue";
        assert is_behind(s) "discard of a head that is not behind";
        pop(s);
      end;
    end;
    if move_valid then
      next_sequence := move_value;
    end;

    -- issue register and next_seq
    if issue_valid then
      assert !discard[issue_stream] "issue and discard of one head";
      assert !move_valid "issue in a cycle that moves next_seq";
      pop(issue_stream);
      record_issue(issue_sequence);
      next_sequence := (issue_sequence + 1) % SEQUENCE_MODULUS;
    end;

    -- error registers
    for s: stream_t do
      discard[s] := detect_discard[s];
    end;
    move_valid := detect_move;
    if detect_move then
      move_value := detect_value;
    else
      undefine move_value;
    end;
    if detect_move | detect_discard[LOCAL] | detect_discard[PEER] then
      sequence_error := true;
    end;

    -- leaves
    for k: leaf_t do
      if k = 0 then
        keep := keep_near;
        drain := drain_near;
      else
        keep := keep_far;
        drain := drain_far;
      end;
      alias leaf: leaves[k] do
        returned := 0;
        if leaf.returning[return_length(k) - 1].free then
          returned := returned + 1;
        end;
        if leaf.returning[return_length(k) - 1].drop then
          returned := returned + 1;
        end;
        for i: 0..MAX_RETURN-2 do
          if MAX_RETURN - 2 - i < return_length(k) - 1 then
            leaf.returning[MAX_RETURN - 1 - i] := leaf.returning[MAX_RETURN - 2 - i];
          end;
        end;
        leaf.returning[0].free := drain & leaf.fifo_count > 0;
        leaf.returning[0].drop := false;
        if leaf.returning[0].free then
          leaf.fifo_count := leaf.fifo_count - 1;
        end;

        if leaf.forward[forward_length(k) - 1] then
          if leaf.received < RECORD_COUNT then
            leaf.received := leaf.received + 1;
          end;
          if keep then
            assert leaf.fifo_count < TILE_DEPTH "record FIFO overflow";
            leaf.fifo_count := leaf.fifo_count + 1;
          else
            leaf.returning[0].drop := true;
          end;
        end;
        for i: 0..MAX_FORWARD-2 do
          if MAX_FORWARD - 2 - i < forward_length(k) - 1 then
            leaf.forward[MAX_FORWARD - 1 - i] := leaf.forward[MAX_FORWARD - 2 - i];
          end;
        end;
        leaf.forward[0] := issue_valid;

        if issue_valid then
          assert leaf.credits > 0 "issue without a credit";
        end;
        assert leaf.credits - (issue_valid ? 1 : 0) + returned <= TILE_DEPTH "root credit overflow";
        leaf.credits := leaf.credits - (issue_valid ? 1 : 0) + returned;
      end;
    end;

    -- arrivals, written behind the heads
    fault_count := 0;
    for s: stream_t do
      arrival_next[s] := next_index[s];
    end;
    for s: stream_t do
      switch (s = LOCAL ? local_arrival : peer_arrival)
      case NONE:
      case NEXT:
        push(s, sequence_of(arrival_next[s]));
        next_index[s] := next_owned(s, arrival_next[s] + 1);
      case REPEAT:
        push(s, last_sent[s]);
        fault_count := fault_count + 1;
      case SKIP:
        next_index[s] := next_owned(s, arrival_next[s] + 1);
        fault_count := fault_count + 1;
      case CLONE:
        push(s, sequence_of(arrival_next[other(s)]));
        fault_count := fault_count + 1;
      end;
    end;
    assert fault_count <= faults_left "fault budget";
    faults_left := faults_left - fault_count;
  end;
end;

ruleset split: 0..(1 << RECORD_COUNT) - 1 do
  startstate
  begin
    for i: 0..RECORD_COUNT-1 do
      if ((split >> i) & 1) = 0 then
        owner[i] := LOCAL;
      else
        owner[i] := PEER;
      end;
    end;
    undefine queues;
    undefine last_sent;
    for s: stream_t do
      next_index[s] := next_owned(s, 0);
      queues[s].count := 0;
      discard[s] := false;
    end;
    next_sequence := START_SEQUENCE;
    move_valid := false;
    undefine move_value;
    sequence_error := false;
    undefine leaves;
    for k: leaf_t do
      leaves[k].credits := TILE_DEPTH;
      leaves[k].fifo_count := 0;
      leaves[k].received := 0;
      for i: 0..MAX_FORWARD-1 do
        if i < forward_length(k) then
          leaves[k].forward[i] := false;
        end;
      end;
      for i: 0..MAX_RETURN-1 do
        if i < return_length(k) then
          leaves[k].returning[i].free := false;
          leaves[k].returning[i].drop := false;
        end;
      end;
    end;
    issued := 0;
    last_issued := 0;
    for i: 0..RECORD_COUNT-1 do
      issued_mask[i] := false;
    end;
    faults_left := FAULT_BUDGET;
  end;
end;

-- ownership

function forward_count(k: leaf_t): 0..MAX_FORWARD;
var n: 0..MAX_FORWARD;
begin
  n := 0;
  for i: 0..MAX_FORWARD-1 do
    if i < forward_length(k) then
      if leaves[k].forward[i] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function return_count(k: leaf_t): 0..2 * MAX_RETURN;
var n: 0..2 * MAX_RETURN;
begin
  n := 0;
  for i: 0..MAX_RETURN-1 do
    if i < return_length(k) then
      if leaves[k].returning[i].free then
        n := n + 1;
      end;
      if leaves[k].returning[i].drop then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "leaf entries are conserved"
  forall k: leaf_t do
    leaves[k].credits + forward_count(k) + leaves[k].fifo_count + return_count(k) = TILE_DEPTH
  end;

invariant "every leaf receives every issued record"
  forall k: leaf_t do
    leaves[k].received + forward_count(k) = issued
  end;

invariant "no sequence error without a fault"
  FAULT_BUDGET = 0 -> !sequence_error;

-- progress

function stream_exhausted(s: stream_t): boolean;
begin
  return next_index[s] = RECORD_COUNT & faults_left = 0;
end;

function merge_waits_by_design(): boolean;
begin
  if valid(LOCAL) & !valid(PEER) & stream_exhausted(PEER) then
    return !matches(LOCAL) & !is_behind(LOCAL);
  end;
  if valid(PEER) & !valid(LOCAL) & stream_exhausted(LOCAL) then
    return !matches(PEER) & !is_behind(PEER);
  end;
  return false;
end;

liveness "records drain or wait for the other stream"
  stream_exhausted(LOCAL) & stream_exhausted(PEER)
  & !discard[LOCAL] & !discard[PEER] & !move_valid
  & ((queues[LOCAL].count = 0 & queues[PEER].count = 0) | merge_waits_by_design())
  & forall k: leaf_t do
      forward_count(k) = 0 & leaves[k].fifo_count = 0 & return_count(k) = 0
    end;
