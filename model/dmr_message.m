-- Message model of the parser's slot table, the lanes' sequence compare and the media.

const
  -- SIZES
  NUM_SLOTS: 4;
  R: 1;                          -- reorder bound
  M: 16;                         -- sequence modulus
  HALF: M / 2;
  AGE_CLOSE: HALF - 2 * R;
  PAGES: 2;
  LINES: 2;
  FULL: 3;                       -- every modelled line, 2^LINES - 1
  WHOLE_PAGE: true;              -- the modelled lines are the whole page
  AGE_CAP: 2 * M;                -- bound on ghost ages

  -- ENVIRONMENT
  USE_IDLE: true;
  USE_FLUSH: true;
  USE_REPLAY: true;
  USE_MALFORMED: true;
  LINK_LATE: false;              -- the link may resend a frame it has given up

  -- PLANTED FAULTS AND VARIANTS
  FAULT_FLUSH_ELIGIBLE: false;
  FAULT_UNFROZEN: false;
  FAULT_NO_AGE_CLOSE: false;
  FAULT_NO_SETTLED_CLOSE: false;
  FAULT_NO_RESERVE: false;
  FAULT_HAND_OVER_BUSY: false;
  MATCH_BEFORE_AGE: false;
  MATCH_ELIGIBLE: false;         -- merge into closed slots already eligible

type
  slot_t: 0..NUM_SLOTS - 1;
  count_t: 0..NUM_SLOTS;
  seq_t: 0..M - 1;
  page_t: scalarset(PAGES);
  line_t: 0..LINES - 1;
  mask_t: 0..FULL;
  age_t: 0..AGE_CAP;
  offset_t: 0..R;
  slot_state_t: enum { FREE, OPEN, CLOSED, HANDED };
  frame_state_t: enum { SENT };

  entry_t: record
    written: boolean;
    seq: seq_t;
    age: age_t;                  -- ghost
  end;

  slot_rec_t: record
    state: slot_state_t;
    page: page_t;
    mask: mask_t;
    open_seq: seq_t;
    last_seq: seq_t;
    eligible: boolean;
    lane: array [line_t] of entry_t;
  end;

  frame_t: record
    state: frame_state_t;
    page: page_t;
    mask: mask_t;
  end;

  current_t: record
    page: page_t;
    seq: seq_t;
    age: age_t;                  -- ghost
    rest: mask_t;                -- lines not yet dispatched
    slot: slot_t;
    waiting: boolean;
  end;

var
  -- PARSER
  slot: array [slot_t] of slot_rec_t;
  order: array [slot_t] of slot_t;   -- close order, handed slots at the head
  order_len: count_t;
  newest: seq_t;
  busy: boolean;
  cur: current_t;
  flush_pending: boolean;
  hand_lag: boolean;                 -- a header passed a possible hand-over

  -- LINK
  stopped: boolean;                  -- the link sends nothing more
  window: array [offset_t] of frame_t;
  late: frame_t;

  -- GHOSTS
  media: array [page_t] of array [line_t] of age_t;

-- The link window always starts at sequence 0. When it moves on, every stored
-- sequence number is rotated down by one, which the rules cannot tell apart
-- from a window that moved up, because they only use differences modulo M.
-- Ages count frames back from the window's head (sequence R), so a smaller age
-- is a newer version whatever the sequence numbers wrap to.

-- SERIAL ARITHMETIC

function behind(a: seq_t; b: seq_t): seq_t;
begin
  return (a + M - b) % M;
end;

function newer(a: seq_t; b: seq_t): boolean;
begin
  return behind(a, b) >= 1 & behind(a, b) <= HALF - 1;
end;

function has_line(m: mask_t; l: line_t): boolean;
begin
  return ((m >> l) & 1) = 1;
end;

function lowest_line(m: mask_t): line_t;
begin
  for l: line_t do
    if has_line(m, l) then
      return l;
    endif;
  end;
  error "lowest line of an empty mask";
end;

function free_count(): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if slot[i].state = FREE then
      n := n + 1;
    endif;
  end;
  return n;
end;

function handed_count(): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if slot[i].state = HANDED then
      n := n + 1;
    endif;
  end;
  return n;
end;

function all_free(): boolean;
begin
  return forall i: slot_t do slot[i].state = FREE endforall;
end;

-- GHOST AGEING

function down(s: seq_t): seq_t;
begin
  return (s + M - 1) % M;
end;

