package dmr_tb_model;
  import dmr_pkg::*;

  // SIZES
  localparam int MAX_INST = 8192;
  localparam int FREE_MARGIN = 24;           // cycles from a page's last egress beat until its slot counts as free
  localparam logic [63:0] FULL_MASK = '1;

  typedef enum int {ST_OPEN, ST_CLOSED, ST_GONE} slot_state_t;

  // SERIAL ARITHMETIC
  function automatic bit seq_newer(logic [9:0] a, logic [9:0] b);
    logic [9:0] d;
    d = a - b;
    return (d >= 10'd1) && (d <= 10'd511);
  endfunction

  function automatic logic [9:0] seq_behind(logic [9:0] a, logic [9:0] b);
    return a - b;
  endfunction

  // LINE EXPANSION
  function automatic int record_length(logic [7:0] code);
    case (code)
      CODE_ZERO:   return 1;
      CODE_REPEAT: return 9;
      CODE_DELTA1: return 17;
      CODE_DELTA2: return 25;
      CODE_DELTA4: return 41;
      CODE_RAW:    return 65;
      default:     return 1;
    endcase
  endfunction

  function automatic logic [511:0] expand(logic [519:0] record);
    logic [511:0] line;
    logic [63:0] base;
    logic [63:0] delta;
    int width;
    line = '0;
    base = record[8 +: 64];
    width = 0;
    case (record[7:0])
      CODE_REPEAT: width = 0;
      CODE_DELTA1: width = 1;
      CODE_DELTA2: width = 2;
      CODE_DELTA4: width = 4;
      default:     width = -1;
    endcase
    if (record[7:0] == CODE_RAW) begin
      line = record[8 +: 512];
    end else if (record[7:0] == CODE_REPEAT) begin
      for (int w = 0; w < 8; w++)
        line[64 * w +: 64] = base;
    end else if (width > 0) begin
      for (int w = 0; w < 8; w++) begin
        case (width)
          1: delta = {{56{record[72 + 8 * w + 7]}}, record[72 + 8 * w +: 8]};
          2: delta = {{48{record[72 + 16 * w + 15]}}, record[72 + 16 * w +: 16]};
          default: delta = {{32{record[72 + 32 * w + 31]}}, record[72 + 32 * w +: 32]};
        endcase
        line[64 * w +: 64] = base + delta;
      end
    end
    return line;
  endfunction

  // The parser's slots, the lanes' line tables and the counters, as the rules predict them.
  class reference_model;

    // SLOT INSTANCES
    // Every allocation in the design is one instance here; an instance ends when its page has left and the
    // slot has certainly been returned, or at a core reset.
    int           inst_count;
    logic [47:0]  inst_page [MAX_INST];
    logic [63:0]  inst_mask [MAX_INST];
    logic [9:0]   inst_open_seq [MAX_INST];
    logic [9:0]   inst_last_seq [MAX_INST];
    slot_state_t  inst_state [MAX_INST];
    bit           inst_eligible [MAX_INST];
    bit           inst_expected [MAX_INST];      // content final, the page must leave
    bit           inst_order_free [MAX_INST];    // closed at a point the bench cannot place
    bit           inst_flush_pending [MAX_INST];
    bit           inst_drained [MAX_INST];
    longint       inst_drained_cycle [MAX_INST];
    int           inst_close_step [MAX_INST];
    int           inst_close_serial [MAX_INST];
    int           inst_elig_step [MAX_INST];
    logic [519:0] line_record [int];
    logic [9:0]   line_seq [int];
    int           live [$];

    // PARSER STATE
    bit          newest_valid;
    logic [9:0]  newest;
    int          frame_number;
    int          close_serial;
    longint      now_cycle;

    // When every page gets exactly one frame, a reserve close changes no page's content, only when the page
    // may leave. With this set, a close that the slot counts leave undecided is taken at once and the slot
    // is left out of the order checks, so the bench need not wait for slots to come back.
    bit          reserve_loose;

    // Set by the bench while eg_ready is held low. No page can leave then, so a slot handed over with lines
    // in it is certainly still taken.
    bit          egress_held;

    // COUNTERS
    int unsigned cnt_frames;
    int unsigned cnt_stale;
    int unsigned cnt_malformed;
    int unsigned cnt_records_stale;

    // BENCH FAULTS
    // A guard fires when the bench sent something whose outcome the model cannot decide; that is a bench bug.
    int    guard_count;
    string guard_text;

    function void guard(string text);
      guard_count++;
      if (guard_count <= 10)
        $display("MODEL GUARD at cycle %0d: %s", now_cycle, text);
      guard_text = text;
    endfunction





    // EVENT STEPS
    // Header of frame n is step 3n, its end 3n+1, an idle or flush after it 3n+2. Two closes are ordered only
    // when their steps differ by 3 or more, because the end of one frame and the next header may be handled
    // in either order by a pipelined parser.
    function int step_after_last();
      return (frame_number == 0) ? -1 : 3 * (frame_number - 1) + 2;
    endfunction

    // RESET
    function void reset();
      foreach (live[k])
        inst_state[live[k]] = ST_GONE;
      live.delete();
      line_record.delete();
      line_seq.delete();
      newest_valid = 0;
      newest = '0;
      cnt_frames = 0;
      cnt_stale = 0;
      cnt_malformed = 0;
      cnt_records_stale = 0;
    endfunction

    function void clear_counters();
      cnt_frames = 0;
      cnt_stale = 0;
      cnt_malformed = 0;
      cnt_records_stale = 0;
    endfunction

    // SLOT BOOKKEEPING
    function void purge_free();
      int keep [$];
      foreach (live[k]) begin
        int i;
        i = live[k];
        if (inst_state[i] == ST_GONE)
          continue;
        if (inst_drained[i] && (now_cycle - inst_drained_cycle[i] >= FREE_MARGIN)) begin
          inst_state[i] = ST_GONE;
          continue;
        end
        keep.push_back(i);
      end
      live = keep;
    endfunction

    function void close_slot(int i, int step, bit order_free);
      inst_state[i] = ST_CLOSED;
      inst_close_step[i] = step;
      inst_close_serial[i] = close_serial++;
      if (order_free)
        inst_order_free[i] = 1;
      inst_flush_pending[i] = 0;
    endfunction

    function void finalize(int i);
      if (inst_mask[i] != '0)
        inst_expected[i] = 1;
    endfunction

    function void update_eligibility(int step);
      foreach (live[k]) begin
        int i;
        logic [9:0] d;
        i = live[k];
        if (inst_state[i] != ST_CLOSED || inst_eligible[i])
          continue;
        d = seq_behind(newest, inst_last_seq[i]);
        if (newest_valid && d >= 10'(REORDER + 1) && d <= 10'd511) begin
          inst_eligible[i] = 1;
          inst_elig_step[i] = step;
          finalize(i);
        end
      end
    endfunction

    // An open slot that newest has passed by more than R closes.
    function bit settled(logic [9:0] latest, int i);
      logic [9:0] d;
      d = seq_behind(latest, inst_last_seq[i]);
      return d >= 10'(REORDER + 1) && d <= 10'd511;
    endfunction

    function bit held(int i);
      return egress_held && inst_state[i] == ST_CLOSED && !inst_drained[i] && inst_mask[i] != '0;
    endfunction

    // Slots certainly taken (lower) and possibly taken (upper) when the design handles this header.
    function void occupancy(int step, output int lower, output int upper);
      lower = 0;
      upper = 0;
      foreach (live[k]) begin
        int i;
        bit certain;
        i = live[k];
        if (inst_state[i] == ST_GONE)
          continue;
        if (inst_state[i] == ST_OPEN)
          certain = !inst_flush_pending[i];
        else
          certain = !inst_eligible[i] || (inst_elig_step[i] == step) || (inst_close_step[i] == step) || held(i);
        if (certain)
          lower++;
        upper++;
      end
    endfunction

    function int oldest_open(int exclude, output bit tie);
      int best;
      logic [9:0] best_d;
      best = -1;
      best_d = '0;
      tie = 0;
      foreach (live[k]) begin
        int i;
        logic [9:0] d;
        i = live[k];
        if (i == exclude || inst_state[i] != ST_OPEN)
          continue;
        d = seq_behind(newest, inst_last_seq[i]);
        if (best < 0 || d > best_d) begin
          best = i;
          best_d = d;
          tie = 0;
        end else if (d == best_d) begin
          tie = 1;
        end
      end
      return best;
    endfunction

    // HEADER PLAN
    // 0: outcome decided, 1: reserve close undecided until more slots have come back, 2: the bench must not send it.
    function int plan(logic [47:0] page, logic [9:0] seq, logic [63:0] mask);
      logic [9:0] nw;
      logic [9:0] d;
      int lower;
      int upper;
      int candidates;
      bit flush_candidate;
      purge_free();
      if (mask == '0)
        return 0;
      if (newest_valid) begin
        d = seq_behind(newest, seq);
        if (d >= 10'(REORDER + 1) && d <= 10'd512)
          return 0;
      end
      nw = (!newest_valid || seq_newer(seq, newest)) ? seq : newest;
      foreach (live[k]) begin
        int i;
        i = live[k];
        if (inst_state[i] == ST_CLOSED && !inst_eligible[i] && inst_page[i] == page && !seq_newer(seq, inst_last_seq[i]))
          return 0;
      end
      foreach (live[k]) begin
        int i;
        i = live[k];
        if (inst_state[i] == ST_OPEN && inst_page[i] == page && seq_behind(nw, inst_open_seq[i]) < 10'(AGE_CLOSE)
            && !settled(nw, i))
          return inst_flush_pending[i] ? 2 : 0;
      end
      lower = 0;
      upper = 0;
      candidates = 0;
      flush_candidate = 0;
      foreach (live[k]) begin
        int i;
        i = live[k];
        if (inst_state[i] == ST_GONE)
          continue;
        upper++;
        if (inst_state[i] == ST_OPEN) begin
          if (!inst_flush_pending[i])
            lower++;
          if (seq_behind(nw, inst_open_seq[i]) < 10'(AGE_CLOSE) && !settled(nw, i)) begin
            candidates++;
            flush_candidate |= inst_flush_pending[i];
          end
        end else if (!inst_eligible[i] || held(i)) begin
          lower++;
        end
      end
      if (candidates == 0)
        return 0;
      if (lower + 1 >= NUM_SLOTS - 1)
        return flush_candidate ? 2 : 0;
      if (upper + 1 < NUM_SLOTS - 1 || reserve_loose)
        return 0;
      return 1;
    endfunction

    // HEADER
    // Returns the instance that takes the frame, -1 for a stale frame, -2 for a zero mask.
    function int header(logic [47:0] page, logic [9:0] seq, logic [63:0] mask);
      int cur;
      int step;
      int best;
      int n;
      int cand;
      int lower;
      int upper;
      bit tie;
      logic [9:0] d;
      cur = frame_number++;
      step = 3 * cur;
      purge_free();
      if (mask == '0)
        return -2;
      if (newest_valid) begin
        d = seq_behind(newest, seq);
        if (d >= 10'(REORDER + 1) && d <= 10'd512) begin
          cnt_stale++;
          return -1;
        end
      end
      if (!newest_valid || seq_newer(seq, newest)) begin
        newest = seq;
        newest_valid = 1;
      end

      // age close and settled close
      foreach (live[k]) begin
        int i;
        i = live[k];
        if (inst_state[i] == ST_OPEN && seq_behind(newest, inst_open_seq[i]) >= 10'(AGE_CLOSE))
          close_slot(i, step, inst_order_free[i]);
        else if (inst_state[i] == ST_OPEN && settled(newest, i))
          close_slot(i, step, inst_order_free[i] || inst_flush_pending[i]);
      end
      update_eligibility(step);
      cnt_frames++;

      // rule 1: closed slot of the page, not yet eligible, whose last sequence is not older
      best = -1;
      tie = 0;
      foreach (live[k]) begin
        int i;
        i = live[k];
        if (inst_state[i] != ST_CLOSED || inst_eligible[i] || inst_drained[i] || inst_page[i] != page)
          continue;
        if (seq_newer(seq, inst_last_seq[i]))
          continue;
        if (best < 0 || inst_close_serial[i] < inst_close_serial[best]) begin
          tie = (best >= 0) && (inst_close_step[best] == inst_close_step[i]);
          best = i;
        end else if (inst_close_step[i] == inst_close_step[best]) begin
          tie = 1;
        end
      end
      if (best >= 0) begin
        if (tie)
          guard($sformatf("page %012h has two closed slots from one close step", page));
        return best;
      end

      // rule 2: open slot of the page
      foreach (live[k]) begin
        int i;
        i = live[k];
        if (inst_state[i] == ST_OPEN && inst_page[i] == page) begin
          if (inst_flush_pending[i])
            guard($sformatf("frame for page %012h while a flush may be closing it", page));
          if (seq_newer(seq, inst_last_seq[i]))
            inst_last_seq[i] = seq;
          return i;
        end
      end

      // rule 3: allocate, then the reserve close
      occupancy(step, lower, upper);
      if (inst_count >= MAX_INST) begin
        guard("instance table full");
        return -1;
      end
      n = inst_count++;
      inst_page[n] = page;
      inst_mask[n] = '0;
      inst_open_seq[n] = seq;
      inst_last_seq[n] = seq;
      inst_state[n] = ST_OPEN;
      inst_eligible[n] = 0;
      inst_expected[n] = 0;
      inst_order_free[n] = 0;
      inst_flush_pending[n] = 0;
      inst_drained[n] = 0;
      inst_drained_cycle[n] = 0;
      inst_close_step[n] = 0;
      inst_close_serial[n] = 0;
      inst_elig_step[n] = 0;
      cand = oldest_open(n, tie);
      if (cand >= 0) begin
        if (lower + 1 >= NUM_SLOTS - 1) begin
          if (tie)
            guard("two open slots share the oldest last sequence");
          if (inst_flush_pending[cand])
            guard("reserve close may pick a slot that a flush is closing");
          close_slot(cand, step, 0);
          update_eligibility(step);
        end else if (upper + 1 >= NUM_SLOTS - 1 && reserve_loose) begin
          close_slot(cand, step, 1);
          update_eligibility(step);
        end else if (upper + 1 >= NUM_SLOTS - 1) begin
          guard($sformatf("reserve close undecided for page %012h (slots %0d to %0d)", page, lower, upper));
        end
      end
      live.push_back(n);
      return n;
    endfunction

    // RECORD IN A LANE
    function void record(int i, int line, logic [519:0] record, logic [9:0] seq);
      int key;
      bit take;
      key = i * 64 + line;
      take = !inst_mask[i][line] || (seq_behind(seq, line_seq[key]) <= 10'd511);
      if (take) begin
        if (inst_expected[i])
          guard($sformatf("record for page %012h after its content was final", inst_page[i]));
        line_record[key] = record;
        line_seq[key] = seq;
      end else begin
        cnt_records_stale++;
      end
      inst_mask[i][line] = 1'b1;
    endfunction

    // END OF FRAME
    function void frame_end(int i, bit malformed);
      int step;
      step = 3 * (frame_number - 1) + 1;
      if (i >= 0 && inst_state[i] == ST_OPEN && inst_mask[i] == FULL_MASK) begin
        close_slot(i, step, 0);
        update_eligibility(step);
      end
      if (malformed)
        cnt_malformed++;
    endfunction

    // IDLE TIMEOUT
    function void idle();
      int step;
      step = step_after_last();
      foreach (live[k]) begin
        int i;
        i = live[k];
        if (inst_state[i] == ST_OPEN)
          close_slot(i, step, inst_flush_pending[i]);
      end
      foreach (live[k]) begin
        int i;
        i = live[k];
        if (inst_state[i] == ST_CLOSED && !inst_eligible[i]) begin
          inst_eligible[i] = 1;
          inst_elig_step[i] = step;
          finalize(i);
        end
      end
    endfunction

    // FLUSH
    // A flush at a quiet point closes every open slot after the last frame sent.
    function void flush();
      int step;
      step = step_after_last();
      foreach (live[k]) begin
        int i;
        i = live[k];
        if (inst_state[i] == ST_OPEN)
          close_slot(i, step, 0);
      end
      update_eligibility(step);
    endfunction

    // A flush during traffic lands at a boundary the bench cannot see; the slots it closes receive no
    // further frames, so their content is final now and only their place in the order is unknown.
    function void flush_mark();
      foreach (live[k]) begin
        int i;
        i = live[k];
        if (inst_state[i] == ST_OPEN) begin
          inst_flush_pending[i] = 1;
          inst_order_free[i] = 1;
          finalize(i);
        end
      end
    endfunction

    function void flush_apply();
      int step;
      step = step_after_last();
      foreach (live[k]) begin
        int i;
        i = live[k];
        if (inst_state[i] == ST_OPEN && inst_flush_pending[i])
          close_slot(i, step, 1);
      end
      update_eligibility(step);
    endfunction

    // QUIET POINT
    // Called once the design has been idle long enough that every eligible slot, empty ones included, is free.
    function void release_all();
      foreach (live[k]) begin
        int i;
        i = live[k];
        if (inst_state[i] == ST_CLOSED && inst_eligible[i] && (inst_drained[i] || inst_mask[i] == '0))
          inst_state[i] = ST_GONE;
      end
      purge_free();
    endfunction

    // Pages that must still leave, of the instances numbered below the limit.
    function int pending(int below = MAX_INST);
      int count;
      count = 0;
      foreach (live[k])
        if (live[k] < below && inst_expected[live[k]] && !inst_drained[live[k]] && inst_state[live[k]] != ST_GONE)
          count++;
      return count;
    endfunction

    // Frames that wait for a slot while egress is held: every instance past NUM_SLOTS that holds one.
    function int waiting();
      int taken;
      taken = 0;
      foreach (live[k]) begin
        int i;
        i = live[k];
        if (inst_state[i] == ST_GONE || inst_drained[i] || (inst_eligible[i] && inst_mask[i] == '0))
          continue;
        taken++;
      end
      return (taken > NUM_SLOTS) ? taken - NUM_SLOTS : 0;
    endfunction

    function int unsettled();
      int count;
      count = 0;
      foreach (live[k]) begin
        int i;
        i = live[k];
        if (inst_state[i] == ST_OPEN || (inst_state[i] == ST_CLOSED && !inst_eligible[i]))
          count++;
      end
      return count;
    endfunction

    // EGRESS SIDE
    // The instance of this page that must leave next: the oldest one still waiting.
    function int find(logic [47:0] page);
      foreach (live[k]) begin
        int i;
        i = live[k];
        if (inst_state[i] != ST_GONE && !inst_drained[i] && inst_page[i] == page && inst_mask[i] != '0)
          return i;
      end
      return -1;
    endfunction

    // A page that closed clearly earlier and has not left yet, which the page about to leave must not pass.
    function int overtaken(int x);
      if (inst_order_free[x])
        return -1;
      foreach (live[k]) begin
        int y;
        y = live[k];
        if (y == x || inst_state[y] != ST_CLOSED || inst_drained[y] || inst_order_free[y] || inst_mask[y] == '0)
          continue;
        // A slot never overtakes an earlier-closed one of its own page. Of
        // other pages, the earliest-closed eligible slot goes first at each
        // hand-over, so x may not leave ahead of a slot that closed earlier
        // and was clearly eligible before x was.
        if (inst_page[y] == inst_page[x]) begin
          if (inst_close_step[y] + 3 <= inst_close_step[x])
            return y;
        end else if (inst_eligible[y] && inst_close_step[y] + 3 <= inst_close_step[x]
                     && inst_elig_step[y] + 3 <= inst_elig_step[x]) begin
          return y;
        end
      end
      return -1;
    endfunction

    function void drained(int i);
      inst_drained[i] = 1;
      inst_drained_cycle[i] = now_cycle;
    endfunction





    function logic [511:0] expected_line(int i, int line);
      return expand(line_record[i * 64 + line]);
    endfunction

  endclass

endpackage
