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

  function automatic logic newer(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] distance;
    distance = a - b;
    return (distance != '0) && (distance < 10'd512);
  endfunction

  // SLOT TABLE
  logic [1:0]        state [N];
  logic [PAGE_W-1:0] page [N];
  logic [LINES-1:0]  mask [N];
  logic [SEQ_W-1:0]  open_seq [N];
  logic [SEQ_W-1:0]  last_seq [N];
  logic [N-1:0]      eligible;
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

  // MATCH STAGE 1: COMPARE AND DECIDE
  logic [SEQ_W-1:0] distance;
  logic             stale;
  logic [SEQ_W-1:0] newest_next;
  logic [N-1:0]     page_equal;
  logic [N-1:0]     seq_covered;
  logic [N-1:0]     closing_view;
  logic [N-1:0]     closed_view;
  logic [N-1:0]     open_view;
  logic [N-1:0]     closed_candidate;
  logic [N-1:0]     closed_first;
  logic [N-1:0]     open_candidate;
  logic [LINES-1:0] pending_line;
  logic [1:0]       decide_kind;
  logic [SLOT_W-1:0] decide_slot;
  logic             decide_newer;
  logic [SLOT_W-1:0] context_slot_q;
  logic [SEQ_W-1:0]  context_seq_q;
  logic              context_drop_q;

  always_comb begin
    distance = newest - header_seq;
    stale = newest_valid && (distance > SEQ_W'(REORDER)) && (distance <= 10'd512);
    newest_next = (!newest_valid || newer(header_seq, newest)) ? header_seq : newest;
    pending_line = LINES'(1) << record_line;
    for (int i = 0; i < N; i++) begin
      logic [SEQ_W-1:0] age_next;
      logic             full_next;
      age_next = newest_next - open_seq[i];
      full_next = &(mask[i] | ((record_pending && !context_drop_q && (context_slot_q == SLOT_W'(i))) ? pending_line : '0));
      page_equal[i] = (page[i] == header_page);
      seq_covered[i] = !newer(header_seq, last_seq[i]);
      closing_view[i] = is_open[i] && (full_next || (age_next >= SEQ_W'(AGE_CLOSE)) || flush_apply);
    end
    closed_view = is_closed | closing_view;
    open_view = is_open & ~closing_view;
    // An eligible slot takes no frame, even one older than its last sequence.
    closed_candidate = page_equal & seq_covered & closed_view & ~eligible;
    open_candidate = page_equal & open_view;

    // earliest closed: slots already closed by close order, then those closing now by index
    closed_first = '0;
    for (int i = 0; i < N; i++) begin
      closed_first[i] = closed_candidate[i] && is_closed[i] && !(|(closed_candidate & is_closed & earlier[i]));
    end
    if (!(|closed_first)) begin
      for (int i = N - 1; i >= 0; i--) begin
        if (closed_candidate[i]) begin
          closed_first = '0;
          closed_first[i] = 1'b1;
        end
      end
    end

    decide_slot = '0;
    decide_newer = 1'b0;
    if (stale) begin
      decide_kind = KIND_DROP;
    end else if (|closed_candidate) begin
      decide_kind = KIND_CLOSED;
      for (int i = 0; i < N; i++) begin
        if (closed_first[i]) begin
          decide_slot = SLOT_W'(i);
        end
      end
    end else if (|open_candidate) begin
      decide_kind = KIND_OPEN;
      for (int i = 0; i < N; i++) begin
        if (open_candidate[i]) begin
          decide_slot = SLOT_W'(i);
          decide_newer = !seq_covered[i];
        end
      end
    end else begin
      decide_kind = KIND_ALLOCATE;
    end
  end

  // MATCH STAGE 2: APPLY
  logic [SLOT_W-1:0] h2_slot;
  logic [SEQ_W-1:0]  h2_seq;
  logic [PAGE_W-1:0] h2_page;
  logic              h2_newer;
  logic              h2_abort;
  logic [N-1:0]      h2_page_equal;
  logic [SLOT_W-1:0] free_slot;
  logic              free_any;
  logic [3:0]        free_count;
  logic              done;
  logic              allocate;

  always_comb begin
    free_slot = '0;
    free_any = |is_free;
    free_count = 4'd0;
    for (int i = N - 1; i >= 0; i--) begin
      if (is_free[i]) begin
        free_slot = SLOT_W'(i);
      end
    end
    for (int i = 0; i < N; i++) begin
      free_count = free_count + {3'd0, is_free[i]};
    end
    clear_request = h2_valid && (h2_kind == KIND_ALLOCATE) && free_any;
    clear_slot = free_slot;
    allocate = clear_request && clear_grant;
    done = h2_valid && ((h2_kind != KIND_ALLOCATE) || allocate);
  end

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
  logic              handover_q;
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
    handover_ok = handover_q
               && is_closed[handover_slot_q]
               && !(h2_valid && ((h2_kind == KIND_CLOSED) || (h2_kind == KIND_OPEN)))
               && !(header_pending && !header_block)
               && !(frame_active && (context_slot_q == handover_slot_q));
    handover_empty = (mask[handover_slot_q] == '0);
    handover_free = handover_ok && handover_empty;
    fence_request = handover_ok && !handover_empty;
    fence_slot = handover_slot_q;
  end

  // CLOSE
  logic [N-1:0] close_now;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      close_now[i] = is_open[i] && (is_full[i] || age_now[i] || flush_apply || idle_fire || reserve_close[i]);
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
      handover_q <= 1'b0;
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
        h2_page_equal <= page_equal;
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
      end

      // merge and allocate
      if (done && (h2_kind == KIND_OPEN) && h2_newer && is_open[h2_slot]) begin
        last_seq[h2_slot] <= h2_seq;
      end
      if (allocate) begin
        state[free_slot] <= SLOT_OPEN;
        page[free_slot] <= h2_page;
        mask[free_slot] <= '0;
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
      handover_q <= 1'b0;
      for (int i = 0; i < N; i++) begin
        if (head[i]) begin
          handover_q <= 1'b1;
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
    end
  end

endmodule
