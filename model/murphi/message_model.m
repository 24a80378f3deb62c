const
  RECORD_COUNT: 4;
  SEQUENCE_MODULUS: 8;
  START_SEQUENCE: 6;
  LOCAL_DEPTH: 2;
  RECEIVE_DEPTH: 2;
  TILE_DEPTH: 2;
  ENGINE_DEPTH: 1;
  TILE_COUNT: 1;
  TILED_DIE: 0;
  LINK_MARKERS: 2;
  SPINE_CAPACITY: 4;
  ENGINE_LINK_CAPACITY: 5;
  RESET_BUDGET: 0;
  FAULT_BUDGET: 0;
  SHORT_RESET_LINK: false;
  SHORT_RESET_TILES: false;
  CHECK_AGREEMENT: true;
  CHECK_ENGINE_LINK: true;
  ENGINE_COUNT_LIMIT: 4;

type
  die_t: 0..1;
  tile_t: 0..TILE_COUNT-1;
  sequence_t: 0..SEQUENCE_MODULUS-1;
  index_t: 0..RECORD_COUNT;
  link_kind_t: enum { FLIT, CREDIT, READY_UP, READY_DOWN };
  segment_t: record
    flits: array [0..RECEIVE_DEPTH-1] of sequence_t;
    flit_count: 0..RECEIVE_DEPTH;
    credit_count: 0..RECEIVE_DEPTH;
  end;
  link_t: record
    segments: array [0..LINK_MARKERS] of segment_t;
    markers: array [0..LINK_MARKERS-1] of link_kind_t;
    marker_count: 0..LINK_MARKERS;
  end;
  spine_kind_t: enum { SPINE_RECORD, RESET_ON, RESET_OFF };
  spine_message_t: record
    kind: spine_kind_t;
    sequence: sequence_t;
  end;
  spine_t: record
    items: array [0..SPINE_CAPACITY-1] of spine_message_t;
    count: 0..SPINE_CAPACITY;
  end;
  engine_kind_t: enum { ENGINE_RECORD, ENGINE_READY_UP, ENGINE_READY_DOWN };
  engine_link_t: record
    items: array [0..ENGINE_LINK_CAPACITY-1] of engine_kind_t;
    count: 0..ENGINE_LINK_CAPACITY;
  end;
  queue_t: record
    items: array [0..RECEIVE_DEPTH-1] of sequence_t;
    count: 0..RECEIVE_DEPTH;
  end;
  local_queue_t: record
    items: array [0..LOCAL_DEPTH-1] of sequence_t;
    count: 0..LOCAL_DEPTH;
  end;
  tile_state_t: record
    in_reset: boolean;
    port_open: boolean;
    fifo_count: 0..TILE_DEPTH;
    engine_credits: 0..ENGINE_COUNT_LIMIT;
    expected: index_t;
    returning: 0..TILE_DEPTH;
    engine_link: engine_link_t;
    engine_credit_wire: 0..ENGINE_COUNT_LIMIT;
    engine_port_ready: boolean;
    engine_seen_ready: boolean;
    engine_held: 0..ENGINE_COUNT_LIMIT;
    engine_ungranted: 0..ENGINE_COUNT_LIMIT;
  end;
  issued_t: record
    sequence: sequence_t;
    origin: die_t;
  end;
  die_state_t: record
    pin_low: boolean;
    in_reset: boolean;
    front_end_next: index_t;
    last_sent: sequence_t;
    local_queue: local_queue_t;
    receive: queue_t;
    receive_ungranted: 0..RECEIVE_DEPTH;
    peer_ready_wire: boolean;
    transmit_credits: 0..RECEIVE_DEPTH;
    merge_enable: boolean;
    next_sequence: sequence_t;
    issued: index_t;
    sequence_error: boolean;
  end;

