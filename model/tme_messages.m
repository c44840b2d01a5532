-- ============================================================================
-- tme_messages.m
-- Message model of issue, lookup, verify and replay
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  CAPACITY        : 4;
  INGRESS_DEPTH   : 2;
  REPLAY_DEPTH    : 2;
  RESULT_CREDITS  : 2;
  EPOCHS          : 2;
  CHANNEL_DEPTH   : 2;
  POST_KINDS      : 2;
  -- The reference has room beyond the ring, so that a post taken without a
  -- slot ends in a hang that the check reports, not in an overflow here.
  LIVE_LIMIT      : 6;
  EXPECTED_DEPTH  : 4;

type
  slot_t         : 0..CAPACITY-1;
  ptr_t          : 0..2*CAPACITY-1;
  age_t          : 0..CAPACITY;
  epoch_t        : 0..EPOCHS-1;
  post_kind_t    : 0..POST_KINDS-1;
  channel_t      : 0..CHANNEL_DEPTH-1;
  channel_count  : 0..CHANNEL_DEPTH;
  replay_index_t : 0..REPLAY_DEPTH-1;
  replay_count_t : 0..REPLAY_DEPTH;
  live_index_t   : 0..LIVE_LIMIT-1;

  -- Every header carries key 1. Post key 1 matches it and key 2 aliases it.
  key_t          : 1..2;

  request_t : record
    post : boolean;
    key  : key_t;
  end;

  command_t : record
    post  : boolean;
    key   : key_t;
    slot  : slot_t;
    head  : slot_t;
    start : age_t;
    limit : age_t;
    epoch : epoch_t;
    waits : channel_count;
  end;

  winner_t : record
    found : boolean;
    slot  : slot_t;
    head  : slot_t;
    start : age_t;
    limit : age_t;
    epoch : epoch_t;
  end;

  notice_kind_t : enum { COMMIT, EPOCH };

  notice_t : record
    kind  : notice_kind_t;
    slot  : slot_t;
    epoch : epoch_t;
  end;

  replay_t : record
    head     : ptr_t;
    start    : age_t;
    limit    : age_t;
    reissues : 0..LIVE_LIMIT;
  end;

  reservation_t : record
    valid : boolean;
    epoch : epoch_t;
  end;

  live_post_t : record
    slot : slot_t;
    key  : key_t;
  end;

  expected_t : record
    found    : boolean;
    slot     : slot_t;
    reissues : 0..LIVE_LIMIT;
  end;

-- ---------------------------------------------------------------- state
var
  -- entry
  ingress        : array [0..INGRESS_DEPTH-1] of request_t;
  ingress_count  : 0..INGRESS_DEPTH;
  epoch          : epoch_t;
  head           : ptr_t;
  tail           : ptr_t;
  allocated      : array [slot_t] of boolean;
  store          : array [slot_t] of key_t;
  replay         : array [replay_index_t] of replay_t;
  replay_count   : replay_count_t;
  reissue_next   : replay_count_t;
  credits        : 0..RESULT_CREDITS;

  -- entry to slices, slices to entry
  commands       : array [channel_t] of command_t;
  command_count  : channel_count;
  winners        : array [channel_t] of winner_t;
  winner_count   : channel_count;
  notices        : array [channel_t] of notice_t;
  notice_count   : channel_count;

  -- slices
  slice_epoch    : epoch_t;
  valid          : array [slot_t] of boolean;
  reserved       : array [slot_t] of reservation_t;

  -- east result queue and credit return
  east_count     : 0..RESULT_CREDITS;
  returning      : 0..RESULT_CREDITS;

  -- reference in acceptance order
  live_posts     : array [live_index_t] of live_post_t;
  live_count     : 0..LIVE_LIMIT;
  next_slot      : slot_t;
  expected       : array [0..EXPECTED_DEPTH-1] of expected_t;
  expected_count : 0..EXPECTED_DEPTH;

-- ---------------------------------------------------------------- ring arithmetic
function age_of(slot: slot_t; base: slot_t): 0..CAPACITY-1;
begin
  return (slot + CAPACITY - base) % CAPACITY;
end;

function distance(later: ptr_t; earlier: ptr_t): 0..2*CAPACITY-1;
begin
  return (later + 2 * CAPACITY - earlier) % (2 * CAPACITY);
