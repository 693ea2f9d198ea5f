// Page slot table: sequence tracking, match, close, eligibility and hand-over.
module dmr_parser_slots
  import dmr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,

  // HEADER IN THE RECORD REGISTER
  input  logic                  header_pending,
  input  logic                  header_enter,
  input  logic [PAGE_W-1:0]     header_page,
  input  logic [SEQ_W-1:0]      header_seq,
  input  logic                  header_abort,
  output logic                  header_block,
  input  logic                  hold,
  input  logic [PAGE_W-1:0]     incoming_page,   // header entering the record register
  input  logic [SEQ_W-1:0]      incoming_seq,

  // RECORD IN THE RECORD REGISTER
  input  logic                  record_pending,
  input  logic [LINE_W-1:0]     record_line,
  input  logic                  record_sent,
  input  logic                  frame_end,
  output logic                  context_ready,
  output logic [SLOT_W-1:0]     context_slot,
  output logic [SEQ_W-1:0]      context_seq,
  output logic                  context_drop,
  output logic                  frame_active,
  output logic                  match_busy,

  // COMMANDS
  output logic                  clear_request,
  output logic [SLOT_W-1:0]     clear_slot,
  input  logic                  clear_grant,
  output logic                  fence_request,
  output logic [SLOT_W-1:0]     fence_slot,
  input  logic                  fence_grant,

  // PAGE EVENTS
  output logic                  pg_close_valid,
  output logic [SLOT_W-1:0]     pg_close_slot,
  output logic [PAGE_W-1:0]     pg_close_page,
  output logic [LINES-1:0]      pg_close_mask,
  input  logic                  pg_free_valid,
  input  logic [SLOT_W-1:0]     pg_free_slot,

  // CONTROL AND COUNTERS
  input  logic                  flush,
  input  logic [15:0]           idle_limit,
  input  logic                  idle,
  output logic                  frame_accepted,
  output logic                  frame_stale
);

  localparam int N = NUM_SLOTS;
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_OPEN = 2'd1;
  localparam logic [1:0] SLOT_CLOSED = 2'd2;
  localparam logic [1:0] SLOT_HANDED = 2'd3;
  localparam logic [1:0] KIND_DROP = 2'd0;
  localparam logic [1:0] KIND_CLOSED = 2'd1;
  localparam logic [1:0] KIND_OPEN = 2'd2;
  localparam logic [1:0] KIND_ALLOCATE = 2'd3;

  // The difference a - b modulo 1024 takes a parallel-prefix carry, so that a
  // compare after it does not become a ripple chain.
  function automatic logic [SEQ_W-1:0] difference(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] carry_generate;
    logic [SEQ_W-1:0] carry_propagate;
    logic [SEQ_W-1:0] carry_in;
    carry_generate = a & ~b;
    carry_propagate = a | ~b;
    carry_generate[0] = carry_generate[0] | carry_propagate[0];
    for (int span = 1; span < SEQ_W; span = span * 2) begin
      for (int i = SEQ_W - 1; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i-span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i-span];
      end
    end
    carry_in = {carry_generate[SEQ_W-2:0], 1'b1};
    return a ^ ~b ^ carry_in;
  endfunction

  function automatic logic newer(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] distance;
    distance = difference(a, b);
    return (a != b) && !distance[SEQ_W-1];
  endfunction

  function automatic logic aged(input logic [SEQ_W-1:0] later, input logic [SEQ_W-1:0] first);
    logic [SEQ_W-1:0] distance;
    distance = difference(later, first);
    return distance >= SEQ_W'(AGE_CLOSE);
  endfunction

  function automatic logic settled(input logic [SEQ_W-1:0] latest, input logic [SEQ_W-1:0] last);
    logic [SEQ_W-1:0] distance;
    distance = difference(latest, last);
    return (distance > SEQ_W'(REORDER)) && (distance < 10'd512);
  endfunction

  function automatic logic too_old(input logic [SEQ_W-1:0] latest, input logic [SEQ_W-1:0] seq);
    logic [SEQ_W-1:0] distance;
    distance = difference(latest, seq);
    return (distance > SEQ_W'(REORDER)) && (distance <= 10'd512);
  endfunction

  function automatic logic [N-1:0] lowest(input logic [N-1:0] slots);
    logic [N-1:0] below;
    below = '0;
    for (int i = 1; i < N; i++) begin
      below[i] = below[i-1] | slots[i-1];
    end
    return slots & ~below;
  endfunction

  function automatic logic [SLOT_W-1:0] encode(input logic [N-1:0] one_hot);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int i = 0; i < N; i++) begin
      index |= SLOT_W'(i) & {SLOT_W{one_hot[i]}};
    end
    return index;
  endfunction

  // SLOT TABLE
  logic [1:0]        state [N];
  logic [PAGE_W-1:0] page [N];
  logic [LINES-1:0]  mask [N];
  logic [SEQ_W-1:0]  open_seq [N];
  logic [SEQ_W-1:0]  last_seq [N];
  logic [N-1:0]      eligible;
  logic [N-1:0]      written;  // written mask is not empty
  logic [N-1:0]      earlier [N];  // earlier[i][j]: slot j closed before slot i
  logic [N-1:0]      same_page [N];  // closed slots of the same page when slot i was allocated
  logic [SEQ_W-1:0]  newest;
  logic              newest_valid;

  logic [N-1:0] is_free;
  logic [N-1:0] is_open;
  logic [N-1:0] is_closed;
  logic [N-1:0] is_full;
  logic [N-1:0] age_now;
  logic [N-1:0] reorder_passed;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic [SEQ_W-1:0] age;
      logic [SEQ_W-1:0] behind;
      is_free[i] = (state[i] == SLOT_FREE);
      is_open[i] = (state[i] == SLOT_OPEN);
      is_closed[i] = (state[i] == SLOT_CLOSED);
      is_full[i] = &mask[i];
      age = newest - open_seq[i];
      age_now[i] = (age >= SEQ_W'(AGE_CLOSE));
      behind = newest - last_seq[i];
      reorder_passed[i] = (behind > SEQ_W'(REORDER)) && (behind < 10'd512);
    end
  end

  // FLUSH AND IDLE
  logic        flush_pending;
  logic        flush_apply;
  logic [15:0] idle_count;
  logic        idle_fired;
  logic        idle_fire;
  logic        h2_valid;
  logic [1:0]  h2_kind;

  assign flush_apply = (flush_pending || flush) && !h2_valid && (!frame_active || frame_end);
  // The limit can be lowered during an idle run, so the timeout fires once the count reaches or passes it.
  assign idle_fire = idle && !idle_fired && (idle_limit != 16'd0) && ({1'b0, idle_count} + 17'd1 >= {1'b0, idle_limit});

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flush_pending <= 1'b0;
      idle_count <= 16'd0;
      idle_fired <= 1'b0;
    end else begin
      flush_pending <= (flush_pending || flush) && !flush_apply;
      idle_fired <= idle && (idle_fired || idle_fire);
      if (!idle) begin
        idle_count <= 16'd0;
      end else if (idle_count != 16'hFFFF) begin
        idle_count <= idle_count + 16'd1;
      end
    end
  end

  // MATCH STAGE 1: DECIDE
  // The sequence and page compares come from the match registers below, so
  // only the slot states, the pending record and the flush are live here.
  logic [N-1:0]      match_page;
  logic [N-1:0]      match_covered;
  logic [N-1:0]      match_age_header;
  logic [N-1:0]      match_age_newest;
  logic [N-1:0]      match_settled_header;
  logic [N-1:0]      match_settled_newest;
  logic              match_newer;
  logic              match_stale;
  logic              stale;
  logic              newest_takes;
  logic [SEQ_W-1:0]  newest_next;
  logic [LINES-1:0]  pending_line;
  logic [N-1:0]      closing;
  logic [N-1:0]      closed_old;
  logic [N-1:0]      closed_new;
  logic [N-1:0]      closed_flush;
  logic [N-1:0]      first_old;
  logic [N-1:0]      open_pick;
  logic [N-1:0]      pick;
  logic [N-1:0]      pick_flush;
  logic [1:0]        kind;
  logic [1:0]        kind_flush;
  logic [1:0]        decide_kind;
  logic [SLOT_W-1:0] decide_slot;
  logic              decide_newer;
  logic [SLOT_W-1:0] context_slot_q;
  logic [SEQ_W-1:0]  context_seq_q;
  logic              context_drop_q;

  always_comb begin
    stale = newest_valid && match_stale;
    newest_takes = !newest_valid || match_newer;
    newest_next = newest_takes ? header_seq : newest;
    pending_line = LINES'(1) << record_line;
    for (int i = 0; i < N; i++) begin
      logic pending;
      logic full_next;
      logic age_next;
      logic settled_next;
      pending = record_pending && !context_drop_q && (context_slot_q == SLOT_W'(i));
      full_next = &(mask[i] | (pending ? pending_line : '0));
      age_next = newest_takes ? match_age_header[i] : match_age_newest[i];
      settled_next = newest_takes ? match_settled_header[i] : match_settled_newest[i];
      closing[i] = is_open[i] && (full_next || age_next || settled_next);
    end

    // An eligible slot takes no frame, even one older than its last sequence.
    closed_old = match_page & match_covered & is_closed & ~eligible;
    closed_new = match_page & match_covered & closing & ~eligible;
    closed_flush = match_page & match_covered & is_open & ~eligible;
    open_pick = match_page & is_open & ~closing;

    // earliest closed: slots already closed by close order, then those closing now by index
    for (int i = 0; i < N; i++) begin
      first_old[i] = closed_old[i] && !(|(closed_old & earlier[i]));
    end
    pick = (|closed_old) ? first_old : lowest(closed_new);
    pick_flush = (|closed_old) ? first_old : lowest(closed_flush);

    // A flush closes every OPEN slot, so both outcomes are formed and the
    // flush, which depends on the record handshake, selects at the end.
    if (stale) begin
      kind = KIND_DROP;
      kind_flush = KIND_DROP;
    end else begin
      kind = ((|closed_old) || (|closed_new)) ? KIND_CLOSED : ((|open_pick) ? KIND_OPEN : KIND_ALLOCATE);
      kind_flush = ((|closed_old) || (|closed_flush)) ? KIND_CLOSED : KIND_ALLOCATE;
    end
    decide_kind = flush_apply ? kind_flush : kind;
    if (flush_apply) begin
      decide_slot = (kind_flush == KIND_CLOSED) ? encode(pick_flush) : '0;
    end else if (kind == KIND_CLOSED) begin
      decide_slot = encode(pick);
    end else if (kind == KIND_OPEN) begin
      decide_slot = encode(open_pick);
    end else begin
      decide_slot = '0;
    end
    decide_newer = |(open_pick & ~match_covered);
  end

  // MATCH STAGE 2: APPLY
  logic [SLOT_W-1:0] h2_slot;
  logic [SEQ_W-1:0]  h2_seq;
  logic [PAGE_W-1:0] h2_page;
  logic              h2_newer;
  logic              h2_abort;
  logic [N-1:0]      h2_page_equal;
  logic [N-1:0]      free_first;
  logic [SLOT_W-1:0] free_slot;
  logic              free_any;
  logic [3:0]        free_count;
  logic              done;
  logic              allocate;

  always_comb begin
    free_first = lowest(is_free);
    free_slot = encode(free_first);
    free_any = |is_free;
    free_count = 4'd0;
    for (int i = 0; i < N; i++) begin
      free_count = free_count + {3'd0, is_free[i]};
    end
    clear_request = h2_valid && (h2_kind == KIND_ALLOCATE) && free_any;
    clear_slot = free_slot;
    allocate = clear_request && clear_grant;
    done = h2_valid && ((h2_kind != KIND_ALLOCATE) || allocate);
  end

  // MATCH REGISTERS
  // The compares for the header in the record register are made a cycle
  // ahead. A header is matched only after the previous one has been applied,
  // so the table then differs from the compared one only in the slot that the
  // apply writes, and that slot takes compares against the applying header
  // instead. Newest moves when a header enters, so the compares with newest
  // are kept for both the held and the entering header.
  logic [N-1:0] write_open;
  logic [N-1:0] write_last;
  logic         match_held;
  logic         held_newer;
  logic         held_stale;
  logic         incoming_newer;
  logic         incoming_stale;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      write_open[i] = allocate && free_first[i];
      write_last[i] = write_open[i] || (done && (h2_kind == KIND_OPEN) && h2_newer && is_open[i] && (h2_slot == SLOT_W'(i)));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      match_age_newest[i] <= write_open[i] ? aged(newest, h2_seq) : age_now[i];
      match_settled_newest[i] <= write_last[i] ? settled(newest, h2_seq) : reorder_passed[i];
      if (!hold) begin
        match_page[i] <= write_open[i] ? (h2_page == incoming_page) : (page[i] == incoming_page);
        match_covered[i] <= write_last[i] ? !newer(incoming_seq, h2_seq) : !newer(incoming_seq, last_seq[i]);
        match_age_header[i] <= write_open[i] ? aged(incoming_seq, h2_seq) : aged(incoming_seq, open_seq[i]);
        match_settled_header[i] <= write_last[i] ? settled(incoming_seq, h2_seq) : settled(incoming_seq, last_seq[i]);
      end else begin
        if (write_open[i]) begin
          match_page[i] <= (h2_page == header_page);
          match_age_header[i] <= aged(header_seq, h2_seq);
        end
        if (write_last[i]) begin
          match_covered[i] <= !newer(header_seq, h2_seq);
          match_settled_header[i] <= settled(header_seq, h2_seq);
        end
      end
    end
    match_held <= hold;
    held_newer <= newer(header_seq, newest);
    held_stale <= too_old(newest, header_seq);
    incoming_newer <= newer(incoming_seq, newest);
    incoming_stale <= too_old(newest, incoming_seq);
  end

  assign match_newer = match_held ? held_newer : incoming_newer;
  assign match_stale = match_held ? held_stale : incoming_stale;

  assign context_ready = !h2_valid || done;
  assign context_slot = h2_valid ? ((h2_kind == KIND_ALLOCATE) ? free_slot : h2_slot) : context_slot_q;
  assign context_seq = h2_valid ? h2_seq : context_seq_q;
  assign context_drop = h2_valid ? (h2_kind == KIND_DROP) : context_drop_q;
  assign match_busy = h2_valid;

  // RESERVE RULE
  logic [1:0]        reserve_stage;
  logic [SLOT_W-1:0] reserve_exclude;
  logic [SEQ_W-1:0]  reserve_behind [N];
  logic [N-1:0]      reserve_close;

  assign header_block = h2_valid || (reserve_stage != 2'd0);

  always_comb begin
    logic [N-1:0] candidate;
    candidate = is_open;
    candidate[reserve_exclude] = 1'b0;
    reserve_close = '0;
    for (int i = 0; i < N; i++) begin
      logic oldest;
      oldest = candidate[i] && (reserve_stage == 2'd2);
      for (int j = 0; j < N; j++) begin
        if (j != i && candidate[j]) begin
          if (j < i) begin
            oldest = oldest && (reserve_behind[i] > reserve_behind[j]);
          end else begin
            oldest = oldest && (reserve_behind[i] >= reserve_behind[j]);
          end
        end
      end
      reserve_close[i] = oldest;
    end
  end

  // HAND-OVER
  // The earliest-closed eligible slot goes first, but never ahead of an earlier-closed slot of its own page.
  logic [N-1:0]      ready;
  logic [N-1:0]      head;
  logic [N-1:0]      handover_pick;  // one-hot copy of the slot, for the request terms
  logic              handover_busy;  // a frame in progress merges into that slot
  logic [SLOT_W-1:0] handover_slot_q;
  logic              handover_ok;
  logic              handover_empty;
  logic              handover_free;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      ready[i] = is_closed[i] && eligible[i] && !(|(is_closed & same_page[i]));
    end
    for (int i = 0; i < N; i++) begin
      head[i] = ready[i] && !(|(ready & earlier[i]));
    end
    handover_ok = (|(handover_pick & is_closed))
               && !(h2_valid && ((h2_kind == KIND_CLOSED) || (h2_kind == KIND_OPEN)))
               && !(header_pending && !header_block)
               && !handover_busy;
    handover_empty = !(|(handover_pick & written));
    handover_free = handover_ok && handover_empty;
    fence_request = handover_ok && !handover_empty;
    fence_slot = handover_slot_q;
  end

  // CLOSE
  // A slot whose last sequence newest has passed by more than R closes, so
  // that its page drains at once instead of waiting for the reserve rule.
  logic [N-1:0] close_now;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      close_now[i] = is_open[i] && (is_full[i] || age_now[i] || reorder_passed[i] || flush_apply || idle_fire || reserve_close[i]);
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int i = 0; i < N; i++) begin
        state[i] <= SLOT_FREE;
        earlier[i] <= '0;
        same_page[i] <= '0;
      end
      eligible <= '0;
      written <= '0;
      newest <= '0;
      newest_valid <= 1'b0;
      h2_valid <= 1'b0;
      h2_kind <= KIND_DROP;
      frame_active <= 1'b0;
      context_slot_q <= '0;
      context_seq_q <= '0;
      context_drop_q <= 1'b1;
      reserve_stage <= 2'd0;
      reserve_exclude <= '0;
      handover_pick <= '0;
      handover_busy <= 1'b0;
      handover_slot_q <= '0;
      pg_close_valid <= 1'b0;
      frame_accepted <= 1'b0;
      frame_stale <= 1'b0;
    end else begin
      pg_close_valid <= 1'b0;
      frame_accepted <= done && (h2_kind != KIND_DROP);
      frame_stale <= done && (h2_kind == KIND_DROP);

      // stage 1 into stage 2
      if (header_enter) begin
        h2_valid <= 1'b1;
        h2_kind <= decide_kind;
        h2_slot <= decide_slot;
        h2_newer <= decide_newer;
        h2_seq <= header_seq;
        h2_page <= header_page;
        h2_abort <= header_abort;
        h2_page_equal <= match_page;
        newest <= newest_next;
        newest_valid <= 1'b1;
      end else if (done) begin
        h2_valid <= 1'b0;
      end

      // frame context
      if (done) begin
        context_slot_q <= context_slot;
        context_seq_q <= h2_seq;
        context_drop_q <= (h2_kind == KIND_DROP);
        frame_active <= !h2_abort && !frame_end;
      end else if (frame_end) begin
        frame_active <= 1'b0;
      end

      // records
      if (record_sent) begin
        mask[context_slot] <= mask[context_slot] | pending_line;
        written[context_slot] <= 1'b1;
      end

      // merge and allocate
      if (done && (h2_kind == KIND_OPEN) && h2_newer && is_open[h2_slot]) begin
        last_seq[h2_slot] <= h2_seq;
      end
      if (allocate) begin
        state[free_slot] <= SLOT_OPEN;
        page[free_slot] <= h2_page;
        // The frame's first record may go out with the clear.
        mask[free_slot] <= record_sent ? pending_line : '0;
        written[free_slot] <= record_sent;
        open_seq[free_slot] <= h2_seq;
        last_seq[free_slot] <= h2_seq;
        eligible[free_slot] <= 1'b0;
        same_page[free_slot] <= h2_page_equal & is_closed;
        if (free_count <= 4'd2) begin
          reserve_stage <= 2'd1;
          reserve_exclude <= free_slot;
        end
      end

      // reserve rule pipeline
      if (reserve_stage == 2'd1) begin
        reserve_stage <= 2'd2;
        for (int i = 0; i < N; i++) begin
          reserve_behind[i] <= newest - last_seq[i];
        end
      end else if (reserve_stage == 2'd2) begin
        reserve_stage <= 2'd0;
      end

      // close and close order
      for (int i = 0; i < N; i++) begin
        if (close_now[i]) begin
          state[i] <= SLOT_CLOSED;
          for (int j = 0; j < N; j++) begin
            earlier[i][j] <= is_closed[j] || (close_now[j] && (j < i));
            earlier[j][i] <= close_now[j] && (j > i);
          end
        end
      end

      // eligibility
      for (int i = 0; i < N; i++) begin
        if ((is_closed[i] && reorder_passed[i]) || (idle_fire && (is_closed[i] || close_now[i]))) begin
          eligible[i] <= 1'b1;
        end
      end

      // hand-over, strictly in close order
      handover_pick <= head;
      if (done) begin
        handover_busy <= !h2_abort && !frame_end && (|(head & (N'(1) << context_slot)));
      end else begin
        handover_busy <= frame_active && !frame_end && (|(head & (N'(1) << context_slot_q)));
      end
      for (int i = 0; i < N; i++) begin
        if (head[i]) begin
          handover_slot_q <= SLOT_W'(i);
        end
      end
      if (handover_free) begin
        state[handover_slot_q] <= SLOT_FREE;
      end
      if (fence_request && fence_grant) begin
        state[handover_slot_q] <= SLOT_HANDED;
        pg_close_valid <= 1'b1;
        pg_close_slot <= handover_slot_q;
        pg_close_page <= page[handover_slot_q];
        pg_close_mask <= mask[handover_slot_q];
      end
      if (pg_free_valid && (state[pg_free_slot] == SLOT_HANDED)) begin
        state[pg_free_slot] <= SLOT_FREE;
      end

      // A slot that leaves CLOSED no longer holds back the later slots of its
      // page. This comes after the allocation, which may name it in the same cycle.
      if (handover_free || (fence_request && fence_grant)) begin
        for (int i = 0; i < N; i++) begin
          same_page[i][handover_slot_q] <= 1'b0;
        end
      end
    end
  end

endmodule
