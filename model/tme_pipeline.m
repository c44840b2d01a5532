-- ============================================================================
-- tme_pipeline.m
-- Cycle model of the match pipeline and its tables
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  SLICES          : 2;
  SLOTS_PER_SLICE : 2;
  CAPACITY        : 4;
  BUCKETS         : 2;
  REPLAY_DEPTH    : 2;
  RESULT_CREDITS  : 2;
  EPOCHS          : 2;
  HEADER_KINDS    : 1;
  POST_KINDS      : 4;
  HEADER_PLACES   : 1;
  POST_PLACES     : 1;
  INGRESS_DEPTH   : 2;
  OFFER_WHEN_FULL : false;
  BACK_TO_BACK    : false;
  EXPECTED_DEPTH  : 3;
  DRAIN_CYCLES    : 100;
  WAIT_CYCLES     : 110;
  CHECK_CYCLES    : 126;

  -- pipe entry of a request in each cycle, entry 0 issued in this even cycle
  CYCLE_3         : 0;
  CYCLE_4         : 1;
  CYCLE_5         : 1;
  CYCLE_6         : 2;
  CYCLE_7         : 2;
  CYCLE_8         : 3;
  CYCLE_9         : 3;
  CYCLE_10        : 4;
  CYCLE_11        : 4;

  FIELD_SRC       : 0;
  FIELD_TAG       : 1;
  FIELD_CTX       : 2;

type
  slice_t        : 0..SLICES-1;
  local_t        : 0..SLOTS_PER_SLICE-1;
  slot_t         : 0..CAPACITY-1;
  ptr_t          : 0..2*CAPACITY-1;
  age_t          : 0..CAPACITY;
  bucket_t       : 0..BUCKETS-1;
  field_t        : 0..2;
  epoch_t        : 0..EPOCHS-1;
  index_t        : 0..4;
  src_t          : 0..2;
  tag_t          : 0..1;
  header_input_t : 0..HEADER_KINDS;
  post_input_t   : 0..POST_KINDS;
  replay_index_t : 0..REPLAY_DEPTH-1;
  replay_count_t : 0..REPLAY_DEPTH;

  row_t     : array [local_t] of boolean;
  rows_t    : array [field_t] of row_t;
  buckets_t : array [field_t] of bucket_t;

  -- a header never has wildcards
  keys_t : record
    src     : src_t;
    tag     : tag_t;
    any_src : boolean;
    any_tag : boolean;
  end;

  candidate_t : record
    valid : boolean;
    index : local_t;
  end;

  kind_t    : enum { IDLE, HEADER, POST, MOVE };
  outcome_t : enum { NO_MATCH, MATCH };
  issue_t   : enum { ISSUE_NONE, ISSUE_REPLAY, ISSUE_MOVE, ISSUE_HEADER, ISSUE_POST };
  move_t    : enum { MOVE_IDLE, MOVE_SCANNING, MOVE_SCANNED, MOVE_READ, MOVE_HASHED, MOVE_FLIGHT,
                     MOVE_RELEASED };

  request_t : record
    kind    : kind_t;
    keys    : keys_t;
    buckets : buckets_t;
    slot    : slot_t;
    source  : slot_t;
    head    : slot_t;
    start   : age_t;
    limit   : age_t;
    epoch   : epoch_t;
    vector  : array [slice_t] of row_t;
    first   : array [slice_t] of candidate_t;
    second  : array [slice_t] of candidate_t;
    found   : boolean;
    winner  : slot_t;
    outcome : outcome_t;
    hold    : array [slice_t] of rows_t;
  end;

  replay_t : record
    keys     : keys_t;
    head     : ptr_t;
    start    : age_t;
    limit    : age_t;
    reissues : 0..CAPACITY;
  end;

  request_in_t : record
    post : boolean;
    keys : keys_t;
  end;

  reservation_t : record
    valid : boolean;
    index : local_t;
    epoch : epoch_t;
  end;

  -- order counts the posts accepted before this one and not yet issued
  live_post_t : record
    slot  : slot_t;
    order : 0..POST_PLACES-1;
    keys  : keys_t;
  end;

  expected_t : record
    found    : boolean;
    slot     : slot_t;
    order    : 0..POST_PLACES-1;
    reissues : 0..CAPACITY;
  end;

-- ---------------------------------------------------------------- state
var
  -- slices
  sram          : array [slice_t] of array [field_t] of array [bucket_t] of row_t;
  valid         : array [slot_t] of boolean;
  any_src       : array [slot_t] of boolean;
  any_tag       : array [slot_t] of boolean;
  reservation   : array [slice_t] of reservation_t;

  -- pipeline by issue slot
  pipe          : array [index_t] of request_t;

  -- entry
  epoch         : epoch_t;
  head          : ptr_t;
  tail          : ptr_t;
  allocated     : array [slot_t] of boolean;
  store         : array [slot_t] of keys_t;
  replay        : array [replay_index_t] of replay_t;
  replay_count  : replay_count_t;
  reissue_next  : replay_count_t;
  credits       : 0..RESULT_CREDITS;
  ingress       : array [0..INGRESS_DEPTH-1] of request_in_t;
  ingress_count : 0..INGRESS_DEPTH;

  -- compaction
  move_phase    : move_t;
  move_source   : slot_t;
  move_target   : slot_t;
  move_keys     : keys_t;
  header_turn   : boolean;

  -- post held at the pins
  post_waiting  : boolean;

  -- reference in acceptance order
  live_posts    : array [slot_t] of live_post_t;
  live_count    : 0..CAPACITY;
  expected      : array [0..EXPECTED_DEPTH-1] of expected_t;
  expected_count: 0..EXPECTED_DEPTH;