var
  owner: array [0..RECORD_COUNT-1] of die_t;
  dies: array [die_t] of die_state_t;
  credits: array [tile_t] of 0..TILE_DEPTH;
  spine: array [tile_t] of spine_t;
  tiles: array [tile_t] of tile_state_t;
  links: array [die_t] of link_t;
  issue_log: array [0..RECORD_COUNT-1] of issued_t;
  resets_left: 0..RESET_BUDGET;
  faults_left: 0..FAULT_BUDGET;
  lossy: boolean;

function sequence_of(i: index_t): sequence_t;
begin
  return (START_SEQUENCE + i) % SEQUENCE_MODULUS;
end;

function distance(a: sequence_t; b: sequence_t): sequence_t;
begin
  return (a + SEQUENCE_MODULUS - b) % SEQUENCE_MODULUS;
end;

function behind(head: sequence_t; next: sequence_t): boolean;
begin
  return distance(head, next) >= SEQUENCE_MODULUS / 2;
end;

function next_owned(d: die_t; from: index_t): index_t;
begin
  for i: 0..RECORD_COUNT-1 do
    if i >= from & owner[i] = d then
      return i;
    end;
  end;
  return RECORD_COUNT;
end;

function peer(d: die_t): die_t;
begin
  return 1 - d;
end;

function peer_ready_seen(d: die_t): boolean;
begin
  return dies[d].peer_ready_wire & !dies[d].in_reset;
end;

procedure link_push(var l: link_t; kind: link_kind_t; sequence: sequence_t);
begin
  alias tail: l.segments[l.marker_count] do
    switch kind
    case FLIT:
      assert tail.flit_count < RECEIVE_DEPTH "link flit capacity";
      tail.flits[tail.flit_count] := sequence;
      tail.flit_count := tail.flit_count + 1;
    case CREDIT:
      assert tail.credit_count < RECEIVE_DEPTH "link credit capacity";
      tail.credit_count := tail.credit_count + 1;
    else
      assert l.marker_count < LINK_MARKERS "link marker capacity";
      l.markers[l.marker_count] := kind;
      l.marker_count := l.marker_count + 1;
      l.segments[l.marker_count].flit_count := 0;
      l.segments[l.marker_count].credit_count := 0;
    end;
  end;
end;

procedure link_pop_flit(var l: link_t);
begin
  alias head: l.segments[0] do
    for i: 0..RECEIVE_DEPTH-2 do
      if i + 1 < head.flit_count then
        head.flits[i] := head.flits[i + 1];
      end;
    end;
    undefine head.flits[head.flit_count - 1];
    head.flit_count := head.flit_count - 1;
  end;
end;

procedure link_pop_marker(var l: link_t);
begin
  for i: 0..LINK_MARKERS-1 do
    if i < l.marker_count then
      l.segments[i] := l.segments[i + 1];
      if i + 1 < l.marker_count then
        l.markers[i] := l.markers[i + 1];
      end;
    end;
  end;
  undefine l.segments[l.marker_count];
  undefine l.markers[l.marker_count - 1];
  l.marker_count := l.marker_count - 1;
end;

function link_flits(l: link_t): 0..RECEIVE_DEPTH * (LINK_MARKERS + 1);
var n: 0..RECEIVE_DEPTH * (LINK_MARKERS + 1);
begin
  n := 0;
  for i: 0..LINK_MARKERS do
    if i <= l.marker_count then
      n := n + l.segments[i].flit_count;
    end;
  end;
  return n;
end;

function link_credits(l: link_t): 0..RECEIVE_DEPTH * (LINK_MARKERS + 1);
var n: 0..RECEIVE_DEPTH * (LINK_MARKERS + 1);
begin
  n := 0;
  for i: 0..LINK_MARKERS do
    if i <= l.marker_count then
      n := n + l.segments[i].credit_count;
    end;
  end;
  return n;
end;

procedure spine_push(var s: spine_t; kind: spine_kind_t; sequence: sequence_t);
begin
  assert s.count < SPINE_CAPACITY "spine capacity";
  s.items[s.count].kind := kind;
  if kind = SPINE_RECORD then
    s.items[s.count].sequence := sequence;
  end;
  s.count := s.count + 1;