procedure age_step();
begin
  if !isundefined(newest) then
    newest := down(newest);
  endif;
  for i: slot_t do
    if slot[i].state = OPEN | slot[i].state = CLOSED then
      slot[i].open_seq := down(slot[i].open_seq);
      slot[i].last_seq := down(slot[i].last_seq);
      for l: line_t do
        if slot[i].lane[l].written then
          assert slot[i].lane[l].age < AGE_CAP - 1 "ghost age range too small";
          slot[i].lane[l].seq := down(slot[i].lane[l].seq);
          slot[i].lane[l].age := slot[i].lane[l].age + 1;
        endif;
      end;
    endif;
  end;
  if busy then
    assert cur.age < AGE_CAP - 1 "ghost age range too small";
    cur.seq := down(cur.seq);
    cur.age := cur.age + 1;
  endif;
  for p: page_t do
    for l: line_t do
      if !isundefined(media[p][l]) then
        media[p][l] := media[p][l] + 1;
      endif;
    end;
  end;
end;

-- The media's copy of a line is forgotten once no version that could still
-- reach it is as old, because every later check against it would pass.

function oldest_possible(p: page_t; l: line_t): age_t;
var a: age_t;
begin
  a := 0;
  for i: slot_t do
    if (slot[i].state = OPEN | slot[i].state = CLOSED) & slot[i].page = p then
      if slot[i].lane[l].written & slot[i].lane[l].age > a then
        a := slot[i].lane[l].age;
      endif;
    endif;
  end;
  if busy then
    if cur.page = p & has_line(cur.rest, l) & cur.age > a then
      a := cur.age;
    endif;
  endif;
  for k: offset_t do
    if R - k > a then
      if isundefined(window[k].state) then
        a := R - k;
      elsif window[k].page = p & has_line(window[k].mask, l) then
        a := R - k;
      endif;
    endif;
  end;
  if !isundefined(late.state) then
    if late.page = p & has_line(late.mask, l) then
      a := R + 1;
    endif;
  endif;
  return a;
end;

procedure settle_media();
begin
  for p: page_t do
    for l: line_t do
      if !isundefined(media[p][l]) then
        if media[p][l] >= oldest_possible(p, l) then
          undefine media[p][l];
        endif;
      endif;
    end;
  end;
end;

procedure retire();
begin
  if LINK_LATE then
    late := window[0];
  endif;
  for k: offset_t do
    if k < R then
      window[k] := window[k + 1];
    endif;
  end;
  undefine window[R];
  age_step();
  settle_media();
end;

-- CLOSE ORDER

procedure remove_at(pos: count_t);
begin
  for k: slot_t do
    if k >= pos & k + 1 < order_len then
      order[k] := order[k + 1];
    endif;
  end;
  order_len := order_len - 1;
  undefine order[order_len];
end;

procedure close_slot(i: slot_t);
begin
  slot[i].state := CLOSED;
  slot[i].eligible := false;
  order[order_len] := i;
  order_len := order_len + 1;
end;

procedure free_slot(i: slot_t);
begin
  undefine slot[i];
  slot[i].state := FREE;
end;

procedure latch_eligible();
var d: seq_t;
begin
  for i: slot_t do
    if slot[i].state = CLOSED & !slot[i].eligible then
      d := behind(newest, slot[i].last_seq);
      if d >= R + 1 & d <= HALF - 1 then
        slot[i].eligible := true;
      endif;
    endif;
  end;
end;

procedure age_close();
var d: seq_t;
begin
  for i: slot_t do
    if slot[i].state = OPEN then
      d := behind(newest, slot[i].last_seq);
      if !FAULT_NO_AGE_CLOSE & behind(newest, slot[i].open_seq) >= AGE_CLOSE then
        close_slot(i);
      elsif !FAULT_NO_SETTLED_CLOSE & d >= R + 1 & d <= HALF - 1 then
        close_slot(i);
      endif;
    endif;
  end;
end;

-- MATCH AND ALLOCATE

procedure reserve_close(taken: slot_t);
var victim: slot_t;
var found: boolean;
begin
  found := false;
  for i: slot_t do
    if i != taken & slot[i].state = OPEN then
      if !found then
        victim := i;
        found := true;
      elsif behind(newest, slot[i].last_seq) > behind(newest, slot[victim].last_seq) then
        victim := i;
      endif;
    endif;
  end;
  if found then
    close_slot(victim);
  endif;
end;

procedure allocate(i: slot_t);
begin
  slot[i].state := OPEN;
  slot[i].page := cur.page;
  slot[i].mask := 0;
  slot[i].open_seq := cur.seq;
  slot[i].last_seq := cur.seq;
  undefine slot[i].eligible;

  -- CLEAR to every lane, ahead of the records
  for l: line_t do
    undefine slot[i].lane[l];
    slot[i].lane[l].written := false;
  end;

  cur.slot := i;
  cur.waiting := false;
  if !FAULT_NO_RESERVE & free_count() <= 1 then
    reserve_close(i);
  endif;
end;