-- ---------------------------------------------------------------- keys and hash
-- Every header is (1, 1). Posts: B (1, 1) matches, C (2, 1) aliases it,
-- W (any, 1) matches by wildcard and Y (0, 0) lies in the other buckets.
function header_keys(kind: header_input_t): keys_t;
var keys: keys_t;
begin
  keys.src := 1;
  keys.tag := 1;
  keys.any_src := false;
  keys.any_tag := false;
  return keys;
end;

function post_keys(kind: post_input_t): keys_t;
var keys: keys_t;
begin
  keys.any_src := false;
  keys.any_tag := false;
  switch kind
    case 0: keys.src := 1; keys.tag := 1;
    case 1: keys.src := 2; keys.tag := 1;
    case 2: keys.any_src := true; keys.tag := 1;
    case 3: keys.src := 0; keys.tag := 0;
  end;
  return keys;
end;

-- Source keys 1 and 2 share bucket 1, which gives the hash alias.
-- The context field takes one value.
function bucket(field: field_t; keys: keys_t): bucket_t;
begin
  if field = FIELD_SRC then
    if keys.src = 0 then
      return 0;
    else
      return 1;
    end;
  elsif field = FIELD_TAG then
    return keys.tag;
  else
    return 0;
  end;
end;

function uses_field(field: field_t; keys: keys_t): boolean;
begin
  if field = FIELD_SRC then
    return !keys.any_src;
  elsif field = FIELD_TAG then
    return !keys.any_tag;
  else
    return true;
  end;
end;

function hash(keys: keys_t): buckets_t;
var buckets: buckets_t;
begin
  for field: field_t do
    if uses_field(field, keys) then
      buckets[field] := bucket(field, keys);
    end;
  end;
  return buckets;
end;

function keys_match(header: keys_t; post: keys_t): boolean;
begin
  return (post.any_src | post.src = header.src) & (post.any_tag | post.tag = header.tag);
end;

function buckets_match(header: keys_t; post: keys_t): boolean;
begin
  return forall field: field_t do
    !uses_field(field, post) | bucket(field, post) = bucket(field, header)
  end;
end;

-- ---------------------------------------------------------------- ring arithmetic
function slice_of(slot: slot_t): slice_t;
begin
  return slot % SLICES;
end;

function local_of(slot: slot_t): local_t;
begin
  return slot / SLICES;
end;

function slot_of(slice: slice_t; index: local_t): slot_t;
begin
  return index * SLICES + slice;
end;

function age_of(slot: slot_t; base: slot_t): 0..CAPACITY-1;
begin
  return (slot + CAPACITY - base) % CAPACITY;
end;

function distance(later: ptr_t; earlier: ptr_t): 0..2*CAPACITY-1;
begin
  return (later + 2 * CAPACITY - earlier) % (2 * CAPACITY);
end;

-- ---------------------------------------------------------------- entry status
function allocation_base(): ptr_t;
begin
  if replay_count > 0 then
    return replay[0].head;
  else
    return head;
  end;
end;

function free_slots(): 0..CAPACITY;
begin
  return CAPACITY - distance(tail, allocation_base());
end;

function posts_queued(): 0..INGRESS_DEPTH;
var count: 0..INGRESS_DEPTH;
begin
  count := 0;
  for i: 0..INGRESS_DEPTH-1 do
    if i < ingress_count then
      if ingress[i].post then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function header_ready(): boolean;
begin
  return ingress_count - posts_queued() < HEADER_PLACES;
end;

-- A post is taken only with a slot reserved for it, and not while the
-- post hash unit hashes a moved receive.
function post_ready(): boolean;
begin
  return posts_queued() < POST_PLACES & free_slots() > posts_queued() & move_phase != MOVE_READ;
end;

-- ---------------------------------------------------------------- compaction status
function compaction_wanted(): boolean;
begin
  return post_waiting & free_slots() <= posts_queued();
end;

-- No header that can hit the held move's source is between issue and
-- cycle 11 or waiting for reissue.
function pipeline_quiet(): boolean;
var quiet: boolean;
begin
  quiet := true;
  for i: replay_index_t do
    if i < replay_count then
      if buckets_match(replay[i].keys, move_keys) then
        quiet := false;
      end;
    end;
  end;

  -- a header resolved with no match keeps no keys and does nothing more
  for index: index_t do
    if pipe[index].kind = HEADER then
      if !isundefined(pipe[index].keys.tag) then
        if buckets_match(pipe[index].keys, move_keys) then
          quiet := false;
        end;
      end;
    end;
  end;
  return quiet;
end;

function slot_before_tail_free(): boolean;
begin
  return distance(tail, head) >= 2 & !allocated[(tail + 2 * CAPACITY - 1) % CAPACITY];
end;

-- While a post waits for a slot, the tail steps back in an odd cycle over a
-- free slot, provided no header waits for its result.
function tail_can_step_back(): boolean;
begin
  return compaction_wanted() & replay_count = 0 & slot_before_tail_free();
end;

-- While a post waits for a slot and the unit can step the tail or has a
-- move in flight, new headers wait. While it holds a move that has not
-- issued, only headers that can hit the source wait. One header is let
-- through in the issue slot right after each move or step of the tail, and
-- headers flow during a scan and while no move is found.
function header_held(): boolean;
begin
  if header_turn | !compaction_wanted() then
    return false;
  end;
  if slot_before_tail_free() then
    return true;
  end;
  if move_phase = MOVE_SCANNED | move_phase = MOVE_READ | move_phase = MOVE_HASHED then
    return buckets_match(ingress[0].keys, move_keys);
  end;
  return move_phase = MOVE_FLIGHT | move_phase = MOVE_RELEASED;
