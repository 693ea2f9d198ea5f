// Unit testbench of the top with stub partitions: drain, egress, counters, registers and resets.
`timescale 1ps/1ps
module tb_top;
  import stub_pkg::*;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 1;
  logic hresetn = 1;
  initial begin
    #100;
    rst_n = 0;
    hresetn = 0;
  end
  always #500 clk = ~clk;
  always #1037 hclk = ~hclk;

  logic in_valid = 0;
  logic in_ready;
  logic [255:0] in_data = 0;
  logic in_last = 0;
  logic eg_valid;
  logic eg_ready = 1;
  logic [511:0] eg_data;
  logic [47:0] eg_page;
  logic [5:0] eg_line;
  logic [63:0] eg_mask;
  logic eg_last;
  logic hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0] htrans = 0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = 0;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic [31:0] scan_out;

  cribyn_dmr dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data), .in_last(in_last),
    .eg_valid(eg_valid), .eg_ready(eg_ready), .eg_data(eg_data), .eg_page(eg_page),
    .eg_line(eg_line), .eg_mask(eg_mask), .eg_last(eg_last),
    .ahb_hsel(hsel), .ahb_haddr(haddr), .ahb_htrans(htrans), .ahb_hwrite(hwrite),
    .ahb_hsize(hsize), .ahb_hwdata(hwdata), .ahb_hready(hreadyout),
    .ahb_hreadyout(hreadyout), .ahb_hrdata(hrdata), .ahb_hresp(hresp),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(32'd0), .scan_out(scan_out)
  );

  int fails = 0;
  int checks = 0;
  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      fails++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // EGRESS MODEL
  typedef struct { int slot; logic [47:0] page; logic [63:0] mask; int line; logic last; int ep; } beat_t;
  beat_t expected [$];
  longint cycle = 0;
  longint beats = 0;
  longint pages = 0;
  bit ready_random = 0;
  int ready_percent = 70;
  longint last_beat_cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (eg_valid && eg_ready) begin
      beats++;
      order_lines--;
      last_beat_cycle = cycle;
      if (expected.size() == 0) begin
        check(0, "unexpected egress beat");
      end else begin
        beat_t e;
        logic [511:0] d;
        e = expected.pop_front();
        d = is_zero(e.slot, e.line, e.ep) ? 512'd0 : line_data(e.slot, e.line, e.ep);
        check(eg_line == e.line[5:0], $sformatf("line %0d expected %0d", eg_line, e.line));
        check(eg_page == e.page, "page");
        check(eg_mask == e.mask, "mask");
        check(eg_last == e.last, $sformatf("last at line %0d", e.line));
        check(eg_data == d, $sformatf("data slot %0d line %0d", e.slot, e.line));
        if (eg_last) pages++;
      end
    end
  end

  // ORDER BOUND
  // Lines in the egress output and skid registers have left the order queue.
  int order_held;
  int order_max = 0;
  always @(negedge clk) begin
    if (rst_n) begin
      order_held = order_lines - dut.u_egress.valid_q - dut.u_egress.skid_valid;
      if (order_held > order_max) order_max = order_held;
      if (order_held > dmr_pkg::DRAIN_ORDER) check(0, $sformatf("%0d lines between request and egress", order_held));
    end
  end

  // READY AND HOLD CHECK
  logic hold_valid = 0;
  logic [511:0] hold_data;
  logic [5:0] hold_line;
  always @(negedge clk) begin
    if (ready_random) eg_ready <= ($urandom_range(99, 0) < ready_percent);
  end
  always @(posedge clk) begin
    if (rst_n && hold_valid) begin
      check(eg_valid && eg_data == hold_data && eg_line == hold_line, "egress changed while stalled");
    end
    hold_valid <= eg_valid && !eg_ready;
    hold_data <= eg_data;
    hold_line <= eg_line;
  end

  // PARSER AND LANE DRIVERS
  typedef struct { int slot; logic [47:0] page; logic [63:0] mask; } close_t;
  close_t close_q [$];
  int done_q [4][$];
  int free_pool [$];

  typedef struct { int slot; longint due; } pending_done_t;
  pending_done_t late_dones [$];
  int traffic_left = 0;
  int traffic_density = 50;

  always @(negedge clk) begin
    if (rst_n) begin
      while (free_slots.size() > 0) free_pool.push_back(free_slots.pop_front());
    end
    for (int i = late_dones.size() - 1; i >= 0; i--) begin
      if (late_dones[i].due <= cycle) begin
        for (int l = 0; l < 4; l++) done_q[l].push_back(late_dones[i].slot);
        late_dones.delete(i);
      end
    end
    if (rst_n && traffic_left > 0 && free_pool.size() > 0 && $urandom_range(3, 0) == 0) begin
      int s;
      logic [63:0] mask;
      int idx;
      idx = $urandom_range(free_pool.size() - 1, 0);
      s = free_pool[idx];
      free_pool.delete(idx);
      mask = 0;
      for (int i = 0; i < 64; i++) mask[i] = ($urandom_range(99, 0) < traffic_density);
      if (mask == 0) mask[$urandom_range(63, 0)] = 1;
      if ($urandom_range(1, 0)) begin
        for (int l = 0; l < 4; l++) done_q[l].push_back(s);
      end else begin
        pending_done_t p;
        p.slot = s;
        p.due = cycle + $urandom_range(30, 0);
        late_dones.push_back(p);
      end
      close_slot_now(s, {$urandom, 16'h0} ^ 48'(s), mask);
      traffic_left--;
    end
  end

  always @(negedge clk) begin
    close_valid = 0;
    if (close_q.size() > 0) begin
      close_t c;
      c = close_q.pop_front();
      close_valid = 1;
      close_slot = c.slot[2:0];
      close_page = c.page;
      close_mask = c.mask;
    end
    for (int l = 0; l < 4; l++) begin
      done_valid[l] = 0;
      if (done_q[l].size() > 0) begin
        done_valid[l] = 1;
        done_slot[l] = done_q[l].pop_front();
      end
    end
  end

  task automatic close_slot_now(input int slot, input logic [47:0] page, input logic [63:0] mask);
    close_t c;
    int last;
    epoch[slot]++;
    c.slot = slot;
    c.page = page;
    c.mask = mask;
    close_q.push_back(c);
    last = 0;
    for (int i = 0; i < 64; i++) if (mask[i]) last = i;
    for (int i = 0; i < 64; i++) begin
      if (mask[i]) begin
        beat_t b;
        b.slot = slot;
        b.page = page;
        b.mask = mask;
        b.line = i;
        b.last = (i == last);
        b.ep = epoch[slot];
        expected.push_back(b);
      end
    end
  endtask

  task automatic dones(input int slot);
    for (int l = 0; l < 4; l++) done_q[l].push_back(slot);
  endtask

  task automatic wait_drained(input int limit);
    int n;
    n = 0;
    while ((expected.size() != 0 || close_q.size() != 0) && n < limit) begin
      @(posedge clk);
      n++;
    end
    check(expected.size() == 0, $sformatf("drain incomplete, %0d beats left", expected.size()));
    repeat (4) @(posedge clk);
    for (int l = 0; l < 4; l++) begin
      check(outstanding[l] == 0 && credits_back[l] == lines_taken[l],
            $sformatf("lane %0d idle with %0d requests open and %0d of %0d entry credits back", l, outstanding[l], credits_back[l], lines_taken[l]));
    end
  endtask

  // AHB MASTER
  task automatic ahb(input bit write, input logic [11:0] addr, input logic [2:0] size,
                     input logic [31:0] wdata, output logic [31:0] rdata, output logic resp,
                     output bit hung);
    int n;
    hung = 0;
    @(negedge hclk);
    while (!hreadyout || !hresetn) @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwdata = wdata;
    n = 0;
    while (!hreadyout && n < 400 && hresetn) begin
      @(negedge hclk);
      n++;
    end
    if (n >= 400) hung = 1;
    rdata = hrdata;
    resp = hresp;
    @(posedge hclk);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata, output logic resp);
    bit hung;
    ahb(0, addr, 3'b010, 0, rdata, resp, hung);
    check(!hung, $sformatf("AHB read of %03h hung", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata, output logic resp);
    bit hung;
    logic [31:0] unused;
    ahb(1, addr, 3'b010, wdata, unused, resp, hung);
    check(!hung, $sformatf("AHB write of %03h hung", addr));
  endtask

  // SCENARIOS
  logic [31:0] rd;
  logic resp;
  longint t_done;
  longint t_req;
  longint t_resp;
  longint t_eg;

  task automatic core_reset(input int cycles);
    rst_n = 0;
    close_q.delete();
    for (int l = 0; l < 4; l++) done_q[l].delete();
    #1;
    check(!eg_valid, "eg_valid not low at once in core reset");
    repeat (cycles) @(posedge clk);
    expected.delete();
    @(negedge clk);
    rst_n = 1;
    free_slots.delete();
    late_dones.delete();
    traffic_left = 0;
    free_pool.delete();
    for (int s = 0; s < 8; s++) free_pool.push_back(s);
  endtask

  task automatic random_traffic(input int pages_wanted, input int density);
    traffic_density = density;
    traffic_left = pages_wanted;
    while (traffic_left > 0) @(posedge clk);
  endtask

  // RESET INJECTION
  int core_reset_at = -1;
  int core_reset_length = 16;
  int fabric_reset_at = -1;
  always @(posedge clk) begin
    if (core_reset_at == 0) begin
      core_reset_at = -1;
      core_reset(core_reset_length);
    end else if (core_reset_at > 0) begin
      core_reset_at--;
    end
  end
  always @(posedge clk) begin
    if (fabric_reset_at == 0) begin
      @(negedge hclk);
      hresetn = 0;
      repeat (2) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1;
      fabric_reset_at = -1;
    end else if (fabric_reset_at > 0) begin
      fabric_reset_at--;
    end
  end

  initial begin
    for (int s = 0; s < 8; s++) free_pool.push_back(s);
    repeat (5) @(posedge clk);
    hresetn = 1;
    @(negedge clk);
    rst_n = 1;
    repeat (10) @(posedge clk);

    // SINGLE PAGE AND LATENCIES
    min_latency = 4;
    max_latency = 4;
    free_pool.delete(0);
    close_slot_now(0, 48'h1234_5678_9ABC, '1);
    repeat (10) @(posedge clk);
    done_q[0].push_back(0);
    done_q[1].push_back(0);
    done_q[2].push_back(0);
    repeat (3) @(posedge clk);
    done_q[3].push_back(0);
    t_done = -1;
    t_req = -1;
    t_resp = -1;
    t_eg = -1;
    begin
      begin
        while (t_eg < 0) begin
          @(posedge clk);
          if (t_done < 0 && dut.dr_done_valid[3]) t_done = cycle;
          if (t_req < 0 && |dut.dr_req_valid) t_req = cycle;
          if (t_resp < 0 && (|dut.dr_rvalid || |dut.dr_rzero)) t_resp = cycle;
          if (t_eg < 0 && eg_valid) t_eg = cycle;
        end
      end
    end
    $display("LATENCY done->request: done sampled at edge %0d, request first sampled at edge %0d", t_done, t_req);
    $display("LATENCY response->egress: first response sampled at edge %0d, eg_valid first sampled at edge %0d", t_resp, t_eg);
    wait_drained(400);
    repeat (5) @(posedge clk);
    check(free_count == 1 && free_log[0] == 0, $sformatf("pg_free for slot 0: count %0d first %0d", free_count, free_log.size() > 0 ? free_log[0] : -1));

    // BACK-TO-BACK SLOTS
    begin
      longint gaps;
      longint prev;
      req_times.delete();
      free_pool.delete();
      free_pool.push_back(0);
      free_pool.push_back(7);
      for (int s = 1; s < 7; s++) begin
        dones(s);
      end
      repeat (3) @(posedge clk);
      for (int s = 1; s < 7; s++) begin
        logic [63:0] m;
        m = (s == 3) ? 64'h8000_0000_0000_0000 : (s == 4) ? 64'h0000_0000_0000_0001 : '1;
        close_slot_now(s, 48'h100 + 48'(s), m);
      end
      wait_drained(2000);
      gaps = 0;
      prev = req_times[0];
      foreach (req_times[i]) begin
        if (i > 0 && req_times[i] != prev && req_times[i] != prev + 1) gaps++;
        prev = req_times[i];
      end
      check(gaps == 0, $sformatf("request stream had %0d gaps across slots", gaps));
      $display("slots 1..6: %0d requests, %0d gaps", req_times.size(), gaps);
      repeat (20) @(posedge clk);
    end

    // THROUGHPUT
    begin
      longint b0;
      longint c0;
      min_latency = 3;
      max_latency = 8;
      traffic_density = 100;
      traffic_left = 60;
      repeat (300) @(posedge clk);
      b0 = beats;
      c0 = cycle;
      repeat (1000) @(posedge clk);
      $display("THROUGHPUT %0d beats in %0d cycles (full masks, ready high, lane latency 3..8)", beats - b0, cycle - c0);
      check(beats - b0 >= 1000, "throughput below one line per cycle");
      while (traffic_left > 0) @(posedge clk);
      wait_drained(5000);
      repeat (20) @(posedge clk);
    end

    // RANDOM MASKS AND BACKPRESSURE
    min_latency = 2;
    max_latency = 30;
    ready_random = 1;
    random_traffic(80, 30);
    wait_drained(20000);
    ready_random = 0;
    eg_ready = 1;
    repeat (20) @(posedge clk);
    ready_random = 1;
    ready_percent = 20;
    random_traffic(30, 80);
    wait_drained(40000);
    ready_random = 0;
    eg_ready = 1;
    repeat (20) @(posedge clk);
    $display("max outstanding at a lane: %0d, lines in order %0d, entry stalls %0d, pages freed %0d", max_outstanding, order_max, entry_stalls, free_count);
    check(max_outstanding <= dmr_pkg::DRAIN_REQUESTS, "request limit");
    check(max_outstanding == dmr_pkg::DRAIN_REQUESTS, "no lane reached its request limit");
    check(order_max == dmr_pkg::DRAIN_ORDER, "the order bound was never reached");
    check(entry_stalls > 0, "no lane waited for an entry credit");

    // REGISTERS
    reg_read(12'h000, rd, resp);
    check(rd == 32'h444D5201 && !resp, $sformatf("ID %08h", rd));
    reg_write(12'h028, 32'hCAFE_F00D, resp);
    check(!resp, "scratch write resp");
    reg_read(12'h028, rd, resp);
    check(rd == 32'hCAFE_F00D && !resp, "scratch readback");
    reg_read(12'h008, rd, resp);
    check(rd == 64 && !resp, $sformatf("idle limit reset %0d", rd));
    reg_write(12'h008, 32'h0001_1234, resp);
    reg_read(12'h008, rd, resp);
    check(rd == 32'h1234 && !resp, $sformatf("idle limit %08h", rd));
    check(idle_limit_seen == 16'h1234, "idle limit at parser");
    reg_read(12'h00C, rd, resp);
    check(rd == 0 && !resp, "status running");
    reg_read(12'h020, rd, resp);
    check(rd == beats && !resp, $sformatf("lines out %0d vs %0d", rd, beats));
    reg_read(12'h024, rd, resp);
    check(rd == pages && !resp, $sformatf("pages out %0d vs %0d", rd, pages));
    reg_write(12'h020, 32'h5, resp);
    check(!resp, "RO write okay");
    reg_read(12'h020, rd, resp);
    check(rd == beats, "RO write ignored");
    // flush
    begin
      int f0;
      f0 = flush_count;
      reg_write(12'h004, 32'h1, resp);
      repeat (4) @(posedge clk);
      check(flush_count == f0 + 1 && !resp, "flush pulse");
    end
    // counters
    @(negedge clk);
    frame_pulse = 1;
    record_stale = 4'b1011;
    @(negedge clk);
    frame_pulse = 0;
    stale_pulse = 1;
    malformed_pulse = 1;
    record_stale = 4'b0100;
    @(negedge clk);
    stale_pulse = 0;
    malformed_pulse = 0;
    record_stale = 0;
    repeat (4) @(posedge clk);
    reg_read(12'h010, rd, resp);
    check(rd == 1, "frames");
    reg_read(12'h014, rd, resp);
    check(rd == 1, "frames stale");
    reg_read(12'h018, rd, resp);
    check(rd == 1, "frames malformed");
    reg_read(12'h01C, rd, resp);
    check(rd == 4, $sformatf("records stale %0d", rd));
    // The frame pulse is held across the clear so one event lands in its cycle.
    @(negedge clk);
    frame_pulse = 1;
    reg_write(12'h004, 32'h2, resp);
    @(negedge clk);
    frame_pulse = 0;
    reg_read(12'h010, rd, resp);
    check(rd >= 1 && rd < 12, $sformatf("frames after clear with running events %0d", rd));
    reg_read(12'h01C, rd, resp);
    check(rd == 0, "records stale cleared");
    reg_read(12'h020, rd, resp);
    check(rd == 0, "lines out cleared");
    // error responses
    reg_read(12'h034, rd, resp);
    check(resp, "unmapped 0x034 error");
    reg_read(12'h100, rd, resp);
    check(resp, "unmapped 0x100 error");
    begin
      bit hung;
      ahb(0, 12'h000, 3'b001, 0, rd, resp, hung);
      check(resp && !hung, "halfword error");
      ahb(1, 12'h028, 3'b000, 0, rd, resp, hung);
      check(resp && !hung, "byte write error");
    end
    reg_read(12'h002, rd, resp);
    check(resp, "unaligned error");
    reg_read(12'h028, rd, resp);
    check(rd == 32'hCAFE_F00D && !resp, "scratch after error writes");

    // CORE RESET
    random_traffic(3, 100);
    repeat (40) @(posedge clk);
    core_reset(16);
    // first access after the reset
    reg_read(12'h008, rd, resp);
    $display("core register read in the first hclk cycle after rst_n rises: resp=%0d data=%0d", resp, rd);
    repeat (20) @(posedge clk);
    reg_read(12'h00C, rd, resp);
    check(rd == 0, "status after core reset");
    reg_read(12'h008, rd, resp);
    check(rd == 64 && !resp, "idle limit back to reset value");
    reg_read(12'h028, rd, resp);
    check(rd == 32'hCAFE_F00D, "scratch keeps through core reset");
    // access during the reset
    begin
      core_reset_length = 60;
      core_reset_at = 0;
      begin
        repeat (8) @(posedge hclk);
        reg_read(12'h00C, rd, resp);
        check(rd == 1 && !resp, "status shows core reset");
        reg_read(12'h010, rd, resp);
        check(resp, "core register error during core reset");
        reg_write(12'h008, 32'h77, resp);
        check(resp, "core write error during core reset");
      end
    end
    while (!rst_n) @(posedge clk);
    core_reset_length = 16;
    repeat (30) @(posedge clk);
    reg_read(12'h008, rd, resp);
    check(rd == 64 && !resp, "write in core reset had no effect");

    // CORE RESET ACROSS A HANDSHAKE
    for (int d = 0; d < 24; d++) begin
      bit hung;
      reg_write(12'h008, 32'h300, resp);
      core_reset_at = d;
      ahb(0, 12'h008, 3'b010, 0, rd, resp, hung);
      while (core_reset_at >= 0 || !rst_n) @(posedge clk);
      check(!hung, $sformatf("read hung with core reset at %0d ns", d / 2));
      check(resp || rd == 32'h300 || rd == 64, $sformatf("read result %0h with core reset at %0d", rd, d));
      repeat (30) @(posedge clk);
      reg_read(12'h008, rd, resp);
      check(!resp && rd == 64, $sformatf("after core reset at %0d: idle limit %0h resp %0d", d, rd, resp));
    end

    // FABRIC RESET ACROSS A HANDSHAKE
    for (int d = 0; d < 24; d++) begin
      bit hung;
      reg_write(12'h008, 32'h200 + d, resp);
      fabric_reset_at = d;
      ahb(1, 12'h008, 3'b010, 32'h400 + d, rd, resp, hung);
      while (fabric_reset_at >= 0 || !hresetn) @(posedge clk);
      hsel = 0;
      htrans = 0;
      repeat (3) @(posedge hclk);
      reg_read(12'h008, rd, resp);
      check(!resp && (rd == 32'h200 + d || rd == 32'h400 + d), $sformatf("fabric reset at %0d: idle limit %0h", d, rd));
      check(idle_limit_seen == rd[15:0], "core idle limit matches readback");
      reg_read(12'h028, rd, resp);
      check(rd == 0, "scratch reset by fabric reset");
    end
    repeat (20) @(posedge clk);
    check(!dut.u_csr.acknowledge && !dut.request, "handshake idle at the end");

    // FIRST CYCLE AFTER FABRIC RESET
    @(negedge hclk);
    hresetn = 0;
    repeat (2) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1;
    hsel = 1;
    htrans = 2'b10;
    haddr = 12'h000;
    hwrite = 0;
    hsize = 3'b010;
    @(posedge hclk);
    @(negedge hclk);
    hsel = 0;
    htrans = 0;
    while (!hreadyout) @(negedge hclk);
    $display("read of ID in the first hclk cycle after hresetn rises: resp=%0d data=%08h", hresp, hrdata);
    check(hresp, "first-cycle access after fabric reset gets ERROR");
    repeat (2) @(posedge hclk);
    reg_read(12'h000, rd, resp);
    check(rd == 32'h444D5201 && !resp, "ID after fabric reset");

    // TRAFFIC AFTER THE RESETS
    min_latency = 2;
    max_latency = 12;
    random_traffic(20, 60);
    wait_drained(5000);

    check(errors == 0, "lane stub errors");
    $display("RESULT checks=%0d fails=%0d beats=%0d", checks, fails, beats);
    if (fails == 0 && errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL timeout");
    $finish;
  end
endmodule