end;

procedure spine_pop(var s: spine_t);
begin
  for i: 0..SPINE_CAPACITY-2 do
    if i + 1 < s.count then
      s.items[i] := s.items[i + 1];
    end;
  end;
  undefine s.items[s.count - 1];
  s.count := s.count - 1;
end;

procedure engine_push(var e: engine_link_t; kind: engine_kind_t);
begin
  assert e.count < ENGINE_LINK_CAPACITY "engine link capacity";
  e.items[e.count] := kind;
  e.count := e.count + 1;
end;

procedure engine_pop(var e: engine_link_t);
begin
  for i: 0..ENGINE_LINK_CAPACITY-2 do
    if i + 1 < e.count then
      e.items[i] := e.items[i + 1];
    end;
  end;
  undefine e.items[e.count - 1];
  e.count := e.count - 1;
end;

procedure update_engine_ready(d: die_t; t: tile_t);
var level: boolean;
begin
  level := tiles[t].port_open & !tiles[t].in_reset;
  if level != tiles[t].engine_port_ready then
    tiles[t].engine_port_ready := level;
    if level then
      engine_push(tiles[t].engine_link, ENGINE_READY_UP);
    else
      engine_push(tiles[t].engine_link, ENGINE_READY_DOWN);
    end;
  end;
end;

procedure queue_pop(var q: queue_t);
begin
  for i: 0..RECEIVE_DEPTH-2 do
    if i + 1 < q.count then
      q.items[i] := q.items[i + 1];
    end;
  end;
  undefine q.items[q.count - 1];
  q.count := q.count - 1;
end;

procedure local_pop(var q: local_queue_t);
begin
  for i: 0..LOCAL_DEPTH-2 do
    if i + 1 < q.count then
      q.items[i] := q.items[i + 1];
    end;
  end;
  undefine q.items[q.count - 1];
  q.count := q.count - 1;
end;

function spine_records(s: spine_t): 0..SPINE_CAPACITY;
var n: 0..SPINE_CAPACITY;
begin
  n := 0;
  for i: 0..SPINE_CAPACITY-1 do
    if i < s.count then
      if s.items[i].kind = SPINE_RECORD then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function spine_quiet(s: spine_t): boolean;
begin
  return spine_records(s) = s.count;
end;

function engine_records(e: engine_link_t): 0..ENGINE_LINK_CAPACITY;
var n: 0..ENGINE_LINK_CAPACITY;
begin
  n := 0;
  for i: 0..ENGINE_LINK_CAPACITY-1 do
    if i < e.count then
      if e.items[i] = ENGINE_RECORD then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function all_credits(d: die_t): boolean;
begin
  return d != TILED_DIE | forall t: tile_t do credits[t] > 0 end;
end;

function local_head_matches(d: die_t): boolean;
begin
  return dies[d].local_queue.count > 0
       & dies[d].local_queue.items[0] = dies[d].next_sequence;
end;

function peer_head_matches(d: die_t): boolean;
begin
  return dies[d].receive.count > 0
       & dies[d].receive.items[0] = dies[d].next_sequence;
end;

procedure free_receive_entry(d: die_t);
begin
  queue_pop(dies[d].receive);
  dies[d].receive_ungranted := dies[d].receive_ungranted + 1;
end;

procedure issue(d: die_t; sequence: sequence_t; origin: die_t);
begin
  if !lossy & FAULT_BUDGET = 0 then
    assert sequence = sequence_of(dies[d].issued) "issue out of dense order";
  end;
  if !lossy & dies[d].issued < RECORD_COUNT then
    if isundefined(issue_log[dies[d].issued].sequence) then
      issue_log[dies[d].issued].sequence := sequence;
      issue_log[dies[d].issued].origin := origin;
    elsif CHECK_AGREEMENT then
      assert issue_log[dies[d].issued].sequence = sequence
           & issue_log[dies[d].issued].origin = origin "dies issue different records";
    end;
  end;
  if dies[d].issued < RECORD_COUNT then
    dies[d].issued := dies[d].issued + 1;
  end;
  if d = TILED_DIE then
    for t: tile_t do
      credits[t] := credits[t] - 1;
      spine_push(spine[t], SPINE_RECORD, sequence);
    end;
  end;
  dies[d].next_sequence := (sequence + 1) % SEQUENCE_MODULUS;