end;

-- A held move or a chain waiting for its next move is dropped, because a
-- tail step or a pause in compaction lets later posts into its free run.
procedure drop_held_move();
begin
  if move_phase = MOVE_SCANNING | move_phase = MOVE_SCANNED | move_phase = MOVE_RELEASED then
    move_phase := MOVE_IDLE;
    undefine move_source;
    undefine move_target;
    undefine move_keys;
  end;
end;

function pipe_empty(): boolean;
begin
  return forall index: index_t do pipe[index].kind = IDLE end;
end;

-- ---------------------------------------------------------------- reference
-- The slot of a post is known at its issue, because the tail steps back
-- over free slots. Posts issue in acceptance order.
procedure accept_post(keys: keys_t; order: 0..INGRESS_DEPTH);
begin
  assert live_count < CAPACITY "post taken with no free slot";
  assert order < POST_PLACES "post queue overflow";
  undefine live_posts[live_count].slot;
  live_posts[live_count].order := order;
  live_posts[live_count].keys := keys;
  live_count := live_count + 1;
end;

procedure place_post(slot: slot_t);
var placed: boolean;
begin
  assert forall i: slot_t do
    i >= live_count | isundefined(live_posts[i].slot) | live_posts[i].slot != slot
  end "post issued into a live slot";
  placed := false;
  for i: slot_t do
    if i < live_count then
      if isundefined(live_posts[i].slot) then
        if live_posts[i].order = 0 then
          assert !placed "two posts issued at once";
          live_posts[i].slot := slot;
          undefine live_posts[i].order;
          placed := true;
        else
          live_posts[i].order := live_posts[i].order - 1;
        end;
      end;
    end;
  end;
  for i: 0..EXPECTED_DEPTH-1 do
    if i < expected_count then
      if expected[i].found then
        if isundefined(expected[i].slot) then
          if expected[i].order = 0 then
            assert !placed "two posts issued at once";
            expected[i].slot := slot;
            undefine expected[i].order;
            placed := true;
          else
            expected[i].order := expected[i].order - 1;
          end;
        end;
      end;
    end;
  end;
  assert placed "issued post unknown to the reference";
end;

-- Every older post in the header's buckets with other keys costs one reissue.
procedure accept_header(keys: keys_t);
var
  hit      : 0..CAPACITY;
  reissues : 0..CAPACITY;
begin
  hit := CAPACITY;
  reissues := 0;
  for i: slot_t do
    if hit = CAPACITY & i < live_count then
      if keys_match(keys, live_posts[i].keys) then
        hit := i;
      elsif buckets_match(keys, live_posts[i].keys) then
        reissues := reissues + 1;
      end;
    end;
  end;

  assert expected_count < EXPECTED_DEPTH "reference queue overflow";
  expected[expected_count].reissues := reissues;
  if hit = CAPACITY then
    expected[expected_count].found := false;
  else
    expected[expected_count].found := true;
    if isundefined(live_posts[hit].slot) then
      undefine expected[expected_count].slot;
      expected[expected_count].order := live_posts[hit].order;
    else
      expected[expected_count].slot := live_posts[hit].slot;
    end;
    for i: slot_t do
      if i >= hit & i + 1 < live_count then
        live_posts[i] := live_posts[i + 1];
      end;
    end;
    live_count := live_count - 1;
    undefine live_posts[live_count];
  end;
  expected_count := expected_count + 1;
end;

-- A move changes where a receive sits, not which receive a header takes.
procedure relocate(source: slot_t; target: slot_t);
begin
  for i: slot_t do
    if i < live_count then
      if !isundefined(live_posts[i].slot) then
        if live_posts[i].slot = source then
          live_posts[i].slot := target;
        end;
      end;
    end;
  end;
  for i: 0..EXPECTED_DEPTH-1 do
    if i < expected_count then
      if expected[i].found then
        if !isundefined(expected[i].slot) then
          if expected[i].slot = source then
            expected[i].slot := target;
          end;
        end;
      end;
    end;
  end;
end;

procedure check_result(found: boolean; slot: slot_t);
begin
  assert expected_count > 0 "result for no header";
  assert expected[0].found = found "result status differs from the reference";
  if found then
    assert expected[0].slot = slot "matched a post other than the oldest";
  end;
  assert expected[0].reissues = replay[0].reissues "reissue count differs from the reference";
  for i: 0..EXPECTED_DEPTH-2 do
    expected[i] := expected[i + 1];
  end;
  undefine expected[EXPECTED_DEPTH - 1];
  expected_count := expected_count - 1;
end;

-- ---------------------------------------------------------------- slice, cycle 5
procedure lookup(var request: request_t; current_epoch: epoch_t);
var
  row    : rows_t;
  slot   : slot_t;
  masked : boolean;
begin
  for slice: slice_t do
    for field: field_t do
      row[field] := sram[slice][field][request.buckets[field]];
      request.hold[slice][field] := row[field];
    end;

    -- post bypass, issued 2, 4 and 6 cycles earlier
    for index := CYCLE_7 to CYCLE_11 do
      if pipe[index].kind = POST | pipe[index].kind = MOVE then
        if slice_of(pipe[index].slot) = slice then
          for field: field_t do
            if uses_field(field, pipe[index].keys) then
              if pipe[index].buckets[field] = request.buckets[field] then
                row[field][local_of(pipe[index].slot)] := true;
              end;
            end;
          end;
        end;
      end;
    end;

    -- match vector
    for index: local_t do
      slot := slot_of(slice, index);
      if valid[slot] then
        masked := false;
        if reservation[slice].valid then
          masked := reservation[slice].index = index & reservation[slice].epoch = current_epoch;
        end;
        request.vector[slice][index] :=
            (row[FIELD_SRC][index] | any_src[slot])
          & (row[FIELD_TAG][index] | any_tag[slot])
          & row[FIELD_CTX][index]
          & !masked;
      else
        request.vector[slice][index] := false;
      end;
    end;
  end;