end;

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

function posts_waiting(): 0..INGRESS_DEPTH;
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

-- ---------------------------------------------------------------- reference
procedure accept_post(key: key_t);
begin
  assert live_count < CAPACITY "post taken with no free slot";
  assert forall i: live_index_t do i >= live_count | live_posts[i].slot != next_slot end
    "post taken into a live slot";
  live_posts[live_count].slot := next_slot;
  live_posts[live_count].key := key;
  live_count := live_count + 1;
  next_slot := (next_slot + 1) % CAPACITY;
end;

-- Every older post with the other key costs one reissue.
procedure accept_header();
var
  hit      : 0..LIVE_LIMIT;
  reissues : 0..LIVE_LIMIT;
begin
  hit := LIVE_LIMIT;
  reissues := 0;
  for i: live_index_t do
    if hit = LIVE_LIMIT & i < live_count then
      if live_posts[i].key = 1 then
        hit := i;
      else
        reissues := reissues + 1;
      end;
    end;
  end;

  assert expected_count < EXPECTED_DEPTH "reference queue overflow";
  expected[expected_count].reissues := reissues;
  if hit = LIVE_LIMIT then
    expected[expected_count].found := false;
  else
    expected[expected_count].found := true;
    expected[expected_count].slot := live_posts[hit].slot;
    for i: live_index_t do
      if i >= hit & i + 1 < live_count then
        live_posts[i] := live_posts[i + 1];
      end;
    end;
    live_count := live_count - 1;
    undefine live_posts[live_count];
  end;
  expected_count := expected_count + 1;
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

-- ---------------------------------------------------------------- channels
procedure send_command(command: command_t);
begin
  assert command_count < CHANNEL_DEPTH "command channel overflow";
  commands[command_count] := command;
  commands[command_count].waits := notice_count;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for i: 0..CHANNEL_DEPTH-2 do
    commands[i] := commands[i + 1];
  end;
  undefine commands[CHANNEL_DEPTH - 1];
  command_count := command_count - 1;
end;

procedure send_winner(winner: winner_t);
begin
  assert winner_count < CHANNEL_DEPTH "winner channel overflow";
  winners[winner_count] := winner;
  winner_count := winner_count + 1;
end;

procedure pop_winner();
begin
  for i: 0..CHANNEL_DEPTH-2 do
    winners[i] := winners[i + 1];
  end;
  undefine winners[CHANNEL_DEPTH - 1];
  winner_count := winner_count - 1;
end;

procedure send_notice(kind: notice_kind_t; slot: slot_t; new_epoch: epoch_t);
begin
  assert notice_count < CHANNEL_DEPTH "notice channel overflow";
  notices[notice_count].kind := kind;
  if kind = COMMIT then
    notices[notice_count].slot := slot;
  end;
  notices[notice_count].epoch := new_epoch;
  notice_count := notice_count + 1;
end;

-- A notice reaches the slices before any command issued after it.
procedure pop_notice();
begin
  for i: 0..CHANNEL_DEPTH-2 do
    notices[i] := notices[i + 1];
  end;
  undefine notices[CHANNEL_DEPTH - 1];
  notice_count := notice_count - 1;
  for i: channel_t do
    if i < command_count then
      if commands[i].waits > 0 then
        commands[i].waits := commands[i].waits - 1;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------- entry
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

procedure pop_ingress();
begin
  for i: 0..INGRESS_DEPTH-2 do
    ingress[i] := ingress[i + 1];
  end;
  undefine ingress[INGRESS_DEPTH - 1];
  ingress_count := ingress_count - 1;
end;

function issue_ready(): boolean;
begin
  if command_count = CHANNEL_DEPTH then
    return false;
  elsif reissue_next < replay_count then
    return true;
  elsif ingress_count = 0 then
    return false;
  elsif ingress[0].post then
    return true;
  else
    return credits > 0 & replay_count < REPLAY_DEPTH;
  end;
end;

procedure issue();
var
  command : command_t;
  entry   : replay_t;
  slot    : slot_t;