end;

procedure reset_die(d: die_t);
begin
  dies[d].in_reset := true;
  undefine dies[d].local_queue;
  dies[d].local_queue.count := 0;
  undefine dies[d].receive;
  dies[d].receive.count := 0;
  dies[d].receive_ungranted := 0;
  dies[d].transmit_credits := 0;
  dies[d].merge_enable := false;
  undefine dies[d].next_sequence;
  dies[d].sequence_error := false;
  if d = TILED_DIE then
    for t: tile_t do
      credits[t] := TILE_DEPTH;
      spine_push(spine[t], RESET_ON, 0);
      update_engine_ready(d, t);
    end;
  end;
  link_push(links[d], READY_DOWN, 0);
end;

function tiles_drained(d: die_t): boolean;
begin
  return d != TILED_DIE | forall t: tile_t do
           tiles[t].in_reset
         & spine_quiet(spine[t])
         & tiles[t].returning = 0
         & tiles[t].engine_credit_wire = 0
         & tiles[t].engine_link.count = 0
       end;
end;

function link_drained(d: die_t): boolean;
begin
  return !dies[peer(d)].peer_ready_wire
       & link_flits(links[peer(d)]) = 0
       & link_credits(links[peer(d)]) = 0;
end;

function stream_done(d: die_t): boolean;
begin
  return dies[d].front_end_next = RECORD_COUNT & faults_left = 0;
end;

function merge_settled(d: die_t): boolean;
var local_valid: boolean;
var peer_valid: boolean;
begin
  if !dies[d].merge_enable then
    return false;
  end;
  local_valid := dies[d].local_queue.count > 0;
  peer_valid := dies[d].receive.count > 0;
  if !local_valid & !peer_valid then
    return true;
  end;
  if local_valid & !peer_valid & stream_done(peer(d)) & link_flits(links[peer(d)]) = 0 then
    return !behind(dies[d].local_queue.items[0], dies[d].next_sequence)
         & dies[d].local_queue.items[0] != dies[d].next_sequence;
  end;
  if peer_valid & !local_valid & stream_done(d) then
    return !behind(dies[d].receive.items[0], dies[d].next_sequence)
         & dies[d].receive.items[0] != dies[d].next_sequence;
  end;
  return false;
end;

-- front end

ruleset d: die_t do
  rule "front end accepts a record"
    !dies[d].in_reset
    & dies[d].front_end_next < RECORD_COUNT
    & dies[d].local_queue.count < LOCAL_DEPTH
    & dies[d].transmit_credits > 0
  ==>
  var sequence: sequence_t;
  begin
    sequence := sequence_of(dies[d].front_end_next);
    dies[d].local_queue.items[dies[d].local_queue.count] := sequence;
    dies[d].local_queue.count := dies[d].local_queue.count + 1;
    dies[d].transmit_credits := dies[d].transmit_credits - 1;
    link_push(links[d], FLIT, sequence);
    dies[d].last_sent := sequence;
    dies[d].front_end_next := next_owned(d, dies[d].front_end_next + 1);
  end;

  rule "front end repeats its last number"
    faults_left > 0
    & !dies[d].in_reset
    & !isundefined(dies[d].last_sent)
    & dies[d].local_queue.count < LOCAL_DEPTH
    & dies[d].transmit_credits > 0
  ==>
  begin
    faults_left := faults_left - 1;
    dies[d].local_queue.items[dies[d].local_queue.count] := dies[d].last_sent;
    dies[d].local_queue.count := dies[d].local_queue.count + 1;
    dies[d].transmit_credits := dies[d].transmit_credits - 1;
    link_push(links[d], FLIT, dies[d].last_sent);
  end;

  rule "front end loses a record"
    faults_left > 0
    & dies[d].front_end_next < RECORD_COUNT
  ==>
  begin
    faults_left := faults_left - 1;
    dies[d].front_end_next := next_owned(d, dies[d].front_end_next + 1);
  end;

  rule "front end sends the peer's next number"
    faults_left > 0
    & !dies[d].in_reset
    & dies[peer(d)].front_end_next < RECORD_COUNT
    & dies[d].local_queue.count < LOCAL_DEPTH
    & dies[d].transmit_credits > 0
  ==>
  var sequence: sequence_t;
  begin
    faults_left := faults_left - 1;
    sequence := sequence_of(dies[peer(d)].front_end_next);
    dies[d].local_queue.items[dies[d].local_queue.count] := sequence;
    dies[d].local_queue.count := dies[d].local_queue.count + 1;
    dies[d].transmit_credits := dies[d].transmit_credits - 1;
    link_push(links[d], FLIT, sequence);
  end;