end;

procedure post_load(var request: request_t);
var slice: slice_t;
begin
  slice := slice_of(request.slot);
  for field: field_t do
    if uses_field(field, request.keys) then
      request.hold[slice][field] := sram[slice][field][request.buckets[field]];
    end;
  end;

  assert !valid[request.slot] "post into a live slot";
  valid[request.slot] := true;
  any_src[request.slot] := request.keys.any_src;
  any_tag[request.slot] := request.keys.any_tag;
end;

-- The target's slice loads and sets like a post, the source's slice loads
-- the same buckets and clears the valid bit in the same cycle.
procedure move_load(var request: request_t);
var
  target_slice : slice_t;
  source_slice : slice_t;
begin
  target_slice := slice_of(request.slot);
  source_slice := slice_of(request.source);
  assert target_slice != source_slice "move within one slice";
  for field: field_t do
    if uses_field(field, request.keys) then
      request.hold[target_slice][field] := sram[target_slice][field][request.buckets[field]];
      request.hold[source_slice][field] := sram[source_slice][field][request.buckets[field]];
    end;
  end;

  assert !valid[request.slot] "move into a live slot";
  assert valid[request.source] "move of a slot that is not live";
  valid[request.slot] := true;
  any_src[request.slot] := request.keys.any_src;
  any_tag[request.slot] := request.keys.any_tag;
  valid[request.source] := false;
end;

-- ---------------------------------------------------------------- slice, cycle 6
procedure find(var request: request_t);
var
  start_slot : slot_t;
  first      : local_t;
  index      : local_t;
begin
  start_slot := (request.head + request.start) % CAPACITY;
  for slice: slice_t do
    request.first[slice].valid := false;
    request.second[slice].valid := false;
    first := ((start_slot + SLICES - 1 - slice) / SLICES) % SLOTS_PER_SLICE;
    for step := 0 to SLOTS_PER_SLICE - 1 do
      index := (first + step) % SLOTS_PER_SLICE;
      if request.vector[slice][index] then
        if !request.first[slice].valid then
          request.first[slice].valid := true;
          request.first[slice].index := index;
        elsif !request.second[slice].valid then
          request.second[slice].valid := true;
          request.second[slice].index := index;
        end;
      end;
    end;
  end;
  undefine request.vector;
end;

-- ---------------------------------------------------------------- merge, cycle 7
-- The header one issue slot ahead is in cycle 9 and holds the winner register.
procedure merge(var request: request_t);
var
  previous_found : boolean;
  candidate      : candidate_t;
  slot           : slot_t;
  age            : 0..CAPACITY-1;
begin
  previous_found := false;
  if pipe[CYCLE_9].kind = HEADER then
    previous_found := pipe[CYCLE_9].epoch = request.epoch & pipe[CYCLE_9].found;
  end;

  request.found := false;
  for slice: slice_t do
    candidate := request.first[slice];
    if candidate.valid & previous_found then
      if slot_of(slice, candidate.index) = pipe[CYCLE_9].winner then
        candidate := request.second[slice];
      end;
    end;
    if candidate.valid then
      slot := slot_of(slice, candidate.index);
      age := age_of(slot, request.head);
      if age >= request.start & age < request.limit then
        if !request.found then
          request.found := true;
          request.winner := slot;
        elsif age < age_of(request.winner, request.head) then
          request.winner := slot;
        end;
      end;
    end;
  end;
  undefine request.first;
  undefine request.second;
end;

-- ---------------------------------------------------------------- entry, cycle 9
procedure pop_replay();
begin
  assert replay_count > 0 & reissue_next > 0 "resolved header is not in the replay buffer";
  for i: 0..REPLAY_DEPTH-2 do
    replay[i] := replay[i + 1];
  end;
  undefine replay[REPLAY_DEPTH - 1];
  replay_count := replay_count - 1;
  reissue_next := reissue_next - 1;
end;

procedure verify(var request: request_t; current_epoch: epoch_t);
var entry: keys_t;
begin
  if request.epoch != current_epoch then
    undefine request;
    request.kind := IDLE;
    return;
  end;

  assert replay_count > 0 "header in flight without a replay entry";
  assert replay[0].keys = request.keys
       & replay[0].head % CAPACITY = request.head
       & replay[0].start = request.start
       & replay[0].limit = request.limit
    "header resolved out of issue order";

  if !request.found then
    check_result(false, 0);
    pop_replay();
    undefine request;
    request.kind := HEADER;
    request.outcome := NO_MATCH;
    return;
  end;

  assert allocated[request.winner] "winner is not allocated";
  entry := store[request.winner];
  if keys_match(request.keys, entry) then
    check_result(true, request.winner);
    pop_replay();
    request.outcome := MATCH;
    undefine request.head;
    undefine request.start;
    undefine request.limit;
    for slice: slice_t do
      if slice != slice_of(request.winner) then
        undefine request.hold[slice];
      end;
    end;
  else
    -- hash alias: squash everything in flight and replay from the oldest
    epoch := (epoch + 1) % EPOCHS;
    replay[0].start := age_of(request.winner, request.head) + 1;
    replay[0].reissues := replay[0].reissues + 1;
    reissue_next := 0;
    undefine request;
    request.kind := IDLE;
  end;
end;