procedure match();
var i: slot_t;
var done: boolean;
begin
  done := false;

  -- earliest-closed slot of the page whose frozen last_seq is not older
  for k: slot_t do
    if !done & k < order_len then
      i := order[k];
      if slot[i].state = CLOSED & slot[i].page = cur.page
         & (MATCH_ELIGIBLE | FAULT_UNFROZEN | !slot[i].eligible) then
        if FAULT_UNFROZEN then
          if newer(cur.seq, slot[i].last_seq) then
            slot[i].last_seq := cur.seq;
          endif;
          cur.slot := i;
          cur.waiting := false;
          done := true;
        elsif behind(slot[i].last_seq, cur.seq) <= HALF - 1 then
          assert !slot[i].eligible | cur.seq = slot[i].last_seq
            "merge into an eligible slot by other than a resend of its last frame";
          cur.slot := i;
          cur.waiting := false;
          done := true;
        endif;
      endif;
    endif;
  end;

  -- open slot of the page
  for j: slot_t do
    if !done & slot[j].state = OPEN & slot[j].page = cur.page then
      if newer(cur.seq, slot[j].last_seq) then
        slot[j].last_seq := cur.seq;
      endif;
      cur.slot := j;
      cur.waiting := false;
      done := true;
    endif;
  end;

  -- lowest free slot
  for j: slot_t do
    if !done & slot[j].state = FREE then
      allocate(j);
      done := true;
    endif;
  end;

  -- no slot, ingress stalls
  if !done then
    cur.waiting := true;
    undefine cur.slot;
  endif;
end;

function can_hand_over(): boolean;
var h: count_t;
begin
  h := handed_count();
  if h >= order_len then
    return false;
  endif;
  if !slot[order[h]].eligible then
    return false;
  endif;
  return FAULT_HAND_OVER_BUSY | !(busy & !cur.waiting & cur.slot = order[h]);
end;

procedure header(p: page_t; m: mask_t; s: seq_t; a: age_t);
var d: seq_t;
begin
  hand_lag := can_hand_over();
  if !isundefined(newest) then
    d := behind(newest, s);
    if d >= R + 1 & d <= HALF then
      return;
    endif;
  endif;
  if isundefined(newest) then
    newest := s;
  elsif newer(s, newest) then
    newest := s;
  endif;

  busy := true;
  cur.page := p;
  cur.seq := s;
  cur.age := a;
  cur.rest := m;
  cur.waiting := false;
  undefine cur.slot;

  if MATCH_BEFORE_AGE then
    match();
    age_close();
  else
    age_close();
    match();
  endif;
  latch_eligible();
end;

function link_quiet(): boolean;
var d: seq_t;
begin
  if isundefined(newest) then
    return true;
  endif;
  d := newest;
  if d > R then
    return true;
  endif;
  for k: offset_t do
    if k < d & isundefined(window[k].state) then
      return false;
    endif;
  end;
  return true;
end;


-- START

startstate
begin
  for i: slot_t do
    free_slot(i);
  end;
  undefine order;
  order_len := 0;
  undefine newest;
  busy := false;
  undefine cur;
  flush_pending := false;
  hand_lag := false;
  stopped := false;
  undefine window;
  undefine late;
  undefine media;
end;

-- LINK

-- A frame's page and lines are chosen when it is first sent. The window moves
-- on only when the link sends a frame beyond it, which keeps resends of the
-- oldest frame possible for as long as the window allows.
ruleset k: offset_t; p: page_t; m: 1..FULL do
  rule "frame arrives"
    !stopped & !busy & !flush_pending & !(hand_lag & can_hand_over()) & isundefined(window[k].state)
  ==>
  begin
    window[k].state := SENT;
    window[k].page := p;
    window[k].mask := m;
    header(p, m, k, R - k);
  end;
end;

ruleset p: page_t; m: 1..FULL do
  rule "frame beyond the window arrives"
    !stopped & !busy & !flush_pending & !(hand_lag & can_hand_over())
    & forall k: offset_t do !isundefined(window[k].state) endforall
  ==>
  begin
    retire();
    window[R].state := SENT;
    window[R].page := p;
    window[R].mask := m;
    header(p, m, R, 0);
  end;
end;

ruleset k: offset_t do
  rule "frame arrives again"
    USE_REPLAY & !stopped & !busy & !flush_pending & !(hand_lag & can_hand_over()) & !isundefined(window[k].state)
  ==>
  begin
    header(window[k].page, window[k].mask, k, R - k);
  end;
end;

rule "given-up frame arrives"
  LINK_LATE & !stopped & !busy & !flush_pending & !(hand_lag & can_hand_over()) & !isundefined(late.state)
==>
begin
  header(late.page, late.mask, M - 1, R + 1);
end;

-- PARSER

-- When the modelled lines are only part of the page, any record may be the one
-- that completes the page's mask.
ruleset fills: boolean do
rule "record dispatched"
  busy & !cur.waiting & (WHOLE_PAGE -> !fills)