end;

-- die-to-die link

ruleset d: die_t do
  rule "receive buffer grants a credit"
    peer_ready_seen(d)
    & dies[d].receive_ungranted > 0
  ==>
  begin
    dies[d].receive_ungranted := dies[d].receive_ungranted - 1;
    link_push(links[d], CREDIT, 0);
  end;

  rule "flit layer delivers a flit"
    links[peer(d)].segments[0].flit_count > 0
  ==>
  var sequence: sequence_t;
  begin
    sequence := links[peer(d)].segments[0].flits[0];
    link_pop_flit(links[peer(d)]);
    if !dies[d].in_reset then
      assert dies[d].peer_ready_wire "flit while the peer's ready is low";
      assert dies[d].receive.count < RECEIVE_DEPTH "receive buffer overflow";
      dies[d].receive.items[dies[d].receive.count] := sequence;
      dies[d].receive.count := dies[d].receive.count + 1;
    end;
  end;

  rule "flit layer delivers a credit"
    links[peer(d)].segments[0].credit_count > 0
  ==>
  begin
    links[peer(d)].segments[0].credit_count := links[peer(d)].segments[0].credit_count - 1;
    if !dies[d].in_reset then
      assert dies[d].peer_ready_wire "credit while the peer's ready is low";
      assert dies[d].transmit_credits < RECEIVE_DEPTH "transmit credit overflow";
      dies[d].transmit_credits := dies[d].transmit_credits + 1;
    end;
  end;

  rule "flit layer delivers a ready change"
    links[peer(d)].marker_count > 0
    & links[peer(d)].segments[0].flit_count = 0
    & links[peer(d)].segments[0].credit_count = 0
  ==>
  var kind: link_kind_t;
  begin
    kind := links[peer(d)].markers[0];
    link_pop_marker(links[peer(d)]);
    if kind = READY_DOWN then
      assert dies[d].peer_ready_wire "ready falls twice";
      dies[d].peer_ready_wire := false;
      if !dies[d].in_reset then
        undefine dies[d].receive;
        dies[d].receive.count := 0;
        dies[d].receive_ungranted := RECEIVE_DEPTH;
        dies[d].transmit_credits := 0;
      end;
    else
      assert !dies[d].peer_ready_wire "ready rises twice";
      dies[d].peer_ready_wire := true;
    end;
  end;
end;

-- ordered merge and root issue

