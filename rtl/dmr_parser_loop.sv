// Boundary loop: one record boundary a cycle, with the next frame's header skipped in the same step.
module dmr_parser_loop (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         hold,

  // WINDOW
  input  logic [2:0]   beats,
  input  logic [3:0]   window_last,
  input  logic [299:0] window_inner,
  input  logic [83:0]  window_tail,
  input  logic [83:0]  window_head,
  input  logic [191:0] head_class,
  output logic [1:0]   pop,

  // EXACT RECORD COUNT OF THE LATEST HEADER
  input  logic [6:0]   frame_count,

  // STEP TAKEN THIS CYCLE
  output logic [4:0]   pointer,
  output logic         take_record,
  output logic         record_last,
  output logic         take_header,
  output logic [6:0]   header_offset,   // one-hot: 0, 1, 9, 17, 25, 41, 65 bytes after the pointer
  output logic [2:0]   header_beat,     // one-hot: header at the start of window beat 1, 2 or 3
  output logic         abort
);

  localparam logic [1:0] MODE_RECORD = 2'd0;
  localparam logic [1:0] MODE_HEADER = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;

  function automatic int record_length(input int j);
    case (j)
      0: return 1;
      1: return 9;
      2: return 17;
      3: return 25;
      4: return 41;
      default: return 65;
    endcase
  endfunction

  function automatic logic [2:0] add_saturated(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum > 4'd5) ? 3'd5 : sum[2:0];
  endfunction

  // LOOP STATE
  logic [1:0]  mode;
  logic [4:0]  ptr;
  logic [31:0] ptr_onehot;
  logic        last_q;           // record at the pointer is its frame's last
  logic [2:0]  frame_saturated;  // set-bit count of the frame's mask, 5 = five or more
  logic [6:0]  record_index;     // 1 for the frame's first record

  // IN-LAST BEAT OF THE WINDOW
  logic       last_present;
  logic [1:0] last_beat;

  always_comb begin
    last_present = |window_last;
    last_beat = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (window_last[i]) begin
        last_beat = 2'(i);
      end
    end
  end

  // MASK COUNTS AT EVERY WINDOW POSITION
  logic [2:0] count_at [97];

  always_comb begin
    for (int a = 0; a < 97; a++) begin
      int beat;
      int offset;
      beat = a / 32;
      offset = a % 32;
      if (offset <= 24) begin
        count_at[a] = window_inner[75*beat + 3*offset +: 3];
      end else begin
        count_at[a] = add_saturated(window_tail[21*beat + 3*(offset-25) +: 3], window_head[21*(beat+1) + 3*(offset-25) +: 3]);
      end
    end
  end

  // PER-POSITION OUTCOMES OF A RECORD STARTING THERE
  logic [1:0] pop_plain [32];
  logic [1:0] pop_frame [32];
  logic [4:0] next_plain [32];
  logic [4:0] next_frame [32];
  logic [31:0] fits_plain;
  logic [31:0] fits_frame;
  logic [31:0] over;
  logic [31:0] at_burst_end;
  logic [31:0] header_short;
  logic [31:0] header_in_last;
  logic [31:0] header_at_16;
  logic [31:0] bad;
  logic [2:0]  after_count [32];

  // The classes of a position are one-hot or zero, so each outcome is an OR
  // of the class bits and never a chain.
  always_comb begin
    for (int q = 0; q < 32; q++) begin
      logic [5:0] code_class;
      code_class = head_class[6*q +: 6];
      pop_plain[q] = 2'd0;
      pop_frame[q] = 2'd0;
      next_plain[q] = 5'd0;
      next_frame[q] = 5'd0;
      fits_plain[q] = 1'b0;
      fits_frame[q] = 1'b0;
      over[q] = 1'b0;
      at_burst_end[q] = 1'b0;
      header_short[q] = 1'b0;
      header_in_last[q] = 1'b0;
      header_at_16[q] = 1'b0;
      after_count[q] = 3'd0;
      bad[q] = ~|code_class;
      for (int j = 0; j < 6; j++) begin
        int record_end;
        int frame_end;
        record_end = q + record_length(j);
        frame_end = record_end + 16;
        pop_plain[q] |= 2'(record_end / 32) & {2{code_class[j]}};
        pop_frame[q] |= 2'(frame_end / 32) & {2{code_class[j]}};
        next_plain[q] |= 5'(record_end % 32) & {5{code_class[j]}};
        next_frame[q] |= 5'(frame_end % 32) & {5{code_class[j]}};
        fits_plain[q] |= code_class[j] && (8'(record_end) <= {beats, 5'd0});
        fits_frame[q] |= code_class[j] && (8'(frame_end) <= {beats, 5'd0});
        over[q] |= code_class[j] && last_present && (8'(record_end) > {last_beat + 3'd1, 5'd0});
        at_burst_end[q] |= code_class[j] && last_present && (8'(record_end) == {last_beat + 3'd1, 5'd0});
        header_in_last[q] |= code_class[j] && last_present && (2'(record_end / 32) == last_beat) && (record_end < 128);
        header_short[q] |= code_class[j] && last_present && (2'(record_end / 32) == last_beat) && (record_end < 128) && (record_end % 32 > 16);
        header_at_16[q] |= code_class[j] && (record_end % 32 == 16);
        after_count[q] |= count_at[record_end] & {3{code_class[j]}};
      end
    end
  end

  // NEXT POINTER, ONE-HOT
  // Each position is reached from one earlier position per record length, so
  // the one-hot pointer is formed directly rather than decoded from the select.
  logic [31:0] next_plain_onehot;
  logic [31:0] next_frame_onehot;

  always_comb begin
    next_plain_onehot = '0;
    next_frame_onehot = '0;
    for (int t = 0; t < 32; t++) begin
      for (int j = 0; j < 6; j++) begin
        int from_plain;
        int from_frame;
        from_plain = (t + 128 - record_length(j)) % 32;
        from_frame = (t + 128 - record_length(j) - 16) % 32;
        next_plain_onehot[t] |= ptr_onehot[from_plain] && head_class[6*from_plain + j];
        next_frame_onehot[t] |= ptr_onehot[from_frame] && head_class[6*from_frame + j];
      end
    end
  end

  // SELECT AT THE POINTER
  logic [1:0] sel_pop_plain;
  logic [1:0] sel_pop_frame;
  logic [4:0] sel_next_plain;
  logic [4:0] sel_next_frame;
  logic       sel_fits_plain;
  logic       sel_fits_frame;
  logic       sel_over;
  logic       sel_at_burst_end;
  logic       sel_header_short;
  logic       sel_header_in_last;
  logic       sel_header_at_16;
  logic       sel_bad;
  logic [2:0] sel_after_count;
  logic [5:0] sel_class;

  always_comb begin
    sel_pop_plain = 2'd0;
    sel_pop_frame = 2'd0;
    sel_next_plain = 5'd0;
    sel_next_frame = 5'd0;
    sel_after_count = 3'd0;
    sel_class = 6'd0;
    for (int q = 0; q < 32; q++) begin
      sel_pop_plain |= pop_plain[q] & {2{ptr_onehot[q]}};
      sel_pop_frame |= pop_frame[q] & {2{ptr_onehot[q]}};
      sel_next_plain |= next_plain[q] & {5{ptr_onehot[q]}};
      sel_next_frame |= next_frame[q] & {5{ptr_onehot[q]}};
      sel_after_count |= after_count[q] & {3{ptr_onehot[q]}};
      sel_class |= head_class[6*q +: 6] & {6{ptr_onehot[q]}};
    end
    sel_fits_plain = |(fits_plain & ptr_onehot);
    sel_fits_frame = |(fits_frame & ptr_onehot);
    sel_over = |(over & ptr_onehot);
    sel_at_burst_end = |(at_burst_end & ptr_onehot);
    sel_header_short = |(header_short & ptr_onehot);
    sel_header_in_last = |(header_in_last & ptr_onehot);
    sel_header_at_16 = |(header_at_16 & ptr_onehot);
    sel_bad = |(bad & ptr_onehot);
  end

  // STEP
  logic       record_mode;
  logic       header_mode;
  logic       discard_mode;
  logic       go;
  logic       record_bad;
  logic       cut_after;
  logic       header_step;
  logic [2:0] header_count;
  logic       header_zero;
  logic       header_short_now;
  logic       header_clean_end;
  logic       header_in_last_now;
  logic       header_real;
  logic       padding;
  logic       malformed_header;
  logic       malformed;
  logic       redirect;
  logic [1:0] record_pop;
  logic [1:0] discard_pop;
  logic       discard_done;
  logic       next_last;
  logic       burst_done;
  logic [2:0] next_beat;       // one-hot, the beat after the in-last beat
  logic       next_present;
  logic [2:0] next_count;
  logic       chain;

  always_comb begin
    record_mode = (mode == MODE_RECORD);
    header_mode = (mode == MODE_HEADER);
    discard_mode = (mode == MODE_DISCARD);

    // A bad code has no length, so it steps at once and the frame is
    // discarded through its last beat, wherever that beat is.
    go = (beats != 3'd0) && (!record_mode || sel_bad || (last_q ? sel_fits_frame : sel_fits_plain) || last_present);

    // record checks
    record_bad = sel_bad || sel_over;
    cut_after = !last_q && sel_at_burst_end;

    // header after the record, or at the pointer in header mode
    header_step = header_mode || (record_mode && last_q && !record_bad);
    header_count = header_mode ? count_at[0] : sel_after_count;
    header_zero = (header_count == 3'd0);
    header_short_now = record_mode && sel_header_short;
    header_clean_end = record_mode && sel_at_burst_end;
    header_in_last_now = header_mode ? (last_present && (last_beat == 2'd0)) : sel_header_in_last;
    header_real = header_step && !header_short_now && !header_clean_end && !header_zero;
    padding = header_step && (header_short_now || (header_zero && header_in_last_now && !header_clean_end));
    malformed_header = header_step && ((header_zero && !header_in_last_now && !header_clean_end && !header_short_now)
                                       || (header_real && header_in_last_now && record_mode && sel_header_at_16));
    malformed = (record_mode && (record_bad || cut_after)) || malformed_header;
    redirect = malformed || padding || (header_step && header_clean_end);

    // A burst that ends cleanly pops its in-last beat at once, and when the
    // next burst's first beat is already in the window its header is taken in
    // the same step, so a new burst costs no step of its own.
    burst_done = record_mode && !malformed && (padding || (header_step && header_clean_end)) && (last_beat != 2'd3);
    next_beat = 3'd1 << last_beat;
    next_present = ({1'b0, beats} > {2'b00, last_beat} + 4'd1);
    next_count = (count_at[32] & {3{next_beat[0]}}) | (count_at[64] & {3{next_beat[1]}}) | (count_at[96] & {3{next_beat[2]}});
    chain = burst_done && next_present && (next_count != 3'd0);

    // beats leaving the window
    if (sel_over || burst_done) begin
      record_pop = last_beat + 2'd1;
    end else begin
      record_pop = last_q ? sel_pop_frame : sel_pop_plain;
    end
    discard_done = last_present && (last_beat != 2'd3);
    discard_pop = discard_done ? (last_beat + 2'd1) : ((beats >= 3'd3) ? 2'd3 : beats[1:0]);
    if (!go) begin
      pop = 2'd0;
    end else if (record_mode) begin
      pop = record_pop;
    end else if (discard_mode) begin
      pop = discard_pop;
    end else begin
      pop = 2'd0;
    end

    // next record of a frame
    if (record_index == 7'd1) begin
      next_last = (frame_saturated == 3'd2);
    end else if (record_index == 7'd2) begin
      next_last = (frame_saturated == 3'd3);
    end else if (record_index == 7'd3) begin
      next_last = (frame_saturated == 3'd4);
    end else begin
      next_last = (frame_count == record_index + 7'd1);
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mode <= MODE_HEADER;
      ptr <= 5'd0;
      ptr_onehot <= 32'd1;
      last_q <= 1'b0;
      frame_saturated <= 3'd0;
      record_index <= 7'd1;
    end else if (go && !hold) begin
      if (discard_mode) begin
        if (discard_done) begin
          mode <= MODE_HEADER;
          ptr <= 5'd0;
          ptr_onehot <= 32'd1;
        end
      end else if (chain) begin
        mode <= MODE_RECORD;
        ptr <= 5'd16;
        ptr_onehot <= 32'd1 << 16;
        last_q <= (next_count == 3'd1);
        frame_saturated <= next_count;
        record_index <= 7'd1;
      end else if (redirect) begin
        mode <= (record_mode && last_present && ({1'b0, record_pop} == {1'b0, last_beat} + 3'd1)) ? MODE_HEADER : MODE_DISCARD;
        ptr <= 5'd0;
        ptr_onehot <= 32'd1;
      end else if (header_step) begin
        mode <= MODE_RECORD;
        ptr <= header_mode ? 5'd16 : sel_next_frame;
        ptr_onehot <= header_mode ? 32'd1 << 16 : next_frame_onehot;
        last_q <= (header_count == 3'd1);
        frame_saturated <= header_count;
        record_index <= 7'd1;
      end else begin
        ptr <= sel_next_plain;
        ptr_onehot <= next_plain_onehot;
        last_q <= next_last;
        record_index <= record_index + 7'd1;
      end
    end
  end

  // OUTPUTS
  assign pointer = ptr;
  assign take_record = go && record_mode && !record_bad;
  assign record_last = last_q;
  assign take_header = go && (header_real || chain);
  assign header_offset = header_mode ? 7'b0000001 : {sel_class, 1'b0};
  assign header_beat = next_beat & {3{chain}};
  assign abort = go && malformed;

endmodule
