-- Cycle model of the lane's sequence-table pipeline: read, compare and write, bypass and slot clear.

const
  -- SIZES
  SLOTS: 2;
  LINES: 2;
  SEQS: 3;                       -- sequence values sent to one slot, less than half the range
  M: 8;
  HALF: M / 2;

  -- PLANTED FAULTS
  FAULT_NO_BYPASS: false;
  FAULT_BYPASS_IGNORES_CLEAR: false;
  FAULT_BYPASS_IGNORES_DROP: false;
  FAULT_NO_STALL: false;

type
  slot_t: scalarset(SLOTS);
  line_t: scalarset(LINES);
  seq_t: 0..M - 1;
  sent_seq_t: 0..SEQS - 1;
  rows_t: 0..2;
  kind_t: enum { REC, CMD_CLEAR, CMD_FENCE };
  phase_t: enum { UNUSED, CLEARED, FILLING, FENCED, DONE };

  entry_t: record
    written: boolean;
    seq: seq_t;
    zero: boolean;               -- the code is a zero line
  end;

  item_t: record
    kind: kind_t;
    slot: slot_t;
    line: line_t;
    seq: seq_t;
    rows: rows_t;                -- page-buffer rows of an accepted record
    expect: boolean;             -- ghost: taken by the one-at-a-time rule
  end;

var
  -- LANE
  table: array [slot_t] of array [line_t] of entry_t;
  rd_valid: boolean;             -- table read
  rd: item_t;
  cw_valid: boolean;             -- compare and table write
  cw: item_t;
  cw_entry: entry_t;
  pw_valid: boolean;             -- page-buffer write
  pw: item_t;
  pw_rows: rows_t;               -- rows still to write

  -- GHOSTS
  serial: array [slot_t] of array [line_t] of entry_t;
  buffer: array [slot_t] of array [line_t] of seq_t;
  phase: array [slot_t] of phase_t;

function newer(a: seq_t; b: seq_t): boolean;
begin
  return (a + M - b) % M >= 1 & (a + M - b) % M <= HALF - 1;
end;

function takes(s: seq_t; e: entry_t): boolean;
begin
  return !e.written | newer(s, e.seq) | s = e.seq;
end;

function needs_port(it: item_t; take: boolean): boolean;
begin
  return it.kind = CMD_FENCE | (it.kind = REC & take & it.rows > 0);
end;

function idle(): boolean;
begin
  return !rd_valid & !cw_valid & !pw_valid;
end;

-- STALLS

function port_free(): boolean;
begin
  return !pw_valid | pw.kind = CMD_FENCE | pw_rows = 1;
end;

function cw_take(): boolean;
begin
  return cw.kind = REC & takes(cw.seq, cw_entry);
end;

function cw_moves(): boolean;
begin
  return cw_valid & (FAULT_NO_STALL | port_free() | !needs_port(cw, cw_take()));
end;

function rd_moves(): boolean;
begin
  return rd_valid & (!cw_valid | cw_moves());
end;

function rd_free(): boolean;
begin
  return !rd_valid | rd_moves();
end;

-- One clock edge. The queue offers an item only when the read stage frees at
-- this edge, otherwise it holds it.

