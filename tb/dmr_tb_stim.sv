package dmr_tb_stim;
  import dmr_pkg::*;
  import dmr_tb_model::*;

  // RECORD MIXES
  localparam int MIX_ANY = 0;
  localparam int MIX_BUDGET = 1;                 // running average under a target, with runs of raw records
  localparam int MIX_LONG = 2;
  localparam int MIX_SHORT = 3;
  localparam int MIX_ZERO = 4;
  localparam int MIX_EXACT32 = 5;                // eight records of 256 bytes in all
  localparam int MIX_DATA = 6;
  localparam int MIX_DELTA1 = 7;
  localparam int MIX_RAW = 8;

  // Faults the builder finds in its own requests; the bench counts them as errors.
  int    stim_errors;
  string stim_text;

  function automatic void stim_fail(string text);
    stim_errors++;
    stim_text = text;
    $display("ERROR bench stimulus: %s", text);
  endfunction

  function automatic int low_bit(logic [63:0] m, int from);
    for (int b = from; b < 64; b++)
      if (m[b])
        return b;
    return 64;
  endfunction

  function automatic int high_bit(logic [63:0] m);
    for (int b = 63; b >= 0; b--)
      if (m[b])
        return b;
    return -1;
  endfunction

  // The frame builder and the ingress beat queue. The model takes every frame at the moment its bytes are
  // queued, which is the order in which the design will see them. Kept in a class so that its byte loops are
  // compiled once rather than at every call site.
  class frame_source;

    reference_model model;

    // BEAT QUEUE
    logic [255:0] q_data [$];
    bit           q_last [$];
    bit           q_hold [$];
    int           q_serial [$];
    logic [7:0]   burst_bytes [$];
    int           burst_frames;
    int           beat_serial;

    // FRAME UNDER CONSTRUCTION
    logic [519:0] frm [64];
    int           frm_line [64];
    int           frm_n;

    // RECORD CHOICE
    int           raw_run_left;
    longint       budget_bytes;
    longint       budget_lines;
    int           budget_target;
    int           exact_phase;

    // PAGES AND SEQUENCES
    logic [9:0]   gen_seq;
    int           page_count;
    logic [63:0]  part_mask [8];

    // STATISTICS
    longint       stat_frames;
    longint       stat_lines;
    longint       stat_bytes;

    function new(reference_model shared_model);
      model = shared_model;
      burst_frames = 0;
      beat_serial = 0;
      frm_n = 0;
      raw_run_left = 0;
      budget_bytes = 0;
      budget_lines = 0;
      budget_target = 30;
      exact_phase = 0;
      gen_seq = '0;
      page_count = 0;
      stat_frames = 0;
      stat_lines = 0;
      stat_bytes = 0;
    endfunction

    function void clear_queue();
      q_data.delete();
      q_last.delete();
      q_hold.delete();
      q_serial.delete();
      burst_bytes.delete();
      burst_frames = 0;
    endfunction

    // RECORDS
    function logic [519:0] make_record(logic [7:0] code);
      logic [519:0] r;
      int len;
      r = '0;
      r[7:0] = code;
      len = record_length(code);
      for (int k = 1; k < len; k++)
        r[8 * k +: 8] = 8'($urandom);
      return r;
    endfunction

    function logic [7:0] code_of(int n);
      case (n)
        0: return CODE_ZERO;
        1: return CODE_REPEAT;
        2: return CODE_DELTA1;
        3: return CODE_DELTA2;
        4: return CODE_DELTA4;
        default: return CODE_RAW;
      endcase
    endfunction

    function logic [7:0] pick_code(int mix);
      longint deficit;
      logic [7:0] code;
      case (mix)
        MIX_LONG: return ($urandom_range(1) != 0) ? CODE_RAW : CODE_DELTA4;
        MIX_SHORT: return code_of($urandom_range(3, 1));
        MIX_ZERO: return CODE_ZERO;
        MIX_DATA: return code_of($urandom_range(5, 1));
        MIX_DELTA1: return CODE_DELTA1;
        MIX_RAW: return CODE_RAW;
        MIX_EXACT32: begin
          // 41 x 5 + 25 x 2 + 1 = 256 bytes for every eight records
          exact_phase++;
          case (exact_phase % 8)
            1, 2, 3, 4, 5: return CODE_DELTA4;
            6, 7: return CODE_DELTA2;
            default: return CODE_ZERO;
          endcase
        end
        MIX_BUDGET: begin
          if (raw_run_left > 0) begin
            raw_run_left--;
            return CODE_RAW;
          end
          deficit = budget_target * (budget_lines + 1) - budget_bytes;
          if (deficit > 250 && $urandom_range(99) < 8) begin
            raw_run_left = $urandom_range(5, 2);
            return CODE_RAW;
          end
          repeat (8) begin
            code = code_of($urandom_range(5));
            if (record_length(code) <= deficit + 20)
              return code;
          end
          return CODE_ZERO;
        end
        default: return code_of($urandom_range(5));
      endcase
    endfunction

    function void fill_records(logic [63:0] mask, int mix);
      if (mix == MIX_BUDGET)
        budget_bytes += HEADER_BYTES;
      frm_n = 0;
      for (int b = 0; b < 64; b++) begin
        if (mask[b]) begin
          frm[frm_n] = make_record(pick_code(mix));
          frm_line[frm_n] = b;
          if (mix == MIX_BUDGET) begin
            budget_bytes += record_length(frm[frm_n][7:0]);
            budget_lines++;
          end
          frm_n++;
        end
      end
    endfunction

    // Records of the given codes on the odd lines 1, 3, 5 and so on.
    function logic [63:0] fill_codes(logic [7:0] codes [$]);
      logic [63:0] m;
      m = '0;
      frm_n = codes.size();
      for (int k = 0; k < codes.size(); k++) begin
        frm[k] = make_record(codes[k]);
        frm_line[k] = 2 * k + 1;
        m[2 * k + 1] = 1'b1;
      end
      return m;
    endfunction

    // Records of the given codes on consecutive lines from first_line.
    function logic [63:0] fill_run(logic [7:0] codes [$], int first_line);
      logic [63:0] m;
      m = '0;
      frm_n = codes.size();
      for (int k = 0; k < codes.size(); k++) begin
        frm[k] = make_record(codes[k]);
        frm_line[k] = first_line + k;
        m[first_line + k] = 1'b1;
      end
      return m;
    endfunction

    // Records of the given codes on the set lines of the mask, in ascending line order.
    function void fill_mask(logic [63:0] mask, logic [7:0] codes [$]);
      frm_n = 0;
      for (int b = 0; b < 64; b++) begin
        if (mask[b]) begin
          if (frm_n >= codes.size()) begin
            stim_fail("fewer codes than set mask bits");
            return;
          end
          frm[frm_n] = make_record(codes[frm_n]);
          frm_line[frm_n] = b;
          frm_n++;
        end
      end
    endfunction

    // BURSTS
    // Byte offset in its beat of the next byte queued.
    function int beat_offset();
      return burst_bytes.size() % 32;
    endfunction

    // A beat is queued once the byte after it exists, so the last beat of a burst can still take in_last.
    function void push_beat(bit last);
      logic [255:0] data;
      data = '0;
      for (int k = 0; k < 32; k++)
        data[8 * k +: 8] = burst_bytes[k];
      q_data.push_back(data);
      q_last.push_back(last);
      q_hold.push_back(1'b0);
      q_serial.push_back(beat_serial++);
      // The simulator's slice [32:$] of a 32-byte queue keeps one byte, so the
      // beat is taken off byte by byte.
      for (int k = 0; k < 32; k++)
        void'(burst_bytes.pop_front());
    endfunction

    function void put_byte(logic [7:0] value);
      if (burst_bytes.size() == 32)
        push_beat(0);
      burst_bytes.push_back(value);
    endfunction

    // pad 0: zero bytes; pad 1: a zero mask where a header would fit, random bytes elsewhere
    function void burst_end(int pad);
      int rest;
      if (burst_bytes.size() == 0) begin
        burst_frames = 0;
        return;
      end
      rest = 32 - burst_bytes.size();
      for (int k = 0; k < rest; k++) begin
        if (pad == 0 || (rest >= HEADER_BYTES && k < 8))
          burst_bytes.push_back(8'h00);
        else
          burst_bytes.push_back(8'($urandom));
      end
      push_beat(1);
      burst_frames = 0;
    endfunction

    function void header_bytes(ref logic [7:0] bytes [$], input logic [47:0] page, input logic [9:0] seq,
                               input logic [63:0] mask);
      logic [15:0] field;
      field = {6'($urandom), seq};
      for (int k = 0; k < 8; k++)
        bytes.push_back(mask[8 * k +: 8]);
      for (int k = 0; k < 6; k++)
        bytes.push_back(page[8 * k +: 8]);
      bytes.push_back(field[7:0]);
      bytes.push_back(field[15:8]);
    endfunction

    function void record_bytes(ref logic [7:0] bytes [$], input logic [519:0] record);
      for (int k = 0; k < record_length(record[7:0]); k++)
        bytes.push_back(record[8 * k +: 8]);
    endfunction

    function void put_all(logic [7:0] bytes [$], int count);
      for (int k = 0; k < count; k++)
        put_byte(bytes[k]);
    endfunction

    // FRAMES
    // A good frame with the records in frm.
    function void emit_frame(logic [47:0] page, logic [9:0] seq, logic [63:0] mask);
      logic [7:0] bytes [$];
      int i;
      header_bytes(bytes, page, seq, mask);
      for (int r = 0; r < frm_n; r++)
        record_bytes(bytes, frm[r]);
      put_all(bytes, bytes.size());
      i = model.header(page, seq, mask);
      if (i >= 0)
        for (int r = 0; r < frm_n; r++)
          model.record(i, frm_line[r], frm[r], seq);
      model.frame_end(i, 0);
      burst_frames++;
      stat_frames++;
      stat_lines += frm_n;
      stat_bytes += bytes.size();
    endfunction

    // Record number good carries an unknown code; random bytes follow up to the end of the in_last beat.
    function void emit_bad_code(logic [47:0] page, logic [9:0] seq, logic [63:0] mask, int good,
                                logic [7:0] code, int garbage);
      logic [7:0] bytes [$];
      int i;
      header_bytes(bytes, page, seq, mask);
      for (int r = 0; r < good; r++)
        record_bytes(bytes, frm[r]);
      bytes.push_back(code);
      for (int k = 0; k < garbage; k++)
        bytes.push_back(8'($urandom));
      put_all(bytes, bytes.size());
      i = model.header(page, seq, mask);
      if (i >= 0)
        for (int r = 0; r < good; r++)
          model.record(i, frm_line[r], frm[r], seq);
      model.frame_end(i, 1);
      burst_end(1);
    endfunction

    // The in_last beat ends inside the frame. cut_beat picks the beat boundary, counted from the first one
    // with the whole header before it; the records wholly before the boundary are dispatched.
    function void emit_truncated(logic [47:0] page, logic [9:0] seq, logic [63:0] mask, int cut_beat);
      logic [7:0] bytes [$];
      int start;
      int first;
      int last_boundary;
      int boundary;
      int offset;
      int good;
      int i;
      header_bytes(bytes, page, seq, mask);
      for (int r = 0; r < frm_n; r++)
        record_bytes(bytes, frm[r]);
      start = burst_bytes.size();
      first = ((start + HEADER_BYTES + 31) / 32) * 32;
      last_boundary = ((start + bytes.size() - 1) / 32) * 32;
      if (first > last_boundary) begin
        stim_fail("frame too short to cut at a beat boundary");
        last_boundary = first;
      end
      boundary = first + 32 * cut_beat;
      if (boundary > last_boundary)
        boundary = last_boundary;
      offset = start + HEADER_BYTES;
      good = 0;
      for (int r = 0; r < frm_n; r++) begin
        offset += record_length(frm[r][7:0]);
        if (offset <= boundary)
          good = r + 1;
      end
      put_all(bytes, boundary - start);
      i = model.header(page, seq, mask);
      if (i >= 0)
        for (int r = 0; r < good; r++)
          model.record(i, frm_line[r], frm[r], seq);
      model.frame_end(i, 1);
      burst_end(0);
    endfunction

    // A header with a zero mask, followed by enough bytes that it lies in a beat before the in_last one.
    function void emit_zero_mask_header(int garbage);
      logic [7:0] bytes [$];
      int i;
      header_bytes(bytes, {16'($urandom), 32'($urandom)}, 10'($urandom), '0);
      for (int k = 0; k < garbage; k++)
        bytes.push_back(8'($urandom));
      put_all(bytes, bytes.size());
      i = model.header('0, '0, '0);
      model.frame_end(i, 1);
      burst_end(1);
    endfunction

    // PAGES
    function logic [47:0] new_page();
      page_count++;
      return {16'($urandom), 16'(page_count), 16'($urandom)};
    endfunction

    function logic [63:0] random_subset(logic [63:0] allowed, int count);
      logic [63:0] m;
      int tries;
      m = '0;
      tries = 0;
      while ($countones(m) < count && tries < 2000) begin
        int b;
        b = $urandom_range(63);
        if (allowed[b])
          m[b] = 1'b1;
        tries++;
      end
      return m;
    endfunction

    // Splits the 64 lines of a page over parts frames, each one nonempty.
    // style 1: one lane a frame, style 2: contiguous runs, otherwise random.
    function void split_page(int parts, int style);
      for (int p = 0; p < 8; p++)
        part_mask[p] = '0;
      for (int b = 0; b < 64; b++) begin
        int p;
        case (style)
          1: p = (b % 4) % parts;
          2: p = b / ((64 + parts - 1) / parts);
          default: p = $urandom_range(parts - 1);
        endcase
        part_mask[p][b] = 1'b1;
      end
      // an empty part takes the lowest line of a part that has two or more
      for (int p = 0; p < parts; p++) begin
        if (part_mask[p] != '0)
          continue;
        for (int q = 0; q < parts; q++) begin
          if ($countones(part_mask[q]) >= 2) begin
            int b;
            b = low_bit(part_mask[q], 0);
            part_mask[q][b] = 1'b0;
            part_mask[p][b] = 1'b1;
            break;
          end
        end
      end
    endfunction

  endclass

endpackage