-- ---------------------------------------------------------------- slice, cycles 8 and 10
procedure commit(var request: request_t);
var slice: slice_t;
begin
  slice := slice_of(request.winner);
  assert valid[request.winner] "commit of a slot that is not live";
  assert reservation[slice].valid "commit without a reservation";
  assert reservation[slice].index = local_of(request.winner) & reservation[slice].epoch = request.epoch
    "commit of a slot reserved by another header";
  if pipe[CYCLE_8].kind = HEADER then
    if pipe[CYCLE_8].found & pipe[CYCLE_8].epoch = request.epoch then
      assert pipe[CYCLE_8].winner != request.winner "two headers own one slot";
    end;
  end;

  valid[request.winner] := false;
  undefine reservation[slice];
  reservation[slice].valid := false;
end;

procedure reserve(var request: request_t; current_epoch: epoch_t);
var slice: slice_t;
begin
  if request.found & request.epoch = current_epoch then
    slice := slice_of(request.winner);
    reservation[slice].valid := true;
    reservation[slice].index := local_of(request.winner);
    reservation[slice].epoch := request.epoch;
  end;
end;

function next_head(): ptr_t;
begin
  if head != tail then
    if !allocated[head % CAPACITY] then
      return (head + 1) % (2 * CAPACITY);
    end;
  end;
  return head;
end;

-- ---------------------------------------------------------------- compaction scan
-- From the head, find the first free slot c and the first allocated slot
-- after it. The receive before c moves to the last slot of that free run
-- that lies in another slice. A free slot before the tail is left to the
-- tail instead.
procedure scan();
var
  used     : 0..CAPACITY;
  gap      : 0..CAPACITY;
  run_end  : 0..CAPACITY;
  target   : 0..CAPACITY;
begin
  used := distance(tail, head);
  gap := CAPACITY;
  if used >= 2 & allocated[head % CAPACITY] & allocated[(tail + 2 * CAPACITY - 1) % CAPACITY] then
    for age := 1 to CAPACITY - 1 do
      if gap = CAPACITY & age < used then
        if !allocated[(head + age) % CAPACITY] then
          gap := age;
        end;
      end;
    end;
  end;

  if gap = CAPACITY then
    move_phase := MOVE_IDLE;
    undefine move_source;
    undefine move_target;
    return;
  end;

  run_end := used;
  for age := 1 to CAPACITY - 1 do
    if run_end = used & age > gap & age < used then
      if allocated[(head + age) % CAPACITY] then
        run_end := age;
      end;
    end;
  end;

  target := run_end - 1;
  if (target - (gap - 1)) % SLICES = 0 then
    target := target - 1;
  end;
  assert target >= gap "no target in another slice";

  move_phase := MOVE_SCANNING;
  move_source := (head + gap - 1) % CAPACITY;
  move_target := (head + target) % CAPACITY;
end;

-- After a release the next allocated slot below the source follows into the
-- slot before the last target, without a new scan. Where a match has freed
-- the slot below, the chain skips it.
procedure next_move();
var
  found  : boolean;
  source : slot_t;
  target : slot_t;
  offset : 0..CAPACITY;
begin
  found := false;
  offset := age_of(move_source, head % CAPACITY);
  for k := 1 to CAPACITY - 1 do
    if !found & k <= offset then
      if allocated[(move_source + CAPACITY - k) % CAPACITY] then
        found := true;
        source := (move_source + CAPACITY - k) % CAPACITY;
      end;
    end;
  end;
  if !found then
    scan();
    return;
  end;

  target := (move_target + CAPACITY - 1) % CAPACITY;
  if (target + CAPACITY - source) % SLICES = 0 then
    target := (target + CAPACITY - 1) % CAPACITY;
  end;
  assert age_of(target, head % CAPACITY) > age_of(source, head % CAPACITY) "chained move runs backwards";
  if !allocated[target] then
    move_phase := MOVE_SCANNED;
    move_source := source;
    move_target := target;
    move_keys := store[source];
  else
    scan();
  end;
end;

procedure pop_ingress();
begin
  for i: 0..INGRESS_DEPTH-2 do
    ingress[i] := ingress[i + 1];
  end;
  undefine ingress[INGRESS_DEPTH - 1];
  ingress_count := ingress_count - 1;
end;

-- ---------------------------------------------------------------- issue choice
-- Replays first, then the older queue head. A header that cannot issue
-- holds back a younger post.
function issue_choice(): issue_t;
begin
  if reissue_next < replay_count then
    return ISSUE_REPLAY;
  elsif move_phase = MOVE_HASHED then
    return ISSUE_MOVE;
  elsif ingress_count > 0 then
    if ingress[0].post then
      return ISSUE_POST;
    elsif credits > 0 & replay_count < REPLAY_DEPTH & !header_held() then
      return ISSUE_HEADER;
    end;
  end;
  return ISSUE_NONE;
end;

-- The ready flops are loaded at the end of the even cycle, after its issue.
-- The traffic rule skips a header that they would refuse. A refused post
-- stays at the pins until it is taken.
function header_queue_open(): boolean;
begin
  return ingress_count - posts_queued() < HEADER_PLACES | issue_choice() = ISSUE_HEADER;
end;

-- A refused post leaves the engine in the same state whatever its kind, so
-- the traffic rule offers one kind only when the post will be refused.
function post_queue_open(): boolean;
var
  choice : issue_t;
  base   : ptr_t;
  used   : 0..2*CAPACITY;
  queued : 0..INGRESS_DEPTH;