begin
  if reissue_next < replay_count then
    entry := replay[reissue_next];
    command.post := false;
    command.key := 1;
    command.head := entry.head % CAPACITY;
    command.start := entry.start;
    command.limit := entry.limit;
    command.epoch := epoch;
    reissue_next := reissue_next + 1;
  elsif ingress[0].post then
    slot := tail % CAPACITY;
    assert !allocated[slot] "post issued into an allocated slot";
    assert distance(tail, allocation_base()) < CAPACITY "post issued past the oldest head snapshot";
    allocated[slot] := true;
    store[slot] := ingress[0].key;
    tail := (tail + 1) % (2 * CAPACITY);
    command.post := true;
    command.key := ingress[0].key;
    command.slot := slot;
    pop_ingress();
  else
    entry.head := head;
    entry.start := 0;
    entry.limit := distance(tail, head);
    entry.reissues := 0;
    replay[replay_count] := entry;
    replay_count := replay_count + 1;
    reissue_next := reissue_next + 1;
    credits := credits - 1;
    command.post := false;
    command.key := 1;
    command.head := head % CAPACITY;
    command.start := 0;
    command.limit := entry.limit;
    command.epoch := epoch;
    pop_ingress();
  end;
  send_command(command);
end;

-- Verify in issue order. A winner of an older epoch was squashed.
procedure verify(winner: winner_t);
begin
  if winner.epoch != epoch then
    return;
  end;

  if replay_count = 0 then
    error "winner for no header in flight";
  end;
  if replay[0].head % CAPACITY != winner.head
   | replay[0].start != winner.start
   | replay[0].limit != winner.limit then
    error "winner for a header other than the oldest";
  end;

  if !winner.found then
    check_result(false, 0);
    pop_replay();
    assert east_count < RESULT_CREDITS "result without a place";
    east_count := east_count + 1;
  elsif store[winner.slot] = 1 then
    check_result(true, winner.slot);
    pop_replay();
    assert east_count < RESULT_CREDITS "result without a place";
    east_count := east_count + 1;
    send_notice(COMMIT, winner.slot, epoch);
  else
    epoch := (epoch + 1) % EPOCHS;
    replay[0].start := age_of(winner.slot, winner.head) + 1;
    replay[0].reissues := replay[0].reissues + 1;
    reissue_next := 0;
    send_notice(EPOCH, 0, epoch);
  end;
end;

-- ---------------------------------------------------------------- slices and merge
-- A winner still on its way to its slice is skipped by the merge.
procedure lookup(command: command_t);
var
  winner  : winner_t;
  age     : 0..CAPACITY-1;
  pending : boolean;
begin
  if command.post then
    if valid[command.slot] then
      error "post to a live slot";
    end;
    valid[command.slot] := true;
    return;
  end;

  winner.found := false;
  for slot: slot_t do
    age := age_of(slot, command.head);
    pending := exists i: channel_t do
      i < winner_count & winners[i].found & winners[i].slot = slot & winners[i].epoch = command.epoch
    end;
    if valid[slot] & !pending & age >= command.start & age < command.limit then
      if !(reserved[slot].valid & reserved[slot].epoch = slice_epoch) then
        if !winner.found then
          winner.found := true;
          winner.slot := slot;
        elsif age < age_of(winner.slot, command.head) then
          winner.slot := slot;
        end;
      end;
    end;
  end;
  winner.head := command.head;
  winner.start := command.start;
  winner.limit := command.limit;
  winner.epoch := command.epoch;
  send_winner(winner);
end;

procedure reserve(winner: winner_t);
begin
  if winner.found & winner.epoch = slice_epoch then
    if !valid[winner.slot] then
      error "reservation of a slot that is not live";
    end;
    if reserved[winner.slot].valid then
      error "reservation of a slot reserved by another header";
    end;
    reserved[winner.slot].valid := true;
    reserved[winner.slot].epoch := winner.epoch;
  end;
end;

-- The commit's table write frees the slot in the allocation bitmap.
procedure take_notice(notice: notice_t);
begin
  if notice.kind = EPOCH then
    slice_epoch := notice.epoch;
    for slot: slot_t do
      if reserved[slot].valid & reserved[slot].epoch != slice_epoch then
        undefine reserved[slot];
        reserved[slot].valid := false;
      end;
    end;
    return;
  end;

  if !valid[notice.slot] then
    error "commit of a slot that is not live";
  end;
  if !reserved[notice.slot].valid then
    error "commit of a slot that is not reserved";
  end;
  if reserved[notice.slot].epoch != notice.epoch then
    error "commit of a slot reserved in another epoch";
  end;
  valid[notice.slot] := false;
  undefine reserved[notice.slot];
  reserved[notice.slot].valid := false;
  allocated[notice.slot] := false;
  undefine store[notice.slot];
