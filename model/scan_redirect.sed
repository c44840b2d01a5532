# ============================================================================
# model/scan_redirect.sed
# Pipeline model with a stepped scan and the redirect on release
# ============================================================================

# ---------------------------------------------------------------- size
s/^  RESULT_CREDITS  : 2;$/  RESULT_CREDITS  : 1;/
s/^  POST_KINDS      : 4;$/  POST_KINDS      : 2;/

# ---------------------------------------------------------------- scan state
s/^  header_turn   : boolean;$/  header_turn   : boolean;\
  scan_age      : 0..CAPACITY;\
  scan_gap      : 0..CAPACITY;/
s/^  header_turn := false;$/  header_turn := false;\
  scan_age := 0;\
  scan_gap := 0;/

# ---------------------------------------------------------------- drop
/^procedure drop_held_move();$/,/^begin$/s/^begin$/begin\
  scan_age := 0;\
  scan_gap := 0;/

# ---------------------------------------------------------------- stepped scan
s/^-- From the head, find the first free slot c and the first allocated slot$/-- One age a step from the head, find the first free slot c and the first/
s/^-- after it. The receive before c moves to the last slot of that free run$/-- allocated slot after it. The receive before c moves to the last slot of/
s/^-- that lies in another slice. A free slot before the tail is left to the$/-- that free run that lies in another slice. A free slot before the tail is/
s/^-- tail instead.$/-- left to the tail instead. A scan that reaches the tail starts again./
/^procedure scan();$/,/^end;$/c\
procedure scan();\
var\
  used   : 0..CAPACITY;\
  slot   : slot_t;\
  target : 0..CAPACITY;\
begin\
  used := distance(tail, head);\
  move_phase := MOVE_IDLE;\
  undefine move_source;\
  undefine move_target;\
  if !(used >= 2 & allocated[head % CAPACITY] & allocated[(tail + 2 * CAPACITY - 1) % CAPACITY]) then\
    scan_age := 0;\
    scan_gap := 0;\
    return;\
  end;\
  if scan_age = 0 | scan_age >= used then\
    scan_age := 1;\
    scan_gap := 0;\
  end;\
\
  slot := (head + scan_age) % CAPACITY;\
  if scan_gap = 0 then\
    if !allocated[slot] then\
      scan_gap := scan_age;\
    end;\
  elsif allocated[slot] then\
    target := scan_age - 1;\
    if (target - (scan_gap - 1)) % SLICES = 0 then\
      target := target - 1;\
    end;\
    assert target >= scan_gap "no target in another slice";\
    move_phase := MOVE_SCANNING;\
    move_source := (head + scan_gap - 1) % CAPACITY;\
    move_target := (head + target) % CAPACITY;\
    scan_age := 0;\
    scan_gap := 0;\
    return;\
  end;\
  scan_age := scan_age + 1;\
end;\
\
-- A release of a slot that the scan has already read, and that lies before\
-- any free slot it has found, holds the move of the receive just before it\
-- into it, as a scan would.\
procedure redirect_on_release(slot: slot_t);\
var age: 0..CAPACITY-1;\
begin\
  if scan_age > 0 & move_phase = MOVE_IDLE & compaction_wanted() & !slot_before_tail_free() then\
    age := age_of(slot, head % CAPACITY);\
    if age > 0 & age < scan_age & (scan_gap = 0 | age < scan_gap) then\
      move_phase := MOVE_SCANNING;\
      move_source := (slot + CAPACITY - 1) % CAPACITY;\
      move_target := slot;\
      scan_age := 0;\
      scan_gap := 0;\
    end;\
  end;\
end;\
\
-- A match of a held move's source leaves its target free, so the nearest\
-- allocated slot below the source takes the move, as in a chain. With no\
-- such slot the head is free and the unit waits.\
procedure continue_below(slot: slot_t);\
var\
  found  : boolean;\
  source : slot_t;\
  offset : 0..CAPACITY;\
begin\
  if (move_phase = MOVE_SCANNING | move_phase = MOVE_SCANNED) & slot = move_source then\
    found := false;\
    offset := age_of(move_source, head % CAPACITY);\
    for k := 1 to CAPACITY - 1 do\
      if !found & k <= offset then\
        if allocated[(move_source + CAPACITY - k) % CAPACITY] then\
          found := true;\
          source := (move_source + CAPACITY - k) % CAPACITY;\
        end;\
      end;\
    end;\
    if found then\
      move_phase := MOVE_SCANNING;\
      move_source := source;\
      undefine move_keys;\
    else\
      move_phase := MOVE_IDLE;\
      undefine move_source;\
      undefine move_target;\
      undefine move_keys;\
    end;\
  end;\
end;

# ---------------------------------------------------------------- release of a commit
s/^      allocated\[slot\] := false;$/      allocated[slot] := false;\
      continue_below(slot);\
      redirect_on_release(slot);/