begin
  choice := issue_choice();
  queued := posts_queued();
  if choice = ISSUE_POST then
    queued := queued - 1;
  end;
  if queued >= POST_PLACES then
    return false;
  end;
  if move_phase = MOVE_SCANNED & compaction_wanted() & choice != ISSUE_HEADER
   & !slot_before_tail_free() then
    if pipeline_quiet() then
      if allocated[move_source] & !allocated[move_target]
       & age_of(move_target, head % CAPACITY) < distance(tail, head) then
        return false;
      end;
    end;
  end;
  if replay_count > 0 then
    base := replay[0].head;
  elsif choice = ISSUE_HEADER then
    base := head;
  else
    base := next_head();
  end;
  used := distance(tail, base) + queued;
  if choice = ISSUE_POST then
    used := used + 1;
  end;
  return used < CAPACITY;
end;

-- ---------------------------------------------------------------- shared per cycle
procedure drop_stale_reservations(current_epoch: epoch_t);
begin
  for slice: slice_t do
    if reservation[slice].valid then
      if reservation[slice].epoch != current_epoch then
        undefine reservation[slice];
        reservation[slice].valid := false;
      end;
    end;
  end;
end;

-- The east queue takes every result as it arrives and returns its credit.
procedure move_results(arriving: boolean);
begin
  if arriving then
    assert credits < RESULT_CREDITS "result without a credit";
    credits := credits + 1;
  end;
end;

-- ---------------------------------------------------------------- even cycle
-- Cycles 4, 6, 8 and 10 of the requests in flight, and issue.
procedure even_cycle();
var
  choice        : issue_t;
  current_epoch : epoch_t;
  head_after    : ptr_t;
  entry         : replay_t;
  slot          : slot_t;
  wanted        : boolean;
  quiet         : boolean;
begin
  current_epoch := epoch;
  head_after := next_head();
  wanted := compaction_wanted();
  quiet := false;
  if move_phase = MOVE_SCANNED then
    quiet := pipeline_quiet();
  end;

  -- cycle 6
  if pipe[CYCLE_6].kind = HEADER then
    find(pipe[CYCLE_6]);
  end;

  -- cycles 10 and 8, so that a new reservation wins the register
  drop_stale_reservations(current_epoch);
  if pipe[CYCLE_10].kind = HEADER then
    if pipe[CYCLE_10].outcome = MATCH then
      commit(pipe[CYCLE_10]);
    end;
  end;
  if pipe[CYCLE_8].kind = HEADER then
    reserve(pipe[CYCLE_8], current_epoch);
  end;

  -- issue
  choice := issue_choice();
  if choice = ISSUE_REPLAY then
    entry := replay[reissue_next];
    pipe[0].kind := HEADER;
    pipe[0].keys := entry.keys;
    pipe[0].buckets := hash(entry.keys);
    pipe[0].head := entry.head % CAPACITY;
    pipe[0].start := entry.start;
    pipe[0].limit := entry.limit;
    pipe[0].epoch := current_epoch;
    reissue_next := reissue_next + 1;
  elsif choice = ISSUE_MOVE then
    assert allocated[move_source] & !allocated[move_target] "move issued over an allocated slot";
    assert age_of(move_target, head % CAPACITY) < distance(tail, head) "move issued past the tail";
    allocated[move_target] := true;
    store[move_target] := move_keys;
    relocate(move_source, move_target);
    pipe[0].kind := MOVE;
    pipe[0].keys := move_keys;
    pipe[0].buckets := hash(move_keys);
    pipe[0].slot := move_target;
    pipe[0].source := move_source;
    move_phase := MOVE_FLIGHT;
    undefine move_keys;
  elsif choice = ISSUE_HEADER then
    entry.keys := ingress[0].keys;
    entry.head := head;
    entry.start := 0;
    entry.limit := distance(tail, head);
    entry.reissues := 0;
    replay[replay_count] := entry;
    replay_count := replay_count + 1;
    reissue_next := reissue_next + 1;
    credits := credits - 1;
    pipe[0].kind := HEADER;
    pipe[0].keys := entry.keys;
    pipe[0].buckets := hash(entry.keys);
    pipe[0].head := head % CAPACITY;
    pipe[0].start := 0;
    pipe[0].limit := entry.limit;
    pipe[0].epoch := current_epoch;
    pop_ingress();
  elsif choice = ISSUE_POST then
    slot := tail % CAPACITY;
    assert !allocated[slot] "post issued into an allocated slot";
    assert distance(tail, allocation_base()) < CAPACITY "post issued past the oldest head snapshot";
    allocated[slot] := true;
    store[slot] := ingress[0].keys;
    place_post(slot);
    tail := (tail + 1) % (2 * CAPACITY);
    pipe[0].kind := POST;
    pipe[0].keys := ingress[0].keys;
    pipe[0].buckets := hash(ingress[0].keys);
    pipe[0].slot := slot;
    pop_ingress();
  end;

  -- one let-through slot after a move or a tail step
  header_turn := choice = ISSUE_MOVE;

  -- compaction: scan, or the store read of the source once no header is in flight
  if !wanted then
    drop_held_move();
  end;
  if move_phase = MOVE_SCANNING then
    if allocated[move_source] then
      move_phase := MOVE_SCANNED;
      move_keys := store[move_source];
    else
      move_phase := MOVE_IDLE;
      undefine move_source;
      undefine move_target;
    end;
  elsif move_phase = MOVE_SCANNED & wanted then
    if quiet & choice != ISSUE_HEADER & !slot_before_tail_free() then
      if allocated[move_source] & !allocated[move_target]
       & age_of(move_target, head % CAPACITY) < distance(tail, head) then
        move_phase := MOVE_READ;
        move_keys := store[move_source];
      else
        scan();
      end;
    end;
  elsif wanted & move_phase = MOVE_RELEASED then
    next_move();
  elsif wanted & move_phase = MOVE_IDLE then
    scan();
  end;

  head := head_after;