end;

-- ---------------------------------------------------------------- reset
startstate "reset"
begin
  undefine ingress;
  ingress_count := 0;
  epoch := 0;
  head := 0;
  tail := 0;
  for slot: slot_t do
    allocated[slot] := false;
    undefine store[slot];
    valid[slot] := false;
    undefine reserved[slot];
    reserved[slot].valid := false;
  end;
  undefine replay;
  replay_count := 0;
  reissue_next := 0;
  credits := RESULT_CREDITS;
  undefine commands;
  command_count := 0;
  undefine winners;
  winner_count := 0;
  undefine notices;
  notice_count := 0;
  slice_epoch := 0;
  east_count := 0;
  returning := 0;
  undefine live_posts;
  live_count := 0;
  next_slot := 0;
  undefine expected;
  expected_count := 0;
end;

-- ---------------------------------------------------------------- pins
rule "header accepted"
  ingress_count < INGRESS_DEPTH
==>
begin
  accept_header();
  ingress[ingress_count].post := false;
  ingress[ingress_count].key := 1;
  ingress_count := ingress_count + 1;
end;

-- A post is taken only with a slot reserved for it.
ruleset kind: post_kind_t do
  rule "post accepted"
    ingress_count < INGRESS_DEPTH & posts_waiting() < free_slots()
  ==>
  begin
    accept_post(kind + 1);
    ingress[ingress_count].post := true;
    ingress[ingress_count].key := kind + 1;
    ingress_count := ingress_count + 1;
  end;
end;

rule "result taken"
  east_count > 0
==>
begin
  east_count := east_count - 1;
  returning := returning + 1;
end;

-- ---------------------------------------------------------------- entry
rule "issue"
  issue_ready()
==>
begin
  issue();
end;

rule "credit returned"
  returning > 0
==>
begin
  returning := returning - 1;
  credits := credits + 1;
end;

rule "head advances"
  head != tail & !allocated[head % CAPACITY]
==>
begin
  head := (head + 1) % (2 * CAPACITY);
end;

-- ---------------------------------------------------------------- slices
rule "command reaches the slices"
  command_count > 0 & commands[0].waits = 0 & winner_count < CHANNEL_DEPTH
==>
var command: command_t;
begin
  command := commands[0];
  pop_command();
  lookup(command);
end;

-- The slice registers the reservation in the cycle the entry reads the winner.
rule "winner reaches its slice and the entry"
  winner_count > 0 & notice_count < CHANNEL_DEPTH
==>
var winner: winner_t;
begin
  winner := winners[0];
  pop_winner();
  reserve(winner);
  verify(winner);
end;

rule "notice reaches the slices"
  notice_count > 0
==>
var notice: notice_t;
begin
  notice := notices[0];
  pop_notice();
  take_notice(notice);
end;

-- ---------------------------------------------------------------- properties
invariant "a slot holds at most one live post"
  forall slot: slot_t do
    valid[slot] -> allocated[slot]
  end;

invariant "live posts keep their keys"
  forall i: live_index_t do
    i < live_count ->
      (allocated[live_posts[i].slot] & store[live_posts[i].slot] = live_posts[i].key)
      | exists j: 0..INGRESS_DEPTH-1 do j < ingress_count & ingress[j].post end
  end;

invariant "live slots agree with the reference once all is answered"
  (expected_count = 0 & ingress_count = 0 & command_count = 0 & notice_count = 0) ->
  forall slot: slot_t do
    valid[slot] = allocated[slot]
    & valid[slot] = (exists i: live_index_t do i < live_count & live_posts[i].slot = slot end)
  end;

invariant "ring pointers stay within capacity"
  distance(tail, head) <= CAPACITY
  & distance(head, allocation_base()) <= CAPACITY
  & distance(tail, allocation_base()) <= CAPACITY;

invariant "every credit is held once"
  credits + replay_count + east_count + returning = RESULT_CREDITS;

liveness "every accepted header is answered"
  expected_count = 0;