ruleset d: die_t do
  rule "merge issues the local head"
    dies[d].merge_enable
    & local_head_matches(d)
    & all_credits(d)
  ==>
  begin
    issue(d, dies[d].local_queue.items[0], d);
    local_pop(dies[d].local_queue);
  end;

  rule "merge issues the peer head"
    dies[d].merge_enable
    & peer_head_matches(d)
    & !local_head_matches(d)
    & all_credits(d)
  ==>
  begin
    issue(d, dies[d].receive.items[0], peer(d));
    free_receive_entry(d);
  end;

  rule "merge discards a local head behind next_seq"
    dies[d].merge_enable
    & dies[d].local_queue.count > 0
    & behind(dies[d].local_queue.items[0], dies[d].next_sequence)
  ==>
  begin
    dies[d].sequence_error := true;
    local_pop(dies[d].local_queue);
  end;

  rule "merge discards a peer head behind next_seq"
    dies[d].merge_enable
    & dies[d].receive.count > 0
    & behind(dies[d].receive.items[0], dies[d].next_sequence)
  ==>
  begin
    dies[d].sequence_error := true;
    free_receive_entry(d);
  end;

  rule "merge resolves two heads ahead"
    dies[d].merge_enable
    & dies[d].local_queue.count > 0
    & dies[d].receive.count > 0
    & !local_head_matches(d)
    & !peer_head_matches(d)
    & !behind(dies[d].local_queue.items[0], dies[d].next_sequence)
    & !behind(dies[d].receive.items[0], dies[d].next_sequence)
  ==>
  begin
    dies[d].sequence_error := true;
    if distance(dies[d].local_queue.items[0], dies[d].next_sequence)
       <= distance(dies[d].receive.items[0], dies[d].next_sequence) then
      dies[d].next_sequence := dies[d].local_queue.items[0];
    else
      dies[d].next_sequence := dies[d].receive.items[0];
    end;
  end;

  rule "software restarts the merge at the peer's next_seq"
    !dies[d].in_reset
    & !dies[d].merge_enable
    & dies[peer(d)].merge_enable
  ==>
  begin
    dies[d].next_sequence := dies[peer(d)].next_sequence;
    dies[d].merge_enable := true;
  end;
end;

-- tiles and engines

ruleset t: tile_t; keep: boolean do
  -- the stage's enable closes by edge 4 after the pin falls and its tiles enter reset at edge 5 at the earliest
  rule "spine delivers to the tile"
    spine[t].count > 0
    & (keep | spine[t].items[0].kind = SPINE_RECORD)
    & (spine[t].items[0].kind != RESET_ON | !tiles[t].port_open)
  ==>
  var message: spine_message_t;
  begin
    message := spine[t].items[0];
    spine_pop(spine[t]);
    alias tile: tiles[t] do
      switch message.kind
      case RESET_ON:
        tile.in_reset := true;
        tile.fifo_count := 0;
        tile.engine_credits := 0;
        tile.expected := 0;
      case RESET_OFF:
        tile.in_reset := false;
        tile.port_open := true;
      case SPINE_RECORD:
        assert !tile.in_reset "record reaches a tile in reset";
        if !lossy & FAULT_BUDGET = 0 then
          assert message.sequence = sequence_of(tile.expected) "tile receives out of order";
        end;
        if tile.expected < RECORD_COUNT then
          tile.expected := tile.expected + 1;
        end;
        if keep then
          assert tile.fifo_count < TILE_DEPTH "record FIFO overflow";
          tile.fifo_count := tile.fifo_count + 1;
        else
          assert tile.returning < TILE_DEPTH "credit return overflow";
          tile.returning := tile.returning + 1;
        end;
      end;
    end;
    update_engine_ready(TILED_DIE, t);
  end;
end;

