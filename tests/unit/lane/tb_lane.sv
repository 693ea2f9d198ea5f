// Unit testbench of one lane against a reference model of the sequence table and expansion.
module tb_lane;
  import dmr_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = !clk;

  // DUT
  logic                   rec_valid = 1'b0;
  logic [REC_DATA_W-1:0]  rec_data = '0;
  logic [LINE_W-1:0]      rec_line = '0;
  logic [SLOT_W-1:0]      rec_slot = '0;
  logic [SEQ_W-1:0]       rec_seq = '0;
  logic                   rec_cmd_valid = 1'b0;
  logic                   rec_cmd_code = 1'b0;
  logic [SLOT_W-1:0]      rec_cmd_slot = '0;
  logic                   csr_record_write;
  logic                   rec_credit;
  logic                   dr_req_valid = 1'b0;
  logic [SLOT_W-1:0]      dr_req_slot = '0;
  logic [LANE_LINE_W-1:0] dr_req_line = '0;
  logic                   dr_credit = 1'b0;
  logic                   dr_rvalid;
  logic                   dr_rzero;
  logic [255:0]           dr_rdata;
  logic                   dr_done_valid;
  logic [SLOT_W-1:0]      dr_done_slot;
  logic                   csr_record_stale;
  logic [5:0]             scan_out;

  dmr_lane dut (
    .clk, .rst_n,
    .rec_valid, .rec_data, .rec_line, .rec_slot, .rec_seq, .rec_cmd_valid, .rec_cmd_code, .rec_cmd_slot, .rec_credit,
    .dr_req_valid, .dr_req_slot, .dr_req_line, .dr_credit,
    .dr_rvalid, .dr_rzero, .dr_rdata, .dr_done_valid, .dr_done_slot,
    .csr_record_stale, .csr_record_write,
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(6'd0), .scan_out
  );

  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // REFERENCE MODEL
  bit          model_written [8][16];
  bit [2:0]    model_code [8][16];
  bit [9:0]    model_seq [8][16];
  bit [511:0]  model_line [8][16];
  int          expected_stale = 0;
  int          seen_stale = 0;

  function automatic bit [511:0] expand(bit [7:0] code, bit [511:0] payload);
    bit [7:0]  bytes [64];
    bit [63:0] base;
    bit [63:0] words [8];
    bit [511:0] line;
    int width;
    for (int k = 0; k < 64; k++) bytes[k] = payload[8*k +: 8];
    base = '0;
    for (int k = 0; k < 8; k++) base[8*k +: 8] = bytes[k];
    width = (code == 8'h02) ? 1 : (code == 8'h03) ? 2 : 4;
    for (int i = 0; i < 8; i++) begin
      bit [63:0] delta;
      delta = '0;
      if (code >= 8'h02 && code <= 8'h04) begin
        for (int b = 0; b < width; b++) delta[8*b +: 8] = bytes[8 + width*i + b];
        if (delta[8*width - 1]) for (int b = width; b < 8; b++) delta[8*b +: 8] = 8'hff;
      end
      case (code)
        8'h00: words[i] = '0;
        8'h01: words[i] = base;
        8'h05: for (int b = 0; b < 8; b++) words[i][8*b +: 8] = bytes[8*i + b];
        default: words[i] = base + delta;
      endcase
    end
    for (int i = 0; i < 8; i++) line[64*i +: 64] = words[i];
    return line;
  endfunction

  // PARSER SIDE
  typedef struct {
    bit         cmd;
    bit [7:0]   code;
    bit [2:0]   slot;
    bit [3:0]   line;
    bit [9:0]   seq;
    bit [511:0] payload;
    int         gap;      // idle cycles before this one
  } record_t;

  record_t send_queue[$];
  int      credits = LANE_QUEUE;
  int      credit_stalls = 0;
  int      gap_left = 0;
  bit      gap_loaded = 0;
  int      lane_index = 1;
  longint  last_send_cycle = 0;

  function automatic void model_apply(record_t r);
    if (r.cmd) begin
      if (r.code == 8'h00) for (int l = 0; l < 16; l++) model_written[r.slot][l] = 0;
      return;
    end
    if (!model_written[r.slot][r.line] || (10'(r.seq - model_seq[r.slot][r.line]) < 10'd512)) begin
      model_written[r.slot][r.line] = 1;
      model_code[r.slot][r.line] = r.code[2:0];
      model_seq[r.slot][r.line] = r.seq;
      model_line[r.slot][r.line] = expand(r.code, r.payload);
    end else begin
      expected_stale++;
    end
  endfunction

  int merged = 0;
  int max_waiting = 0;
  always @(posedge clk) if (dut.u_queue.waiting > max_waiting) max_waiting = dut.u_queue.waiting;
  int merge_percent = 70;
  always @(posedge clk) begin
    if (rec_credit) credits++;
    if (csr_record_stale) seen_stale++;
    rec_valid <= 1'b0;
    rec_cmd_valid <= 1'b0;
    if (send_queue.size() > 0) begin
      if (!gap_loaded) begin
        gap_left = send_queue[0].gap;
        gap_loaded = 1;
      end
      if (gap_left > 0) begin
        gap_left--;
      end else if (credits == 0) begin
        credit_stalls++;
      end else begin
        record_t r;
        int n;
        n = 1;
        // a clear may share its cycle with the record behind it, a record with the fence behind it
        if (send_queue.size() > 1 && credits > 1 && send_queue[1].gap == 0 && $urandom_range(99) < merge_percent) begin
          if ((send_queue[0].cmd && send_queue[0].code == 8'h00 && !send_queue[1].cmd) ||
              (!send_queue[0].cmd && send_queue[1].cmd && send_queue[1].code == 8'h01))
            n = 2;
        end
        if (n == 2) merged++;
        for (int k = 0; k < n; k++) begin
          r = send_queue.pop_front();
          credits--;
          model_apply(r);
          if (r.cmd) begin
            rec_cmd_valid <= 1'b1;
            rec_cmd_code <= r.code[0];
            rec_cmd_slot <= r.slot;
          end else begin
            rec_valid <= 1'b1;
            rec_slot <= r.slot;
            rec_seq <= r.seq;
            rec_line <= {r.line, 2'(lane_index)};
            rec_data <= {r.payload, r.code};
          end
        end
        gap_loaded = 0;
        last_send_cycle = cycle;
      end
    end
    if (credits > LANE_QUEUE) fail("credit count above queue size");
  end

  function automatic bit [511:0] random_payload();
    bit [511:0] p;
    for (int k = 0; k < 16; k++) p[32*k +: 32] = $urandom;
    return p;
  endfunction

  task automatic push_record(bit [2:0] slot, bit [3:0] line, bit [9:0] seq, bit [7:0] code, int gap = 0);
    record_t r;
    r.cmd = 0;
    r.code = code;
    r.slot = slot;
    r.line = line;
    r.seq = seq;
    r.payload = random_payload();
    r.gap = gap;
    send_queue.push_back(r);
  endtask

  task automatic push_command(bit [2:0] slot, bit [7:0] code, int gap = 0);
    record_t r;
    r.cmd = 1;
    r.code = code;
    r.slot = slot;
    r.line = 4'($urandom);
    r.seq = 10'($urandom);
    r.payload = random_payload();
    r.gap = gap;
    send_queue.push_back(r);
  endtask

  // FENCE TRACKING
  bit   done_seen [8];
  longint last_write_cycle [8];
  always @(posedge clk) begin
    if (dut.u_arbiter.port_enable && dut.u_arbiter.port_write)
      last_write_cycle[dut.u_arbiter.port_address[7:5]] = cycle;
    if (dr_done_valid) begin
      if (done_seen[dr_done_slot]) fail($sformatf("second done for slot %0d", dr_done_slot));
      done_seen[dr_done_slot] = 1;
      if ((dut.u_queue.waiting + dut.u_queue.ready) != 0 && fence_expect_empty) fail("done while records still queued");
      checks++;
    end
  end
  bit fence_expect_empty = 0;

  task automatic wait_done(bit [2:0] slot);
    int timeout = 0;
    while (!done_seen[slot]) begin
      @(posedge clk);
      timeout++;
      if (timeout > 5000) begin
        fail($sformatf("no done for slot %0d", slot));
        return;
      end
    end
    done_seen[slot] = 0;
  endtask

  // DRAIN SIDE
  typedef struct {
    bit         zero;
    bit [511:0] line;
    bit [2:0]   slot;
    bit [3:0]   line_index;
    longint     issued;
  } expect_t;

  bit [6:0] drain_queue[$];
  expect_t  expect_queue[$];
  int       requests_open = 0;        // requests without a started response
  int       requests_open_max = 0;
  int       lines_started = 0;
  int       lines_held_max = 0;
  longint   credit_due[$];            // when each received line's entry comes free
  longint   credit_sent[$];           // credits not yet usable by the lane
  int       credits_usable = 0;
  int       credit_delay_min = 0;
  int       credit_delay_max = 4;
  bit       second_beat = 0;
  bit [255:0] first_beat;
  int       responses = 0;
  longint   read_latency_max = 0;

  function automatic int lines_held();
    return lines_started - credits_usable;
  endfunction

  task automatic line_received(expect_t e);
    longint due;
    checks++;
    responses++;
    if (cycle - e.issued > read_latency_max) read_latency_max = cycle - e.issued;
    // At the soonest the top drives the credit from the edge after the line lands.
    due = cycle + 1 + $urandom_range(credit_delay_max, credit_delay_min);
    credit_due.push_back(due);
  endtask

  always @(posedge clk) begin
    dr_req_valid <= 1'b0;
    dr_credit <= 1'b0;

    // CREDITS AT THE LANE
    // A credit counts against the lines sent three edges after it is driven,
    // because the lane's input and output registers stand between the credit
    // and the first response that can use it.
    while (credit_sent.size() > 0 && credit_sent[0] <= cycle - 3) begin
      void'(credit_sent.pop_front());
      credits_usable++;
    end

    // RESPONSES
    if (dr_rzero && dr_rvalid) fail("zero and data together");
    if (!second_beat && (dr_rvalid || dr_rzero)) begin
      requests_open--;
      lines_started++;
      if (lines_held() > lines_held_max) lines_held_max = lines_held();
      if (lines_held() > DRAIN_CREDITS) fail($sformatf("line sent without an entry credit, %0d lines held", lines_held()));
    end
    if (second_beat) begin
      expect_t e;
      if (!dr_rvalid) fail("second beat missing");
      e = expect_queue.pop_front();
      if (e.zero) fail("data beats for a zero line");
      else if ({dr_rdata, first_beat} !== e.line) begin
        fail($sformatf("slot %0d line %0d data mismatch", e.slot, e.line_index));
        $display("  got  %h", {dr_rdata, first_beat});
        $display("  want %h", e.line);
      end
      line_received(e);
      second_beat = 0;
    end else if (dr_rvalid) begin
      if (expect_queue.size() == 0) fail("unexpected data beat");
      first_beat = dr_rdata;
      second_beat = 1;
    end else if (dr_rzero) begin
      expect_t e;
      if (expect_queue.size() == 0) fail("unexpected zero response");
      e = expect_queue.pop_front();
      if (!e.zero) fail($sformatf("zero response for a data line, slot %0d line %0d", e.slot, e.line_index));
      line_received(e);
    end

    // ENTRY CREDITS
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credit_sent.push_back(cycle);
      dr_credit <= 1'b1;
      if (lines_started - credits_usable - credit_sent.size() < 0) fail("entry credit returned for no line");
    end

    // REQUESTS
    if (drain_queue.size() > 0 && requests_open < DRAIN_REQUESTS) begin
      bit [6:0] request;
      expect_t e;
      request = drain_queue.pop_front();
      requests_open++;
      e.slot = request[6:4];
      e.line_index = request[3:0];
      e.zero = !model_written[e.slot][e.line_index] || model_code[e.slot][e.line_index] == 3'd0;
      e.line = model_line[e.slot][e.line_index];
      e.issued = cycle;
      expect_queue.push_back(e);
      dr_req_valid <= 1'b1;
      dr_req_slot <= e.slot;
      dr_req_line <= e.line_index;
    end
    if (requests_open > requests_open_max) requests_open_max = requests_open;
    if (requests_open > DRAIN_REQUESTS) fail($sformatf("%0d requests outstanding", requests_open));
  end

  function automatic bit slot_draining(bit [2:0] slot);
    foreach (drain_queue[i]) if (drain_queue[i][6:4] == slot) return 1;
    foreach (expect_queue[i]) if (expect_queue[i].slot == slot) return 1;
    return 0;
  endfunction

  task automatic drain_slot(bit [2:0] slot);
    for (int l = 0; l < 16; l++) drain_queue.push_back({slot, 4'(l)});
  endtask

  task automatic wait_idle();
    int timeout = 0;
    while (send_queue.size() > 0 || drain_queue.size() > 0 || expect_queue.size() > 0 || credit_due.size() > 0 || credit_sent.size() > 0
           || (dut.u_queue.waiting + dut.u_queue.ready) != 0) begin
      @(posedge clk);
      timeout++;
      if (timeout > 20000) begin
        fail("bench did not go idle");
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic report(string name);
    $display("CASE %-28s errors so far %0d checks %0d stale %0d/%0d", name, errors, checks, seen_stale, expected_stale);
  endtask

  // CASES
  int burst_start;
  int burst_cycles;
  initial begin
    for (int s = 0; s < 8; s++) for (int l = 0; l < 16; l++) model_written[s][l] = 0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // slot never cleared after reset reads as zero lines
    drain_slot(5);
    wait_idle();
    report("unwritten after reset");

    // latency from the lane pins to the page-buffer write
    push_command(0, CMD_CLEAR);
    wait_idle();
    begin
      longint sent;
      push_record(0, 4'd3, 10'd1, 8'h05);
      wait_idle();
      sent = last_send_cycle;
      // edges from the lane input register to the page-buffer write
      $display("MEASURE input_register_to_write_edges %0d", last_write_cycle[0] - sent - 1);
      if (last_write_cycle[0] - sent - 1 != 3) fail("input register to first write is not three edges");
      checks++;
    end
    report("latency");

    // every code, some lines unwritten
    push_command(0, CMD_CLEAR);
    for (int l = 0; l < 12; l++) push_record(0, 4'(l), 10'd1, 8'(l % 6), l % 3);
    push_command(0, CMD_FENCE);
    wait_done(0);
    drain_slot(0);
    wait_idle();
    report("codes");

    // signs of the deltas, both rows of delta4
    push_command(1, CMD_CLEAR);
    for (int l = 0; l < 16; l++) push_record(1, 4'(l), 10'd7, 8'(2 + l % 3));
    push_command(1, CMD_FENCE);
    wait_done(1);
    drain_slot(1);
    wait_idle();
    report("deltas");

    // stale drops and replays, back to back and with gaps
    for (int gap = 0; gap < 4; gap++) begin
      bit [2:0] slot;
      slot = 3'(2 + gap);
      push_command(slot, CMD_CLEAR);
      push_record(slot, 0, 10'd100, 8'h05, gap);
      push_record(slot, 0, 10'd99, 8'h02, gap);
      push_record(slot, 0, 10'd100, 8'h03, gap);
      push_record(slot, 1, 10'd1020, 8'h04, gap);
      push_record(slot, 1, 10'd3, 8'h01, gap);
      push_record(slot, 2, 10'd3, 8'h05, gap);
      push_record(slot, 2, 10'd1020, 8'h01, gap);
      push_record(slot, 3, 10'd0, 8'h02, gap);
      push_record(slot, 3, 10'd512, 8'h05, gap);
      push_record(slot, 4, 10'd0, 8'h05, gap);
      push_record(slot, 4, 10'd511, 8'h00, gap);
      push_record(slot, 5, 10'd9, 8'h00, gap);
      push_record(slot, 5, 10'd8, 8'h05, gap);
      push_record(slot, 5, 10'd10, 8'h05, gap);
      push_record(slot, 5, 10'd10, 8'h04, gap);
      push_record(slot, 6, 10'd200, 8'h01, gap);
      push_record(slot, 7, 10'd200, 8'h01, gap);
      push_record(slot, 6, 10'd199, 8'h05, gap);
      push_command(slot, CMD_FENCE);
      wait_done(slot);
      drain_slot(slot);
      wait_idle();
    end
    report("stale and replay");

    // clear followed at once by an older record
    for (int gap = 0; gap < 3; gap++) begin
      push_command(2, CMD_CLEAR, gap);
      push_record(2, 0, 10'd5, 8'h01, gap);
      push_record(2, 1, 10'd2, 8'h02, 0);
      push_command(2, CMD_FENCE);
      wait_done(2);
      drain_slot(2);
      wait_idle();
    end
    report("clear bypass");

    // fence after a queue full of long records
    fence_expect_empty = 1;
    push_command(6, CMD_CLEAR);
    for (int l = 0; l < 16; l++) push_record(6, 4'(l), 10'd40, (l % 2 == 1) ? 8'h05 : 8'h04);
    push_command(6, CMD_FENCE);
    begin
      longint done_cycle;
      wait_done(6);
      done_cycle = cycle;
      if (last_write_cycle[6] >= done_cycle) fail("done before the last write");
      checks++;
    end
    fence_expect_empty = 0;
    drain_slot(6);
    wait_idle();
    report("fence order");

    // burst of eight raw records into an empty queue
    push_command(7, CMD_CLEAR);
    wait_idle();
    for (int l = 0; l < 8; l++) push_record(7, 4'(l), 10'd1, 8'h05);
    burst_start = int'(cycle);
    while (send_queue.size() > 0) @(posedge clk);
    burst_cycles = int'(cycle) - burst_start;
    if (burst_cycles > 9) fail($sformatf("burst of eight took %0d cycles", burst_cycles));
    checks++;
    push_command(7, CMD_FENCE);
    wait_done(7);
    drain_slot(7);
    wait_idle();
    report("credit burst");

    // drain while fills stream into another slot
    begin
      int stalls_before;
      longint start;
      push_command(3, CMD_CLEAR);
      for (int l = 0; l < 16; l++) push_record(3, 4'(l), 10'd300, 8'($urandom_range(0, 5)));
      push_command(3, CMD_FENCE);
      wait_done(3);
      push_command(4, CMD_CLEAR);
      for (int n = 0; n < 120; n++) push_record(4, 4'($urandom), 10'(301 + n), 8'($urandom_range(4, 5)));
      repeat (20) @(posedge clk);
      start = cycle;
      drain_slot(3);
      drain_slot(3);
      while (drain_queue.size() > 0 || expect_queue.size() > 0) @(posedge clk);
      $display("MEASURE drain_under_fill_cycles %0d (32 lines, fills left %0d)", cycle - start, send_queue.size());
      push_command(4, CMD_FENCE);
      wait_done(4);
      drain_slot(4);
      wait_idle();
    end
    report("drain under fill");

    // drain rate by record length, entries freed as soon as the top can
    credit_delay_max = 0;
    for (int kind = 0; kind < 3; kind++) begin
      longint start;
      bit [7:0] code;
      code = (kind == 0) ? 8'h05 : (kind == 1) ? 8'h02 : 8'h00;
      push_command(5, CMD_CLEAR);
      for (int l = 0; l < 16; l++) push_record(5, 4'(l), 10'd2, code);
      push_command(5, CMD_FENCE);
      wait_done(5);
      wait_idle();
      start = cycle;
      drain_slot(5);
      drain_slot(5);
      while (drain_queue.size() > 0 || expect_queue.size() > 0) @(posedge clk);
      $display("MEASURE drain_32_lines_code%0d_cycles %0d", code, cycle - start);
    end
    credit_delay_max = 4;
    report("drain rate");

    // entries held back by the top, so requests pile up in the lane
    push_command(5, CMD_CLEAR);
    for (int l = 0; l < 16; l++) push_record(5, 4'(l), 10'd3, 8'(l % 6));
    push_command(5, CMD_FENCE);
    wait_done(5);
    wait_idle();
    credit_delay_min = 40;
    credit_delay_max = 60;
    drain_slot(5);
    wait_idle();
    credit_delay_min = 0;
    credit_delay_max = 4;
    report("entries held");

    // every request and entry credit in use
    $display("MEASURE requests_open_max %0d lines_held_max %0d", requests_open_max, lines_held_max);
    if (requests_open_max != DRAIN_REQUESTS) fail($sformatf("at most %0d requests were pending", requests_open_max));
    if (lines_held_max != DRAIN_CREDITS) fail($sformatf("at most %0d lines were held", lines_held_max));
    checks += 2;

    // sustained mix at one record in four cycles with drains
    begin
      int stalls_before;
      longint start;
      int lines;
      stalls_before = credit_stalls;
      start = cycle;
      for (int round = 0; round < 6; round++) begin
        bit [2:0] slot;
        slot = 3'(round % 4);
        push_command(slot, CMD_CLEAR, 3);
        for (int l = 0; l < 16; l++) begin
          bit [7:0] code;
          case ($urandom_range(0, 3))
            0: code = 8'h05;
            1: code = 8'h00;
            2: code = 8'h04;
            default: code = 8'h02;
          endcase
          push_record(slot, 4'(l), 10'(round * 8 + l % 3), code, 3);
        end
        push_command(slot, CMD_FENCE, 3);
        wait_done(slot);
        drain_slot(slot);
      end
      wait_idle();
      $display("MEASURE sustained_credit_stalls %0d", credit_stalls - stalls_before);
      if (credit_stalls != stalls_before) fail("sender waited for credits at one record in four cycles");
      checks++;
    end
    report("sustained quarter rate");

    // clears of other slots beside every record, so entries wait for the table
    begin
      merge_percent = 100;
      push_command(0, CMD_CLEAR);
      for (int n = 0; n < 60; n++) begin
        push_command(3'(1 + n % 7), CMD_CLEAR);
        push_record(0, 4'(n % 16), 10'(600 + n), 8'($urandom_range(0, 5)));
      end
      push_command(0, CMD_FENCE);
      wait_done(0);
      drain_slot(0);
      wait_idle();
      // records each with a fence of an idle slot behind it
      for (int round = 0; round < 5; round++) begin
        for (int k = 0; k < 7; k++) begin
          push_record(0, 4'((round * 7 + k) % 16), 10'(700 + round * 7 + k), 8'($urandom_range(0, 5)));
          push_command(3'(1 + k), CMD_FENCE);
        end
        for (int k = 0; k < 7; k++) wait_done(3'(1 + k));
      end
      push_command(0, CMD_FENCE);
      wait_done(0);
      drain_slot(0);
      wait_idle();
      merge_percent = 70;
      $display("MEASURE merged_cycles %0d max_waiting %0d", merged, max_waiting);
    end
    report("two entries a cycle");

    // random traffic over all slots
    for (int round = 0; round < 40; round++) begin
      bit [2:0] slot;
      int records;
      slot = 3'($urandom_range(0, 7));
      records = $urandom_range(1, 40);
      while (slot_draining(slot)) @(posedge clk);
      push_command(slot, CMD_CLEAR, $urandom_range(0, 1));
      for (int n = 0; n < records; n++)
        push_record(slot, 4'($urandom), 10'($urandom_range(0, 9) + round * 64), 8'($urandom_range(0, 5)), ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0);
      push_command(slot, CMD_FENCE);
      wait_done(slot);
      drain_slot(slot);
      if ($urandom_range(0, 1) != 0) wait_idle();
    end
    wait_idle();
    report("random");

    if (seen_stale != expected_stale) fail($sformatf("stale pulses %0d, expected %0d", seen_stale, expected_stale));
    if (requests_open != 0 || lines_held() != 0) fail($sformatf("%0d requests and %0d lines left at the end", requests_open, lines_held()));
    checks++;
    $display("MEASURE max_read_latency %0d", read_latency_max);
    $display("RESULT %s errors %0d checks %0d responses %0d", (errors == 0) ? "PASS" : "FAIL", errors, checks, responses);
    if (errors != 0) $fatal(1, "lane bench failed");
    $finish;
  end

  initial begin
    #4000000;
    $display("RESULT FAIL timeout");
    $fatal(1, "lane bench timed out");
  end

endmodule