procedure clock(in_valid: boolean; it: item_t);
var take: boolean;
var cw_go: boolean;
var rd_go: boolean;
var read: entry_t;
var next_pw_valid: boolean;
var next_pw: item_t;
var next_pw_rows: rows_t;
begin
  cw_go := cw_moves();
  rd_go := rd_moves();
  take := cw_valid & cw_take();
  if cw_valid & cw.kind = REC then
    assert take = cw.expect "lane decision differs from the one-at-a-time rule";
  endif;

  -- PAGE-BUFFER WRITE
  next_pw_valid := false;
  undefine next_pw;
  undefine next_pw_rows;
  if pw_valid then
    if pw.kind = CMD_FENCE then
      assert phase[pw.slot] = FENCED "fence done for a slot that is not fenced";
      assert !(rd_valid & rd.kind = REC & rd.slot = pw.slot) & !(cw_valid & cw.kind = REC & cw.slot = pw.slot)
        "fence done ahead of a record of its slot";
      phase[pw.slot] := DONE;
    elsif pw_rows = 1 then
      buffer[pw.slot][pw.line] := pw.seq;
    else
      next_pw_valid := true;
      next_pw := pw;
      next_pw_rows := pw_rows - 1;
    endif;
  endif;

  -- TABLE READ, with the bypass from the write at the same edge
  undefine read;
  if rd_go & rd.kind = REC then
    read := table[rd.slot][rd.line];
    if cw_go & !FAULT_NO_BYPASS then
      if cw.kind = REC & cw.slot = rd.slot & cw.line = rd.line & (take | FAULT_BYPASS_IGNORES_DROP) then
        read.written := true;
        read.seq := cw.seq;
        read.zero := cw.rows = 0;
      elsif cw.kind = CMD_CLEAR & cw.slot = rd.slot & !FAULT_BYPASS_IGNORES_CLEAR then
        read.written := false;
        undefine read.seq;
        undefine read.zero;
      endif;
    endif;
  endif;

  -- COMPARE AND TABLE WRITE
  if cw_go then
    if cw.kind = REC & take then
      table[cw.slot][cw.line].written := true;
      table[cw.slot][cw.line].seq := cw.seq;
      table[cw.slot][cw.line].zero := cw.rows = 0;
    elsif cw.kind = CMD_CLEAR then
      for l: line_t do
        table[cw.slot][l].written := false;
        undefine table[cw.slot][l].seq;
        undefine table[cw.slot][l].zero;
      end;
    endif;
    if needs_port(cw, take) then
      assert !next_pw_valid "page-buffer write overrun";
      next_pw_valid := true;
      next_pw := cw;
      if cw.kind = CMD_FENCE then
        next_pw_rows := 1;
      else
        next_pw_rows := cw.rows;
      endif;
    endif;
  endif;

  -- EDGE
  pw_valid := next_pw_valid;
  if next_pw_valid then
    pw := next_pw;
    pw_rows := next_pw_rows;
  else
    undefine pw;
    undefine pw_rows;
  endif;

  if rd_go then
    cw_valid := true;
    cw := rd;
    cw_entry := read;
  elsif cw_go then
    cw_valid := false;
    undefine cw;
    undefine cw_entry;
  endif;

  if in_valid then
    assert !rd_valid | rd_go "queue offered an item the read stage cannot take";
    rd_valid := true;
    rd := it;
  elsif rd_go then
    rd_valid := false;
    undefine rd;
  endif;
end;

startstate
begin
  undefine table;
  for s: slot_t do
    for l: line_t do
      table[s][l].written := false;
    end;
  end;
  rd_valid := false;
  undefine rd;
  cw_valid := false;
  undefine cw;
  undefine cw_entry;
  pw_valid := false;
  undefine pw;
  undefine pw_rows;
  undefine serial;
  undefine buffer;
  for s: slot_t do
    phase[s] := UNUSED;
  end;
end;

-- INPUTS

rule "clock, no input"
  !idle()
==>
var none: item_t;
begin
  undefine none;
  clock(false, none);
end;

ruleset s: slot_t; l: line_t; q: sent_seq_t; r: rows_t do
  rule "clock, record"
    (phase[s] = CLEARED | phase[s] = FILLING) & rd_free()
  ==>
  var it: item_t;
  begin
    it.kind := REC;
    it.slot := s;
    it.line := l;
    it.seq := q;
    it.rows := r;
    it.expect := takes(q, serial[s][l]);
    if it.expect then
      serial[s][l].written := true;
      serial[s][l].seq := q;
      serial[s][l].zero := r = 0;
    endif;
    phase[s] := FILLING;
    clock(true, it);
  end;
end;

ruleset s: slot_t do
  rule "clock, clear"
    (phase[s] = UNUSED | phase[s] = CLEARED | phase[s] = DONE) & rd_free()
  ==>
  var it: item_t;
  begin
    undefine it;
    it.kind := CMD_CLEAR;
    it.slot := s;
    for l: line_t do
      serial[s][l].written := false;
      undefine serial[s][l].seq;
      undefine serial[s][l].zero;
      undefine buffer[s][l];
    end;
    phase[s] := CLEARED;
    clock(true, it);
  end;

  rule "clock, fence"
    phase[s] = FILLING & rd_free()
  ==>
  var it: item_t;
  begin
    undefine it;
    it.kind := CMD_FENCE;
    it.slot := s;
    phase[s] := FENCED;
    clock(true, it);
  end;
end;

-- PROPERTIES

invariant "quiet table equals the one-at-a-time table"
  idle() ->
    forall s: slot_t do forall l: line_t do
      phase[s] = UNUSED
      | (table[s][l].written = serial[s][l].written
         & (!table[s][l].written
            | (table[s][l].seq = serial[s][l].seq & table[s][l].zero = serial[s][l].zero)))
    endforall endforall;

-- A zero line is held by its code alone, so the drain must answer it from
-- the table and never from the older rows left in the page buffer.
invariant "quiet page buffer holds the table's version"
  idle() ->
    forall s: slot_t do forall l: line_t do
      phase[s] = UNUSED | !table[s][l].written | table[s][l].zero
      | (!isundefined(buffer[s][l]) & buffer[s][l] = table[s][l].seq)
    endforall endforall;