ruleset t: tile_t do
  -- the tile runs until its own reset arrives, and a record sent behind a closed enable is lost
  rule "engine port sends a record"
    !tiles[t].in_reset
    & tiles[t].fifo_count > 0
    & tiles[t].engine_credits > 0
  ==>
  begin
    alias tile: tiles[t] do
      tile.fifo_count := tile.fifo_count - 1;
      tile.engine_credits := tile.engine_credits - 1;
      if tile.port_open then
        engine_push(tile.engine_link, ENGINE_RECORD);
      end;
      assert tile.returning < TILE_DEPTH "credit return overflow";
      tile.returning := tile.returning + 1;
    end;
  end;

  rule "credit reaches the root"
    tiles[t].returning > 0
  ==>
  begin
    tiles[t].returning := tiles[t].returning - 1;
    if !dies[TILED_DIE].in_reset then
      assert credits[t] < TILE_DEPTH "root credit overflow";
      credits[t] := credits[t] + 1;
    end;
  end;

  rule "engine receives"
    tiles[t].engine_link.count > 0
  ==>
  var kind: engine_kind_t;
  begin
    alias tile: tiles[t] do
      kind := tile.engine_link.items[0];
      engine_pop(tile.engine_link);
      switch kind
      case ENGINE_RECORD:
        assert !CHECK_ENGINE_LINK | (tile.engine_seen_ready) "record while ready is low";
        assert !CHECK_ENGINE_LINK | (tile.engine_held < ENGINE_DEPTH) "engine buffer overflow";
        tile.engine_held := tile.engine_held + 1;
      case ENGINE_READY_DOWN:
        assert !CHECK_ENGINE_LINK | (tile.engine_seen_ready) "engine ready falls twice";
        tile.engine_seen_ready := false;
        tile.engine_ungranted := ENGINE_DEPTH - tile.engine_held;
      case ENGINE_READY_UP:
        assert !CHECK_ENGINE_LINK | (!tile.engine_seen_ready) "engine ready rises twice";
        tile.engine_seen_ready := true;
      end;
    end;
  end;

  rule "engine grants a credit"
    tiles[t].engine_seen_ready
    & tiles[t].engine_ungranted > 0
  ==>
  begin
    alias tile: tiles[t] do
      tile.engine_ungranted := tile.engine_ungranted - 1;
      assert !CHECK_ENGINE_LINK | (tile.engine_credit_wire < ENGINE_DEPTH) "engine credit wire overflow";
      tile.engine_credit_wire := tile.engine_credit_wire + 1;
    end;
  end;

  rule "engine consumes a record"
    tiles[t].engine_held > 0
  ==>
  begin
    alias tile: tiles[t] do
      tile.engine_held := tile.engine_held - 1;
      tile.engine_ungranted := tile.engine_ungranted + 1;
    end;
  end;

  rule "engine credit reaches the tile"
    tiles[t].engine_credit_wire > 0
  ==>
  begin
    alias tile: tiles[t] do
      tile.engine_credit_wire := tile.engine_credit_wire - 1;
      if !tile.in_reset then
        assert !CHECK_ENGINE_LINK | (tile.engine_credits < ENGINE_DEPTH) "engine credit overflow";
        tile.engine_credits := tile.engine_credits + 1;
      end;
    end;
  end;
end;

-- core reset of one die
-- the pin is sampled at edges, so the die runs on after the fall until its synchronizers see it

ruleset d: die_t do
  rule "core_rst_n falls"
    resets_left > 0
    & !dies[d].pin_low
    & !dies[d].in_reset
    & !dies[peer(d)].in_reset
  ==>
  begin
    resets_left := resets_left - 1;
    lossy := true;
    dies[d].pin_low := true;
  end;

  rule "root synchronizer sees the fall"
    dies[d].pin_low
    & !dies[d].in_reset
  ==>
  begin
    reset_die(d);
  end;

  rule "core reset released"
    dies[d].in_reset
    & (d != TILED_DIE | forall t: tile_t do !tiles[t].port_open end)
    & (SHORT_RESET_LINK | link_drained(d))
    & (SHORT_RESET_TILES | tiles_drained(d))
  ==>
  begin
    dies[d].pin_low := false;
    dies[d].in_reset := false;
    dies[d].receive_ungranted := RECEIVE_DEPTH;
    if d = TILED_DIE then
      for t: tile_t do
        spine_push(spine[t], RESET_OFF, 0);
        update_engine_ready(d, t);
      end;
    end;
    link_push(links[d], READY_UP, 0);
  end;
end;