==>
var l: line_t;
var i: slot_t;
var take: boolean;
begin
  l := lowest_line(cur.rest);
  i := cur.slot;
  assert slot[i].state = OPEN | slot[i].state = CLOSED "record for a slot the parser does not hold";
  assert slot[i].page = cur.page "record for a slot of another page";

  -- lane compare against its sequence table
  if !slot[i].lane[l].written then
    take := true;
  else
    take := newer(cur.seq, slot[i].lane[l].seq) | cur.seq = slot[i].lane[l].seq;
    assert take = (cur.age <= slot[i].lane[l].age) "lane compare disagrees with the true order";
  endif;
  if take then
    slot[i].lane[l].written := true;
    slot[i].lane[l].seq := cur.seq;
    slot[i].lane[l].age := cur.age;
  endif;

  if !has_line(slot[i].mask, l) then
    slot[i].mask := slot[i].mask + (1 << l);
  endif;
  cur.rest := cur.rest - (1 << l);
  if slot[i].state = OPEN & ((WHOLE_PAGE & slot[i].mask = FULL) | fills) then
    close_slot(i);
    latch_eligible();
  endif;
  if cur.rest = 0 then
    busy := false;
    undefine cur;
  endif;
  settle_media();
end;
end;

rule "malformed record ends the frame"
  USE_MALFORMED & busy & !cur.waiting
==>
begin
  busy := false;
  undefine cur;
  settle_media();
end;

rule "waiting frame retries"
  busy & cur.waiting & free_count() > 0
==>
begin
  match();
  latch_eligible();
end;

rule "flush requested"
  USE_FLUSH & !stopped & !flush_pending
==>
begin
  flush_pending := true;
end;

rule "flush at the frame boundary"
  flush_pending & !busy
==>
begin
  for i: slot_t do
    if slot[i].state = OPEN then
      close_slot(i);
      if FAULT_FLUSH_ELIGIBLE then
        slot[i].eligible := true;
      endif;
    endif;
  end;
  flush_pending := false;
  latch_eligible();
end;

rule "idle timeout"
  USE_IDLE & !busy & (stopped | link_quiet())
  & exists i: slot_t do
      slot[i].state = OPEN | (slot[i].state = CLOSED & !slot[i].eligible)
    endexists
==>
var d: seq_t;
begin
  for i: slot_t do
    if slot[i].state = OPEN then
      close_slot(i);
    endif;
  end;
  for i: slot_t do
    if slot[i].state = CLOSED then
      slot[i].eligible := true;
    endif;
  end;

  -- frames older than newest are never sent after the idle time
  d := newest;
  if d <= R then
    for k: offset_t do
      if k < d then
        retire();
      endif;
    end;
  endif;
end;

rule "slot handed to the top"
  can_hand_over()
==>
var pos: count_t;
var i: slot_t;
begin
  pos := handed_count();
  i := order[pos];
  assert slot[i].state = CLOSED "hand-over of a slot that is not closed";
  hand_lag := false;
  if slot[i].mask = 0 then
    remove_at(pos);
    free_slot(i);
  else
    -- FENCE, drain and egress, in close order
    for l: line_t do
      if has_line(slot[i].mask, l) then
        assert slot[i].lane[l].written "written mask has a line the lane never took";
        assert slot[i].lane[l].age < AGE_CAP "ghost age range too small";
        if !isundefined(media[slot[i].page][l]) then
          assert slot[i].lane[l].age <= media[slot[i].page][l] "media receives older data after newer";
        endif;
        media[slot[i].page][l] := slot[i].lane[l].age;
      endif;
    end;
    undefine slot[i];
    slot[i].state := HANDED;
    settle_media();
  endif;
end;

rule "top frees a drained slot"
  order_len > 0 & slot[order[0]].state = HANDED
==>
var i: slot_t;
begin
  i := order[0];
  remove_at(0);
  free_slot(i);
end;

-- PROPERTIES

invariant "one open slot per page"
  forall i: slot_t do forall j: slot_t do
    (i != j & slot[i].state = OPEN & slot[j].state = OPEN) -> slot[i].page != slot[j].page
  endforall endforall;

invariant "close order holds exactly the closed and handed slots"
  forall i: slot_t do
    (slot[i].state = CLOSED | slot[i].state = HANDED)
      = (exists k: slot_t do k < order_len & order[k] = i endexists)
  endforall;

-- Progress is checked as deadlock freedom. Once the link stops, every rule
-- left moves the slots towards free, so a state with no rule enabled is one
-- that never drains, and a frame that waits for a slot that never comes ends
-- the same way.

rule "link stops"
  USE_IDLE & !stopped
==>
begin
  stopped := true;
end;

rule "everything drained"
  stopped & !busy & all_free()
==>
begin
end;