end;

-- ---------------------------------------------------------------- odd cycle
-- Cycles 3, 5, 7, 9 and 11 of the requests in flight, and the pins.
procedure odd_cycle(header_in: header_input_t; post_in: post_input_t; follow: boolean;
                    header_open: boolean; post_open: boolean);
var
  current_epoch : epoch_t;
  head_after    : ptr_t;
  writing       : array [slice_t] of array [field_t] of boolean;
  write_bucket  : array [slice_t] of array [field_t] of bucket_t;
  write_row     : array [slice_t] of rows_t;
  write_slice   : slice_t;
  source_slice  : slice_t;
  keys          : keys_t;
  slot          : slot_t;
  arriving      : boolean;
  step_back     : boolean;
  header_taken  : boolean;
  post_taken    : boolean;
begin
  current_epoch := epoch;
  head_after := next_head();
  step_back := tail_can_step_back();

  -- table write presented in cycle 11
  for slice: slice_t do
    for field: field_t do
      writing[slice][field] := false;
    end;
  end;
  if pipe[CYCLE_11].kind = POST | pipe[CYCLE_11].kind = MOVE then
    write_slice := slice_of(pipe[CYCLE_11].slot);
    for field: field_t do
      if uses_field(field, pipe[CYCLE_11].keys) then
        writing[write_slice][field] := true;
        write_bucket[write_slice][field] := pipe[CYCLE_11].buckets[field];
        write_row[write_slice][field] := pipe[CYCLE_11].hold[write_slice][field];
        write_row[write_slice][field][local_of(pipe[CYCLE_11].slot)] := true;
      end;
    end;
  elsif pipe[CYCLE_11].kind = HEADER then
    if pipe[CYCLE_11].outcome = MATCH then
      slot := pipe[CYCLE_11].winner;
      write_slice := slice_of(slot);
      for field: field_t do
        if field = FIELD_CTX
         | (field = FIELD_SRC & !any_src[slot])
         | (field = FIELD_TAG & !any_tag[slot]) then
          writing[write_slice][field] := true;
          write_bucket[write_slice][field] := pipe[CYCLE_11].buckets[field];
          write_row[write_slice][field] := pipe[CYCLE_11].hold[write_slice][field];
          write_row[write_slice][field][local_of(slot)] := false;
        end;
      end;
    end;
  end;

  -- a move clears its source in the other slice in the same cycle
  if pipe[CYCLE_11].kind = MOVE then
    slot := pipe[CYCLE_11].source;
    source_slice := slice_of(slot);
    for field: field_t do
      if uses_field(field, pipe[CYCLE_11].keys) then
        writing[source_slice][field] := true;
        write_bucket[source_slice][field] := pipe[CYCLE_11].buckets[field];
        write_row[source_slice][field] := pipe[CYCLE_11].hold[source_slice][field];
        write_row[source_slice][field][local_of(slot)] := false;
      end;
    end;
  end;

  -- cycle 5
  if pipe[CYCLE_5].kind = HEADER then
    lookup(pipe[CYCLE_5], current_epoch);
  elsif pipe[CYCLE_5].kind = POST then
    post_load(pipe[CYCLE_5]);
  elsif pipe[CYCLE_5].kind = MOVE then
    move_load(pipe[CYCLE_5]);
  end;

  -- cycle 7
  if pipe[CYCLE_7].kind = HEADER then
    merge(pipe[CYCLE_7]);
  end;

  -- cycle 9
  if pipe[CYCLE_9].kind = HEADER then
    verify(pipe[CYCLE_9], current_epoch);
  end;

  drop_stale_reservations(current_epoch);

  -- cycle 11, the write replaces every held copy of its row, cycle 5 included
  for slice: slice_t do
    for field: field_t do
      if writing[slice][field] then
        sram[slice][field][write_bucket[slice][field]] := write_row[slice][field];
        for index := CYCLE_5 to CYCLE_9 do
          if !isundefined(pipe[index].hold[slice][field][0]) then
            if pipe[index].buckets[field] = write_bucket[slice][field] then
              pipe[index].hold[slice][field] := write_row[slice][field];
            end;
          end;
        end;
      end;
    end;
  end;

  arriving := false;
  if pipe[CYCLE_11].kind = HEADER then
    arriving := true;
    if pipe[CYCLE_11].outcome = MATCH then
      slot := pipe[CYCLE_11].winner;
      allocated[slot] := false;
      undefine store[slot];
      undefine any_src[slot];
      undefine any_tag[slot];
    end;
  elsif pipe[CYCLE_11].kind = MOVE then
    slot := pipe[CYCLE_11].source;
    assert move_phase = MOVE_FLIGHT "move released twice";
    allocated[slot] := false;
    undefine store[slot];
    undefine any_src[slot];
    undefine any_tag[slot];
    move_phase := MOVE_RELEASED;
  end;
  move_results(arriving);

  -- the post hash unit hashes the receive read in the even cycle
  if move_phase = MOVE_READ then
    move_phase := MOVE_HASHED;
  end;

  -- pins, a post first, with ready flops loaded after the even cycle. The
  -- engine reads no post data before the transfer, so the kind of a held
  -- post is chosen when it is taken.
  post_taken := post_in != POST_KINDS & post_open;
  header_taken := header_in != HEADER_KINDS & header_open;
  if post_taken then
    keys := post_keys(post_in);
    accept_post(keys, posts_queued());
    ingress[ingress_count].post := true;
    ingress[ingress_count].keys := keys;
    ingress_count := ingress_count + 1;
    post_waiting := follow;
  elsif post_in != POST_KINDS then
    post_waiting := true;
  end;
  if header_taken then
    keys := header_keys(header_in);
    accept_header(keys);
    ingress[ingress_count].post := false;
    ingress[ingress_count].keys := keys;
    ingress_count := ingress_count + 1;
  end;

  -- every request moves on two cycles
  for index := CYCLE_11 to 1 by -1 do
    pipe[index] := pipe[index - 1];
  end;
  undefine pipe[0];
  pipe[0].kind := IDLE;
  head := head_after;
  if step_back then
    tail := (tail + 2 * CAPACITY - 1) % (2 * CAPACITY);
    header_turn := true;
    drop_held_move();
  end;