ruleset t: tile_t do
  rule "stage synchronizer sees the fall"
    dies[TILED_DIE].pin_low
    & tiles[t].port_open
  ==>
  begin
    tiles[t].port_open := false;
    update_engine_ready(TILED_DIE, t);
  end;
end;

-- start

ruleset split: 0..(1 << RECORD_COUNT) - 1 do
  startstate
  begin
    for i: 0..RECORD_COUNT-1 do
      owner[i] := (split >> i) & 1;
    end;
    undefine issue_log;
    resets_left := RESET_BUDGET;
    faults_left := FAULT_BUDGET;
    lossy := false;
    undefine links;
    for d: die_t do
      links[d].marker_count := 0;
      links[d].segments[0].flit_count := 0;
      links[d].segments[0].credit_count := 0;
    end;
    undefine dies;
    for d: die_t do
      dies[d].pin_low := false;
      dies[d].in_reset := false;
      dies[d].front_end_next := next_owned(d, 0);
      dies[d].local_queue.count := 0;
      dies[d].receive.count := 0;
      dies[d].receive_ungranted := RECEIVE_DEPTH;
      dies[d].peer_ready_wire := true;
      dies[d].transmit_credits := 0;
      dies[d].merge_enable := true;
      dies[d].next_sequence := START_SEQUENCE;
      dies[d].issued := 0;
      dies[d].sequence_error := false;
    end;
    for t: tile_t do
        credits[t] := TILE_DEPTH;
        spine[t].count := 0;
        tiles[t].in_reset := false;
        tiles[t].port_open := true;
        tiles[t].fifo_count := 0;
        tiles[t].engine_credits := 0;
        tiles[t].expected := 0;
        tiles[t].returning := 0;
        tiles[t].engine_link.count := 0;
        tiles[t].engine_credit_wire := 0;
        tiles[t].engine_seen_ready := true;
        tiles[t].engine_port_ready := true;
        tiles[t].engine_held := 0;
        tiles[t].engine_ungranted := ENGINE_DEPTH;
    end;
  end;
end;

-- ownership

invariant "receive buffer entries are conserved"
  forall d: die_t do
    (!dies[d].in_reset & !dies[peer(d)].in_reset
     & dies[d].peer_ready_wire & dies[peer(d)].peer_ready_wire
     & links[d].marker_count = 0
     & links[peer(d)].marker_count = 0)
    ->
    dies[d].receive.count + dies[d].receive_ungranted + link_credits(links[d])
    + dies[peer(d)].transmit_credits + link_flits(links[peer(d)]) = RECEIVE_DEPTH
  end;

invariant "tile entries are conserved"
  forall t: tile_t do
    (!dies[TILED_DIE].in_reset & !tiles[t].in_reset & spine_quiet(spine[t]))
    ->
    credits[t] + spine_records(spine[t]) + tiles[t].fifo_count
    + tiles[t].returning = TILE_DEPTH
  end;

invariant "engine entries are conserved"
  forall t: tile_t do
    (CHECK_ENGINE_LINK & !dies[TILED_DIE].in_reset & !tiles[t].in_reset & tiles[t].engine_seen_ready
     & engine_records(tiles[t].engine_link) = tiles[t].engine_link.count)
    ->
    tiles[t].engine_held + tiles[t].engine_ungranted
    + tiles[t].engine_credit_wire + tiles[t].engine_credits
    + engine_records(tiles[t].engine_link) = ENGINE_DEPTH
  end;

invariant "no sequence error without a fault"
  (FAULT_BUDGET = 0 & !lossy) -> forall d: die_t do !dies[d].sequence_error end;

-- progress

liveness "every record drains or waits for the other stream"
  (forall d: die_t do
    dies[d].front_end_next = RECORD_COUNT
    & !dies[d].in_reset
    & merge_settled(d)
  end)
  & forall t: tile_t do
        spine[t].count = 0
      & tiles[t].fifo_count = 0
      & tiles[t].engine_held = 0
      & tiles[t].engine_link.count = 0
    end;