end;

procedure two_cycles(header_in: header_input_t; post_in: post_input_t; follow: boolean);
begin
  even_cycle();
  odd_cycle(header_in, post_in, follow, header_ready(), post_ready());
end;

-- ---------------------------------------------------------------- reset
startstate "reset"
begin
  for slice: slice_t do
    for field: field_t do
      for b: bucket_t do
        for index: local_t do
          sram[slice][field][b][index] := false;
        end;
      end;
    end;
    undefine reservation[slice];
    reservation[slice].valid := false;
  end;
  for slot: slot_t do
    valid[slot] := false;
    undefine any_src[slot];
    undefine any_tag[slot];
    allocated[slot] := false;
    undefine store[slot];
    undefine live_posts[slot];
  end;
  for index: index_t do
    undefine pipe[index];
    pipe[index].kind := IDLE;
  end;
  epoch := 0;
  head := 0;
  tail := 0;
  undefine replay;
  replay_count := 0;
  reissue_next := 0;
  credits := RESULT_CREDITS;
  undefine ingress;
  ingress_count := 0;
  move_phase := MOVE_IDLE;
  undefine move_source;
  undefine move_target;
  undefine move_keys;
  header_turn := false;
  post_waiting := false;
  live_count := 0;
  undefine expected;
  expected_count := 0;
end;

-- ---------------------------------------------------------------- traffic
-- With follow, another post is at the pins in the cycle after this one is
-- taken, so that compaction does not pause between them.
ruleset header_in: header_input_t; post_in: post_input_t; follow: boolean do
  rule "two cycles"
    (header_in = HEADER_KINDS | header_queue_open())
    & (post_in = POST_KINDS | posts_queued() < POST_PLACES | post_waiting | OFFER_WHEN_FULL)
    & (!follow | (BACK_TO_BACK & post_in != POST_KINDS & post_queue_open()))
    & (post_in != POST_KINDS | !post_waiting)
    & (post_in = POST_KINDS | post_in = 0 | post_queue_open())
  ==>
  var open: boolean;
  begin
    open := post_queue_open();
    two_cycles(header_in, post_in, follow);
    assert post_in = POST_KINDS | open = (!post_waiting | follow) "post ready differs from its prediction";
  end;
end;

-- With no new request and every result taken, some header must be answered
-- within the drain limit, and a held post must be taken within the wait
-- limit while fewer receives than the capacity are posted. Checked from
-- every state, this answers every header and takes every post.
rule "drain"
  expected_count > 0 | (post_waiting & live_count < CAPACITY)
==>
var
  cycles      : 0..CHECK_CYCLES;
  waiting     : 0..EXPECTED_DEPTH;
  answered    : boolean;
  post_check  : boolean;
begin
  cycles := 0;
  waiting := expected_count;
  answered := waiting = 0;
  post_check := post_waiting & live_count < CAPACITY;
  while (!answered | (post_check & post_waiting)) & cycles < CHECK_CYCLES do
    if post_waiting then
      two_cycles(HEADER_KINDS, 0, false);
    else
      two_cycles(HEADER_KINDS, POST_KINDS, false);
    end;
    cycles := cycles + 2;
    if !answered & expected_count < waiting then
      answered := true;
    end;
    assert answered | cycles < DRAIN_CYCLES "no header answered within the drain limit";
    assert !(post_check & post_waiting & cycles >= WAIT_CYCLES) "post waited past the bound";
  end;
end;

-- ---------------------------------------------------------------- properties
invariant "tables hold exactly the live posts once writes settle"
  pipe_empty() ->
  forall slice: slice_t do forall field: field_t do forall b: bucket_t do forall index: local_t do
    sram[slice][field][b][index]
      = (valid[slot_of(slice, index)]
         & uses_field(field, store[slot_of(slice, index)])
         & bucket(field, store[slot_of(slice, index)]) = b)
  end end end end;

invariant "live slots agree with the reference once writes settle"
  (pipe_empty() & ingress_count = 0 & expected_count = 0) ->
  forall slot: slot_t do
    valid[slot] = allocated[slot]
    & valid[slot] = (exists i: slot_t do i < live_count & live_posts[i].slot = slot end)
  end;

invariant "live posts keep their keys"
  forall i: slot_t do
    i < live_count ->
      isundefined(live_posts[i].slot)
      | (allocated[live_posts[i].slot] & store[live_posts[i].slot] = live_posts[i].keys)
  end;

invariant "ring pointers stay within capacity"
  distance(tail, head) <= CAPACITY
  & distance(head, allocation_base()) <= CAPACITY
  & distance(tail, allocation_base()) <= CAPACITY;

invariant "a valid slot is allocated"
  forall slot: slot_t do valid[slot] -> allocated[slot] end;

invariant "live receives keep their acceptance order in the ring"
  forall i: slot_t do forall j: slot_t do
    (i < j & j < live_count & !isundefined(live_posts[j].slot))
    -> (live_posts[i].slot != live_posts[j].slot
        & age_of(live_posts[i].slot, head % CAPACITY) < age_of(live_posts[j].slot, head % CAPACITY))
  end end;
