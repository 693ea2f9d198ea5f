module dmr_tb;
  import dmr_pkg::*;
  import dmr_tb_model::*;
  import dmr_tb_stim::*;

  timeunit 1ns;
  timeprecision 1ps;

  // RESET LENGTHS
  localparam int CORE_RESET_HCLK_CYCLES = 8;     // shortest rst_n pulse, in hclk cycles (16 clk)
  localparam int FABRIC_RESET_HCLK_CYCLES = 4;   // shortest hresetn pulse, in hclk cycles

  // REGISTER MAP
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONTROL = 12'h004;
  localparam logic [11:0] A_IDLE_LIMIT = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_FRAMES = 12'h010;
  localparam logic [11:0] A_FRAMES_STALE = 12'h014;
  localparam logic [11:0] A_FRAMES_MALFORMED = 12'h018;
  localparam logic [11:0] A_RECORDS_STALE = 12'h01C;
  localparam logic [11:0] A_LINES_OUT = 12'h020;
  localparam logic [11:0] A_PAGES_OUT = 12'h024;
  localparam logic [11:0] A_SCRATCH = 12'h028;
  localparam logic [11:0] A_INGRESS_STAMP = 12'h02C;
  localparam logic [11:0] A_WRITE_STAMP = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h444D_5201;
  localparam int IDLE_RESET_VALUE = 64;

  // BENCH LIMITS
  localparam int AHB_TIMEOUT = 200;              // hclk cycles for one access
  localparam int SETTLE_TIMEOUT = 20000;         // clk cycles
  localparam int IDLE_MARGIN = 40;               // cycles past T before a declared idle counts as done
  localparam int STAMP_RELEASE_EDGES = 4;        // core edges from the crossing request to the held beat's release

  // CLOCKS, RESETS AND PORTS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic         in_last = 1'b0;

  logic         eg_valid;
  logic         eg_ready = 1'b0;
  logic [511:0] eg_data;
  logic [47:0]  eg_page;
  logic [5:0]   eg_line;
  logic [63:0]  eg_mask;
  logic         eg_last;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  cribyn_dmr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .eg_page       (eg_page),
    .eg_line       (eg_line),
    .eg_mask       (eg_mask),
    .eg_last       (eg_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string  test_name;
  real    period_ns;
  real    hclk_half_ns;
  longint cycle = 0;
  int     errors = 0;
  bit     reset_checks_on = 0;
  bit     check_on = 0;

  // A run stops at its fortieth error: past that the model no longer follows the design.
  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
    if (errors == 40) begin
      $display("BENCH FAIL: %0d errors in %s, run stopped", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  task automatic clk_wait(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic hclk_wait(int n);
    repeat (n) @(posedge hclk);
  endtask

  // MODEL AND STIMULUS
  reference_model model = new();
  frame_source src = new(model);

  // INGRESS DRIVER STATE
  bit     ing_loaded = 0;
  int     ing_cur_serial = -1;
  int     gap_percent = 0;
  int     gap_max = 1;
  int     gap_left = 0;
  bit     gap_taken = 0;
  int     idle_streak = 0;
  bit     idle_declared = 0;
  bit     idle_hold = 0;
  int     idle_mark = 0;                         // first instance opened after the declared timeout
  int     idle_value = IDLE_RESET_VALUE;
  int     idle_t_min = IDLE_RESET_VALUE;
  int     idle_t_max = IDLE_RESET_VALUE;
  int     watch_serial = -1;
  longint watch_cycle = -1;
  longint beats_in = 0;
  longint last_in_cycle = 0;

  // EGRESS STATE
  int     eg_mode = 0;                           // 0 ready, 1 random, 2 stalled, 3 pattern
  int     eg_percent = 100;
  logic [15:0] eg_pattern = 16'h0001;            // eg_ready in successive cycles, bit 0 first
  int     eg_pattern_length = 1;
  int     eg_phase = 0;
  int     eg_cur = -1;
  int     eg_next_line = 0;
  bit     eg_junk = 0;
  longint eg_beats = 0;                          // since the last counter clear or core reset
  longint eg_pages = 0;
  longint eg_beats_total = 0;
  longint eg_first_cycle = -1;
  longint eg_last_cycle = -1;
  logic [47:0] eg_page_order [$];                // page of every eg_last beat, in order
  bit     prev_eg_stall = 0;
  logic [630:0] prev_eg_bundle;

  // CLOCKS
  task automatic start_clocks();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * 0.37);
        forever #(hclk_half_ns) hclk = ~hclk;
      end
    join_none
  endtask

  // CYCLE COUNT AND INGRESS TRANSFERS
  always @(posedge clk) begin
    cycle = cycle + 1;
    model.now_cycle = cycle;
    if (reset_checks_on && !rst_n) begin
      if (in_ready !== 1'b0)
        fail("in_ready high during core reset");
      if (eg_valid !== 1'b0)
        fail("eg_valid high during core reset");
    end
    if (in_valid && in_ready === 1'b1 && rst_n) begin
      beats_in++;
      last_in_cycle = cycle;
      if (ing_cur_serial == watch_serial)
        watch_cycle = cycle;
      ing_loaded = 0;
    end
    if (in_valid)
      idle_streak = 0;
    else
      idle_streak++;
  end

  // INGRESS DRIVER
  always @(negedge clk) begin
    if (!ing_loaded) begin
      in_valid = 1'b0;
      if (gap_left > 0) begin
        gap_left--;
      end else if (src.q_data.size() > 0 && !idle_hold) begin
        if (src.q_hold[0]) begin
          gap_taken = 0;
        end else if (gap_percent > 0 && !gap_taken && $urandom_range(99) < gap_percent) begin
          gap_left = $urandom_range(gap_max, 1) - 1;
          gap_taken = 1;
        end else begin
          in_data = src.q_data.pop_front();
          in_last = src.q_last.pop_front();
          void'(src.q_hold.pop_front());
          ing_cur_serial = src.q_serial.pop_front();
          in_valid = 1'b1;
          ing_loaded = 1;
          gap_taken = 0;
          idle_declared = 0;
        end
      end
    end

    // idle timeout, as the design will see it
    if (!in_valid && src.q_data.size() == 0 && idle_t_min > 0 && !idle_declared && idle_streak >= idle_t_min - 4
        && rst_n) begin
      if (src.burst_frames > 0)
        fail("bench: a burst was left open across an idle period");
      model.idle();
      idle_declared = 1;
      idle_hold = 1;
      idle_mark = model.inst_count;
    end
    // Frames queued during the hold can make their pages final before they are sent, so only pages opened
    // before the timeout are waited for.
    if (idle_hold && idle_streak >= idle_t_max + IDLE_MARGIN && model.pending(idle_mark) == 0)
      idle_hold = 0;
  end

  // EGRESS READY
  always @(negedge clk) begin
    case (eg_mode)
      0: eg_ready = 1'b1;
      1: eg_ready = ($urandom_range(99) < eg_percent);
      3: begin
        eg_ready = eg_pattern[eg_phase % eg_pattern_length];
        eg_phase++;
      end
      default: eg_ready = 1'b0;
    endcase
  end

  // EGRESS CHECKER
  function automatic void check_egress_beat();
    int i;
    int y;
    bit expect_last;
    logic [511:0] line;
    eg_beats++;
    eg_beats_total++;
    if (eg_first_cycle < 0)
      eg_first_cycle = cycle;
    eg_last_cycle = cycle;
    if (eg_last) begin
      eg_pages++;
      eg_page_order.push_back(eg_page);
    end

    if (eg_cur < 0 && !eg_junk) begin
      i = model.find(eg_page);
      if (i < 0) begin
        fail($sformatf("egress page %012h line %0d is not expected", eg_page, eg_line));
        eg_junk = !eg_last;
        return;
      end
      if (!model.inst_expected[i]) begin
        fail($sformatf("page %012h left before it was closed and eligible (mask %016h)", eg_page,
                       model.inst_mask[i]));
      end
      y = model.overtaken(i);
      if (y >= 0)
        fail($sformatf("page %012h left ahead of page %012h, which closed earlier", eg_page, model.inst_page[y]));
      eg_cur = i;
      eg_next_line = low_bit(model.inst_mask[i], 0);
    end
    if (eg_junk) begin
      eg_junk = !eg_last;
      return;
    end

    i = eg_cur;
    expect_last = (eg_next_line == high_bit(model.inst_mask[i]));
    if (eg_page !== model.inst_page[i])
      fail($sformatf("page %012h: eg_page %012h mid-page", model.inst_page[i], eg_page));
    if (eg_mask !== model.inst_mask[i])
      fail($sformatf("page %012h: eg_mask %016h, expected %016h", model.inst_page[i], eg_mask, model.inst_mask[i]));
    if (eg_line !== 6'(eg_next_line))
      fail($sformatf("page %012h: eg_line %0d, expected %0d", model.inst_page[i], eg_line, eg_next_line));
    if (eg_last !== expect_last)
      fail($sformatf("page %012h line %0d: eg_last %0b, expected %0b", model.inst_page[i], eg_line, eg_last,
                     expect_last));
    if (eg_next_line < 64) begin
      line = model.expected_line(i, eg_next_line);
      if (eg_data !== line)
        fail($sformatf("page %012h line %0d: data mismatch, word0 %016h expected %016h", model.inst_page[i],
                       eg_next_line, eg_data[63:0], line[63:0]));
    end
    eg_next_line = low_bit(model.inst_mask[i], eg_next_line + 1);
    if (eg_last || expect_last) begin
      model.drained(i);
      eg_cur = -1;
    end
  endfunction

  always @(posedge clk) begin
    if (check_on && rst_n) begin
      if (prev_eg_stall) begin
        if (eg_valid !== 1'b1)
          fail("eg_valid fell while eg_ready was low");
        else if ({eg_data, eg_page, eg_line, eg_mask, eg_last} !== prev_eg_bundle)
          fail("egress outputs changed while eg_ready was low");
      end
      if (eg_valid === 1'b1 && eg_ready)
        check_egress_beat();
      prev_eg_stall = (eg_valid === 1'b1) && !eg_ready;
      prev_eg_bundle = {eg_data, eg_page, eg_line, eg_mask, eg_last};
    end else begin
      prev_eg_stall = 0;
    end
  end

  // AHB-LITE MASTER
  bit ahb_abort = 0;
  bit ahb_data_phase = 0;
  int fabric_up = 0;
  bit ahb_prev_wait_error = 0;

  // The master ends a data phase at the same edge that the monitor checks,
  // so the monitor reads the data phase as it stood at the falling edge.
  bit ahb_data_phase_seen = 0;

  always @(negedge hclk)
    ahb_data_phase_seen = ahb_data_phase;

  always @(posedge hclk) begin
    if (!hresetn)
      fabric_up = 0;
    else
      fabric_up++;
    if (reset_checks_on && fabric_up > 8 && !ahb_data_phase && !ahb_data_phase_seen) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("AHB slave not idle-OKAY with no transfer (hreadyout %b hresp %b)", ahb_hreadyout,
                       ahb_hresp));
    end
  end

  // One transfer at a time, not pipelined, driven by a single process. done is 0 when a fabric reset cut the
  // transfer. With immediate set the address phase is driven at once rather than from the next falling edge.
  bit          ahb_request = 0;
  bit          ahb_answer = 0;
  bit          req_write;
  logic [11:0] req_addr;
  logic [2:0]  req_size;
  logic [31:0] req_wdata;
  bit          req_immediate;
  logic [31:0] rsp_rdata;
  bit          rsp_error;
  bit          rsp_done;
  int          rsp_waits;

  task automatic ahb_xfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                          output bit done, output int waits, input bit immediate = 0);
    while (ahb_request || ahb_answer)
      @(posedge hclk);
    req_write = write;
    req_addr = addr;
    req_size = size;
    req_wdata = wdata;
    req_immediate = immediate;
    ahb_request = 1;
    wait (ahb_answer);
    rdata = rsp_rdata;
    error = rsp_error;
    done = rsp_done;
    waits = rsp_waits;
    ahb_request = 0;
    wait (!ahb_answer);
  endtask

  task automatic ahb_serve();
    int count;
    bit first_error;
    rsp_rdata = '0;
    rsp_error = 0;
    rsp_done = 0;
    rsp_waits = 0;
    if (!req_immediate)
      @(negedge hclk);
    if (ahb_abort)
      return;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = req_addr;
    ahb_hwrite = req_write;
    ahb_hsize = req_size;
    count = 0;
    do begin
      @(posedge hclk);
      count++;
    end while (ahb_hreadyout !== 1'b1 && count < AHB_TIMEOUT && !ahb_abort);
    if (ahb_abort || count >= AHB_TIMEOUT) begin
      if (!ahb_abort)
        fail($sformatf("AHB address phase at %03h never accepted", req_addr));
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      return;
    end
    ahb_data_phase = 1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = req_wdata;
    first_error = 0;
    count = 0;
    forever begin
      @(posedge hclk);
      count++;
      if (ahb_abort || !hresetn)
        break;
      if (ahb_hreadyout === 1'b1) begin
        rsp_error = (ahb_hresp === 1'b1);
        rsp_rdata = ahb_hrdata;
        rsp_done = 1;
        if (rsp_error && !first_error)
          fail($sformatf("AHB ERROR at %03h without its first cycle", req_addr));
        if (!rsp_error && first_error)
          fail($sformatf("AHB ERROR at %03h not followed by a second ERROR cycle", req_addr));
        break;
      end
      if (ahb_hresp === 1'b1)
        first_error = 1;
      else if (first_error)
        fail($sformatf("AHB ERROR at %03h: hresp fell before hreadyout rose", req_addr));
      rsp_waits++;
      if (count >= AHB_TIMEOUT) begin
        fail($sformatf("AHB access at %03h hung", req_addr));
        break;
      end
    end
    ahb_data_phase = 0;
  endtask

  initial begin
    forever begin
      wait (ahb_request);
      ahb_serve();
      ahb_answer = 1;
      wait (!ahb_request);
      ahb_answer = 0;
    end
  end

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output bit error);
    bit done;
    int waits;
    ahb_xfer(0, addr, 3'd2, '0, data, error, done, waits);
    if (!done && !ahb_abort)
      fail($sformatf("AHB read at %03h did not complete", addr));
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit done;
    int waits;
    ahb_xfer(1, addr, 3'd2, data, unused, error, done, waits);
    if (!done && !ahb_abort)
      fail($sformatf("AHB write at %03h did not complete", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_read(addr, data, error);
    if (error)
      fail($sformatf("read of %03h gave ERROR", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit error;
    ahb_write(addr, data, error);
    if (error)
      fail($sformatf("write of %03h gave ERROR", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data & mask, value & mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size,
                              input string what);
    logic [31:0] data;
    bit error;
    bit done;
    int waits;
    ahb_xfer(write, addr, size, 32'hDEAD_BEEF, data, error, done, waits);
    if (!done)
      fail($sformatf("%s: access at %03h did not complete", what, addr));
    else if (!error)
      fail($sformatf("%s: access at %03h size %0d answered OKAY, expected ERROR", what, addr, size));
  endtask

  // IDLE LIMIT
  // While a write is on its way both limits may apply, so the bench declares the idle timeout at the
  // smaller one and waits out the larger one.
  task automatic set_idle_limit(int value);
    int old;
    old = idle_value;
    if (value == 0 && old != 0 && model.unsettled() > 0 && idle_streak > 8)
      fail("bench: idle rule turned off while slots are open and ingress is quiet");
    idle_t_min = (old == 0) ? value : (value == 0) ? old : (old < value ? old : value);
    idle_t_max = (old > value) ? old : value;
    reg_write(A_IDLE_LIMIT, 32'(value));
    clk_wait(8);
    idle_value = value;
    idle_t_min = value;
    idle_t_max = value;
  endtask

  // COUNTERS
  task automatic check_counters(string tag);
    reg_expect(A_FRAMES, model.cnt_frames, '1, {tag, " FRAMES"});
    reg_expect(A_FRAMES_STALE, model.cnt_stale, '1, {tag, " FRAMES_STALE"});
    reg_expect(A_FRAMES_MALFORMED, model.cnt_malformed, '1, {tag, " FRAMES_MALFORMED"});
    reg_expect(A_RECORDS_STALE, model.cnt_records_stale, '1, {tag, " RECORDS_STALE"});
    reg_expect(A_LINES_OUT, 32'(eg_beats), '1, {tag, " LINES_OUT"});
    reg_expect(A_PAGES_OUT, 32'(eg_pages), '1, {tag, " PAGES_OUT"});
  endtask

  task automatic clear_counters();
    reg_write(A_CONTROL, 32'h2);
    clk_wait(8);
    model.clear_counters();
    eg_beats = 0;
    eg_pages = 0;
  endtask

  // RESETS
  // The model, the queue and the checker are reset at the moment rst_n falls, as the design is.
  function automatic void on_core_reset();
    model.reset();
    src.clear_queue();
    ing_loaded = 0;
    in_valid = 1'b0;
    gap_left = 0;
    idle_declared = 0;
    idle_hold = 0;
    idle_value = IDLE_RESET_VALUE;
    idle_t_min = IDLE_RESET_VALUE;
    idle_t_max = IDLE_RESET_VALUE;
    eg_cur = -1;
    eg_junk = 0;
    eg_beats = 0;
    eg_pages = 0;
  endfunction

  // A reset edge on a clk edge leaves the edge's transfer and the checker's sample to the order of events, so
  // rst_n moves at least a twentieth of a period away from any clk edge.
  task automatic clear_of_clk_edge();
    real half;
    real phase;
    half = period_ns / 2.0;
    phase = $realtime - half * $floor($realtime / half);
    if (phase < 0.05 * period_ns || phase > half - 0.05 * period_ns)
      #(0.1 * period_ns);
  endtask

  task automatic core_reset_start();
    clear_of_clk_edge();
    rst_n = 1'b0;
    on_core_reset();
  endtask

  task automatic core_reset_pulse(real low_ns);
    core_reset_start();
    #(low_ns);
    clear_of_clk_edge();
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(real low_ns);
    hresetn = 1'b0;
    ahb_abort = 1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    #(low_ns);
    hresetn = 1'b1;
    ahb_abort = 0;
  endtask

  function automatic real core_reset_ns();
    return CORE_RESET_HCLK_CYCLES * 2.0 * hclk_half_ns;
  endfunction

  function automatic real fabric_reset_ns();
    return FABRIC_RESET_HCLK_CYCLES * 2.0 * hclk_half_ns;
  endfunction

  task automatic wait_queue_room(int beats = 24);
    while (src.q_data.size() >= beats)
      @(posedge clk);
  endtask

  // Waits until the reserve close of this header is decided; the open burst is sent first.
  task automatic wait_decided(logic [47:0] page, logic [9:0] seq, logic [63:0] mask);
    int plan;
    int count;
    plan = model.plan(page, seq, mask);
    if (plan == 1) begin
      src.burst_end(0);
      count = 0;
      while (plan == 1 && count < 6000) begin
        @(posedge clk);
        count++;
        plan = model.plan(page, seq, mask);
      end
      if (plan == 1)
        fail($sformatf("bench: reserve close for page %012h never became decidable", page));
    end
    if (plan == 2)
      fail($sformatf("bench: frame for page %012h has no decidable outcome", page));
  endtask

  // FRAME TASKS
  // Each waits until the model can decide the header, then hands the frame to the builder.
  task automatic emit_frame(logic [47:0] page, logic [9:0] seq, logic [63:0] mask);
    wait_decided(page, seq, mask);
    src.emit_frame(page, seq, mask);
  endtask

  task automatic send(logic [47:0] page, logic [9:0] seq, logic [63:0] mask, int mix);
    src.fill_records(mask, mix);
    emit_frame(page, seq, mask);
  endtask

  task automatic emit_bad_code(logic [47:0] page, logic [9:0] seq, logic [63:0] mask, int good,
                               logic [7:0] code, int garbage);
    wait_decided(page, seq, mask);
    src.emit_bad_code(page, seq, mask, good, code, garbage);
  endtask

  task automatic emit_truncated(logic [47:0] page, logic [9:0] seq, logic [63:0] mask, int cut_beat);
    wait_decided(page, seq, mask);
    src.emit_truncated(page, seq, mask, cut_beat);
  endtask

  // WAITS
  task automatic wait_sent();
    int count;
    count = 0;
    while ((src.q_data.size() > 0 || ing_loaded) && count < SETTLE_TIMEOUT) begin
      @(posedge clk);
      count++;
    end
    if (count >= SETTLE_TIMEOUT)
      fail("ingress did not take the queued beats");
  endtask

  // HELD EGRESS
  // The model counts every slot handed over as taken while egress is held. The transfer that may still
  // happen at the next edge is let through first.
  task automatic hold_egress();
    eg_mode = 2;
    clk_wait(2);
    model.egress_held = 1;
  endtask

  // Frames planned while egress was held counted on those slots, so egress resumes only once the counters
  // show that the parser has placed every frame but the one that waits for a slot, if any.
  task automatic release_egress();
    logic [31:0] placed;
    logic [31:0] stale;
    int count;
    src.burst_end(0);
    wait_sent();
    count = 0;
    do begin
      reg_read(A_FRAMES, placed);
      reg_read(A_FRAMES_STALE, stale);
      count++;
    end while ((placed != model.cnt_frames - model.waiting() || stale != model.cnt_stale) && count < 100);
    if (count >= 100)
      fail($sformatf("bench: the parser placed %0d frames, %0d expected before egress resumes", placed,
                     model.cnt_frames - model.waiting()));
    clk_wait(8);
    model.egress_held = 0;
    eg_mode = 0;
  endtask

  // EGRESS ORDER
  // Place in the egress order of the nth page with this number from place first on, or -1.
  function automatic int page_out_at(logic [47:0] page, int first, int nth);
    int seen;
    seen = 0;
    for (int k = first; k < eg_page_order.size(); k++) begin
      if (eg_page_order[k] == page) begin
        seen++;
        if (seen == nth)
          return k;
      end
    end
    return -1;
  endfunction

  task automatic wait_page_out(logic [47:0] page, int first, int nth, string tag);
    int count;
    count = 0;
    while (page_out_at(page, first, nth) < 0 && count < SETTLE_TIMEOUT) begin
      @(posedge clk);
      count++;
    end
    if (count >= SETTLE_TIMEOUT)
      fail($sformatf("%s: page %012h never left", tag, page));
  endtask

  // Quiet point: everything sent, every slot closed by the idle rule, every page out, every slot back.
  task automatic settle(string tag);
    int count;
    src.burst_end(0);
    wait_sent();
    if (idle_value == 0 && model.unsettled() > 0)
      fail({"bench: settle with the idle rule off and slots open (", tag, ")"});
    count = 0;
    while ((model.unsettled() > 0 || model.pending() > 0 || idle_hold) && count < SETTLE_TIMEOUT) begin
      @(posedge clk);
      count++;
    end
    if (count >= SETTLE_TIMEOUT)
      fail($sformatf("%s: design did not drain (%0d pages outstanding, %0d slots open)", tag, model.pending(),
                     model.unsettled()));
    clk_wait(FREE_MARGIN + 40);
    model.release_all();
  endtask

  // A page written by its frames back to back, delivered in a shuffled order within the reorder window.
  task automatic page_group(int parts, int style, int mix, bit shuffle);
    logic [47:0] page;
    logic [9:0] seqs [8];
    int order [8];
    page = src.new_page();
    src.split_page(parts, style);
    for (int p = 0; p < parts; p++) begin
      seqs[p] = src.gen_seq;
      src.gen_seq = src.gen_seq + 1;
      order[p] = p;
    end
    if (shuffle)
      for (int p = 0; p < parts; p++) begin
        int w;
        int s;
        w = p - (p % (REORDER + 1));
        s = w + $urandom_range(((w + REORDER + 1 > parts) ? parts : w + REORDER + 1) - 1 - w);
        if (s < parts) begin
          int t;
          t = order[p];
          order[p] = order[s];
          order[s] = t;
        end
      end
    for (int p = 0; p < parts; p++) begin
      wait_queue_room();
      send(page, seqs[order[p]], src.part_mask[order[p]], mix);
    end
  endtask

  // RUN SUMMARY
  task automatic finish_run();
    if (model.guard_count > 0)
      fail($sformatf("bench model guard fired %0d times: %s", model.guard_count, model.guard_text));
    if (stim_errors > 0)
      fail($sformatf("bench stimulus fault %0d times: %s", stim_errors, stim_text));
    $display("SUMMARY %s: frames sent %0d, lines sent %0d, egress beats %0d, errors %0d", test_name, src.stat_frames,
             src.stat_lines, eg_beats_total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // Common start: both resets, long enough for any start state, then the registers at their reset values.
  task automatic start_design();
    #(period_ns * 0.21);
    rst_n = 1'b0;
    hresetn = 1'b0;
    on_core_reset();
    @(posedge clk);
    reset_checks_on = 1;
    hclk_wait(20);
    #(period_ns * 0.33);
    hresetn = 1'b1;
    #(period_ns * 1.71);
    rst_n = 1'b1;
    check_on = 1;
    hclk_wait(6);
  endtask

  // Idle traffic end: the last pages drain by the idle rule, then every counter is compared.
  task automatic end_traffic(string tag);
    if (idle_value == 0 || idle_value > 200)
      set_idle_limit(IDLE_RESET_VALUE);
    settle(tag);
    check_counters(tag);
  endtask

  // ============================================================================================
  // WORKLOAD
  // ============================================================================================
  bit     window_done = 0;
  longint window_beats = 0;

  task automatic measure_window(int delay, string tag, output longint beats);
    longint start_beats;
    int count;
    count = 0;
    while (eg_first_cycle < 0 && count < SETTLE_TIMEOUT) begin
      @(posedge clk);
      count++;
    end
    clk_wait(delay);
    start_beats = eg_beats_total;
    clk_wait(1000);
    beats = eg_beats_total - start_beats;
    window_done = 1;
  endtask

  task automatic run_workload();
    longint bytes_start;
    longint lines_start;
    longint beats_a;
    longint beats_link;
    longint phase_start;
    longint phase_beats;
    logic [47:0] set_page [6];
    longint set_used [6];
    longint serial;
    logic [47:0] burst_page [24];
    logic [7:0] codes [$];
    int frames;
    longint beats_burst;
    start_design();
    eg_mode = 0;

    // mixed records under 32 bytes a line, pages in one to three frames, runs of raw records
    src.budget_target = 29;
    src.budget_bytes = 0;
    src.budget_lines = 0;
    bytes_start = src.stat_bytes;
    lines_start = src.stat_lines;
    window_done = 0;
    eg_first_cycle = -1;
    fork
      while (!window_done)
        page_group(($urandom_range(3) == 0) ? $urandom_range(3, 2) : 1, $urandom_range(2) == 0 ? 2 : 0, MIX_BUDGET, 0);
      measure_window(350, "mixed", beats_a);
    join
    note($sformatf("workload: %0.2f ingress bytes per line, header included, over %0d lines",
                   real'(src.stat_bytes - bytes_start) / real'(src.stat_lines - lines_start), src.stat_lines - lines_start));
    note($sformatf("workload: %0d egress lines in 1000 cycles", beats_a));
    $display("FIGURE lines_per_kcycle %0d", beats_a);

    // records of exactly 32 bytes in 64-line frames, against the link bound
    src.exact_phase = 0;
    bytes_start = src.stat_bytes;
    lines_start = src.stat_lines;
    window_done = 0;
    fork
      while (!window_done)
        page_group(1, 0, MIX_EXACT32, 0);
      begin
        clk_wait(700);
        measure_window(0, "link", beats_link);
      end
    join
    note($sformatf("link-bound run: %0d lines per 1000 cycles (bound 985; %0.2f bytes per line here)", beats_link,
                   real'(src.stat_bytes - bytes_start) / real'(src.stat_lines - lines_start)));

    // partly filled pages: six pages written in turn, a new page replaces the one written longest ago
    settle("workload partial pages");
    phase_start = cycle;
    phase_beats = eg_beats_total;
    serial = 0;
    for (int j = 0; j < 6; j++) begin
      set_page[j] = src.new_page();
      send_budget(set_page[j], src.gen_seq, src.random_subset(~64'h1, $urandom_range(24, 8)));
      src.gen_seq++;
      set_used[j] = serial++;
    end
    for (int step = 0; step < 110; step++) begin
      wait_queue_room();
      if ($urandom_range(99) < 35) begin
        int victim;
        victim = 0;
        for (int j = 1; j < 6; j++)
          if (set_used[j] < set_used[victim])
            victim = j;
        set_page[victim] = src.new_page();
        send_budget(set_page[victim], src.gen_seq, src.random_subset(~64'h1, $urandom_range(24, 8)));
        set_used[victim] = serial++;
      end else begin
        int j;
        j = $urandom_range(5);
        send_budget(set_page[j], src.gen_seq, src.random_subset(~64'h1, $urandom_range(20, 4)));
        set_used[j] = serial++;
      end
      src.gen_seq++;
      if ($urandom_range(9) == 0)
        src.burst_end(0);
    end
    src.burst_end(0);
    wait_sent();
    note($sformatf("workload partial pages: %0d lines out in %0d cycles while sending",
                   eg_beats_total - phase_beats, cycle - phase_start));

    // one frame a burst, 32 delta-1 lines, 24 pages in turn
    // A new burst's header is taken in the step of the last record before it, so the parser keeps one
    // record a cycle and a burst that cost a step of its own would leave 970 lines per 1000 cycles.
    settle("workload one frame a burst");
    foreach (burst_page[k])
      burst_page[k] = src.new_page();
    codes.delete();
    for (int k = 0; k < 32; k++)
      codes.push_back(CODE_DELTA1);
    model.reserve_loose = 1;
    window_done = 0;
    eg_first_cycle = -1;
    frames = 0;
    fork
      while (!window_done) begin
        wait_queue_room();
        emit_run(burst_page[frames % 24], src.gen_seq, codes, 0);
        src.gen_seq++;
        frames++;
        src.burst_end(0);
      end
      measure_window(1000, "bursts", beats_burst);
    join
    settle("workload one frame a burst");
    model.reserve_loose = 0;
    note($sformatf("workload one frame a burst: %0d egress lines in 1000 cycles", beats_burst));
    if (beats_burst < 984)
      fail($sformatf("workload one frame a burst: %0d lines per 1000 cycles, 984 or more expected", beats_burst));
    end_traffic("workload");
  endtask

  task automatic send_budget(logic [47:0] page, logic [9:0] seq, logic [63:0] mask);
    src.budget_bytes += 16;
    send(page, seq, mask, MIX_BUDGET);
  endtask

  // ============================================================================================
  // LATENCY
  // ============================================================================================
  // The page-buffer write is inside the design, so its edge comes from the
  // latency stamps (INGRESS_STAMP, WRITE_STAMP). The stamps count the same
  // clock, and the ingress edge is edge 1 of the latency.
  task automatic latency_case(logic [7:0] code, int line, output longint edges, output longint stamp,
                              output longint at_cycle, input bit held = 0);
    logic [47:0] page;
    logic [31:0] ingress_stamp;
    logic [31:0] write_stamp;
    int count;
    page = src.new_page();
    src.frm_n = 1;
    src.frm[0] = src.make_record(code);
    src.frm_line[0] = line;
    eg_first_cycle = -1;
    watch_cycle = -1;
    emit_frame(page, src.gen_seq, 64'(1) << line);
    src.gen_seq++;
    watch_serial = src.beat_serial;
    src.burst_end(0);
    count = 0;
    while (watch_cycle < 0 && count < 2000) begin
      @(posedge clk);
      count++;
    end
    // Read the ingress stamp before the bench sends another beat.
    reg_read(A_INGRESS_STAMP, ingress_stamp);
    if (held)
      release_egress();
    while (eg_first_cycle < 0 && count < 2000) begin
      @(posedge clk);
      count++;
    end
    if (eg_first_cycle < 0 || watch_cycle < 0) begin
      fail($sformatf("latency: no egress for code %0h", code));
    end else begin
      note($sformatf("latency: %0d edges from the ingress beat with the record's last byte to its first egress beat (code %0h)",
                     eg_first_cycle - watch_cycle, code));
    end
    reg_read(A_WRITE_STAMP, write_stamp);
    stamp = ingress_stamp;
    at_cycle = watch_cycle;
    settle("latency");
    edges = longint'(write_stamp - ingress_stamp) + 1;
    if (write_stamp <= ingress_stamp || edges > 1000) begin
      fail($sformatf("latency: stamps out of order, ingress %0d write %0d", ingress_stamp, write_stamp));
      edges = -1;
    end
  endtask

  // Six one-line pages hold slots, so the measured frame's allocation leaves one slot free and starts the
  // reserve close. Its record must still go out with the slot's clear, while the next header waits. Egress
  // is held until the frame has been taken, so that the pages which newest has passed stay in their slots.
  task automatic latency_reserve_case(output longint edges);
    longint stamp;
    longint at_cycle;
    set_idle_limit(IDLE_RESET_VALUE);
    hold_egress();
    for (int k = 0; k < NUM_SLOTS - 2; k++) begin
      send_lines(src.new_page(), src.gen_seq, 8 * k, 8 * k, MIX_SHORT);
      src.gen_seq++;
    end
    src.burst_end(0);
    wait_sent();
    clk_wait(20);
    latency_case(CODE_REPEAT, 13, edges, stamp, at_cycle, 1);
    set_idle_limit(1);
  endtask

  task automatic run_latency();
    longint edges;
    longint edges_raw;
    longint edges_reserve;
    longint stamp [2];
    longint at_cycle [2];
    start_design();
    eg_mode = 0;
    set_idle_limit(1);
    clk_wait(40);
    latency_case(CODE_REPEAT, 5, edges, stamp[0], at_cycle[0]);
    latency_case(CODE_RAW, 6, edges_raw, stamp[1], at_cycle[1]);
    latency_reserve_case(edges_reserve);
    // The stamps count core cycles, so they lie as far apart as the two last ingress transfers.
    if (stamp[1] - stamp[0] != at_cycle[1] - at_cycle[0])
      fail($sformatf("latency: INGRESS_STAMP moved by %0d between transfers %0d cycles apart", stamp[1] - stamp[0],
                     at_cycle[1] - at_cycle[0]));
    note($sformatf("latency: %0d edges from ingress to the page-buffer write for a repeat record, %0d for a raw one",
                   edges, edges_raw));
    note($sformatf("latency: %0d edges for a repeat record behind six held slots", edges_reserve));
    if (edges >= 0 && edges_raw >= 0) begin
      $display("FIGURE ingress_to_write_cycles %0d", (edges > edges_raw) ? edges : edges_raw);
      // The specification bounds the latency at 15 edges without contention.
      if (edges > 15 || edges_raw > 15)
        fail($sformatf("latency: %0d and %0d edges, over the bound of 15", edges, edges_raw));
    end
    if (edges_reserve > 15)
      fail($sformatf("latency: %0d edges behind six held slots, over the bound of 15", edges_reserve));
    end_traffic("latency");
  endtask

  // ============================================================================================
  // MASKS: BACKPRESSURE, SPARSE AND ONE-LANE MASKS
  // ============================================================================================
  logic [47:0] recent_page [$];
  logic [9:0]  recent_seq [$];
  logic [63:0] recent_mask [$];

  task automatic remember(logic [47:0] page, logic [9:0] seq, logic [63:0] mask);
    recent_page.push_back(page);
    recent_seq.push_back(seq);
    recent_mask.push_back(mask);
    if (recent_page.size() > 12) begin
      void'(recent_page.pop_front());
      void'(recent_seq.pop_front());
      void'(recent_mask.pop_front());
    end
  endtask

  // A replay or a stale copy of a recent frame, with new data.
  task automatic resend_recent();
    int k;
    if (recent_page.size() == 0)
      return;
    k = $urandom_range(recent_page.size() - 1);
    send(recent_page[k], recent_seq[k], recent_mask[k], MIX_ANY);
  endtask

  task automatic random_group(int mix);
    int parts;
    int style;
    logic [47:0] page;
    logic [9:0] seqs [8];
    int order [8];
    case ($urandom_range(5))
      0: parts = 1;
      1: parts = 2;
      2: parts = 3;
      3: parts = 4;
      default: parts = 8;
    endcase
    style = $urandom_range(2);
    if (style == 1 && parts > 4)
      parts = 4;
    page = src.new_page();
    src.split_page(parts, style);
    for (int p = 0; p < parts; p++) begin
      seqs[p] = src.gen_seq;
      src.gen_seq++;
      order[p] = p;
    end
    // shuffle inside windows of R + 1 sequences
    for (int w = 0; w < parts; w += REORDER + 1) begin
      int top;
      top = (w + REORDER + 1 > parts) ? parts : w + REORDER + 1;
      for (int p = w; p < top; p++) begin
        int s;
        int t;
        s = p + $urandom_range(top - 1 - p);
        t = order[p];
        order[p] = order[s];
        order[s] = t;
      end
    end
    for (int p = 0; p < parts; p++) begin
      wait_queue_room();
      send(page, seqs[order[p]], src.part_mask[order[p]], mix);
      remember(page, seqs[order[p]], src.part_mask[order[p]]);
      if ($urandom_range(15) == 0)
        resend_recent();
    end
    if ($urandom_range(3) == 0)
      src.burst_end($urandom_range(1));
  endtask

  task automatic one_lane_rate(int mix, int lane, string tag);
    logic [47:0] page;
    logic [63:0] lane_mask;
    longint first_beat;
    longint beats_start;
    logic [31:0] ingress_stamp;
    logic [31:0] write_stamp;
    longint cycles;
    int bound;
    lane_mask = '0;
    for (int b = lane; b < 64; b += 4)
      lane_mask[b] = 1'b1;
    page = src.new_page();
    settle({"one-lane ", tag});
    beats_start = beats_in;
    first_beat = cycle;
    for (int k = 0; k < 12; k++) begin
      wait_queue_room();
      send(page, src.gen_seq, lane_mask, mix);
      src.gen_seq++;
    end
    src.burst_end(0);
    wait_sent();
    // The last page-buffer write is placed on the bench's clock through the ingress stamp of the last beat.
    settle({"one-lane ", tag});
    reg_read(A_INGRESS_STAMP, ingress_stamp);
    reg_read(A_WRITE_STAMP, write_stamp);
    cycles = last_in_cycle + longint'(write_stamp - ingress_stamp) - first_beat + 1;
    bound = (mix == MIX_LONG) ? 4 : 2;
    note($sformatf("one-lane mask, %s records: %0.2f cycles per line from the first beat to the last write over %0d lines (bound %0d)",
                   tag, real'(cycles) / 192.0, 192, bound));
    if (write_stamp < ingress_stamp || cycles > 192 * bound + 15)
      fail($sformatf("one-lane mask, %s records: 192 lines took %0d cycles, over the bound of %0d a line and 15 edges",
                     tag, cycles, bound));

    // New pages on the same lane, back to back, so that every record of the backlog reaches egress. There
    // are more pages than slots, so slots are closed and handed over while the lane's queue is still full.
    // Each page takes a second frame one sequence newer over the same lines, so every line held in the
    // queue while clears and fences arrive must keep its own sequence for the second write to win.
    for (int k = 0; k < 2 * NUM_SLOTS; k++) begin
      page = src.new_page();
      send(page, src.gen_seq, lane_mask, mix);
      send(page, src.gen_seq + 10'd1, lane_mask, mix);
      src.gen_seq += 10'd2;
    end
    settle({"one-lane pages ", tag});
  endtask

  task automatic run_masks();
    start_design();
    set_idle_limit(0);
    gap_percent = 30;
    gap_max = 6;
    eg_mode = 1;
    eg_percent = 50;
    for (int g = 0; g < 24; g++)
      random_group(MIX_ANY);
    eg_percent = 15;
    for (int g = 0; g < 10; g++)
      random_group(MIX_SHORT);
    // Egress stalls for a while and then resumes on its own: with every slot
    // waiting for egress, ingress stops too, so the frames cannot all be
    // queued before egress comes back.
    eg_mode = 2;
    fork
      begin
        clk_wait(2000);
        eg_mode = 1;
      end
    join_none
    for (int g = 0; g < 6; g++)
      random_group(MIX_LONG);
    clk_wait(300);
    eg_mode = 1;
    eg_percent = 70;
    for (int g = 0; g < 14; g++)
      random_group($urandom_range(1) ? MIX_ZERO : MIX_DATA);
    src.burst_end(0);
    set_idle_limit(16);
    settle("masks random");
    check_counters("masks random");

    // one lane takes every line
    gap_percent = 0;
    eg_mode = 0;
    for (int lane = 0; lane < 4; lane++) begin
      one_lane_rate(MIX_LONG, lane, $sformatf("lane %0d, long", lane));
      one_lane_rate(MIX_SHORT, (lane + 2) % 4, $sformatf("lane %0d, short", (lane + 2) % 4));
    end
    end_traffic("masks");
  endtask

  // ============================================================================================
  // ORDERING
  // ============================================================================================
  task automatic send_lines(logic [47:0] page, logic [9:0] seq, int first, int last, int mix);
    logic [63:0] m;
    m = '0;
    for (int b = first; b <= last; b++)
      m[b] = 1'b1;
    send(page, seq, m, mix);
  endtask

  // Four frames in one window: a permutation of base .. base+3, each to its page and lines.
  task automatic reorder_window(logic [47:0] pages [4], logic [63:0] masks [4], logic [9:0] base);
    int order [4];
    for (int k = 0; k < 4; k++)
      order[k] = k;
    for (int k = 0; k < 4; k++) begin
      int s;
      int t;
      s = k + $urandom_range(3 - k);
      t = order[k];
      order[k] = order[s];
      order[s] = t;
    end
    for (int k = 0; k < 4; k++)
      send(pages[order[k]], base + 10'(order[k]), masks[order[k]], MIX_DATA);
  endtask

  task automatic run_ordering();
    logic [47:0] p;
    logic [47:0] q;
    logic [47:0] r;
    logic [47:0] pages [4];
    logic [63:0] masks [4];
    logic [9:0] s;
    logic [47:0] late;
    logic [47:0] others [5];
    logic [47:0] old_page;
    logic [47:0] busy_page;
    start_design();
    eg_mode = 0;

    // one page, four full frames out of order: merges into the closed slot, a second slot, dropped records
    p = src.new_page();
    s = src.gen_seq;
    src.gen_seq += 4;
    send(p, s + 2, '1, MIX_DATA);
    send(p, s, '1, MIX_DATA);
    send(p, s + 3, '1, MIX_DATA);
    send(p, s + 1, '1, MIX_DATA);

    // three pages with overlapping partial frames, shuffled inside the window, twice
    q = src.new_page();
    r = src.new_page();
    for (int w = 0; w < 2; w++) begin
      pages[0] = q;
      pages[1] = r;
      pages[2] = q;
      pages[3] = (w == 0) ? p : r;
      masks[0] = src.random_subset('1, 20);
      masks[1] = src.random_subset('1, 20);
      masks[2] = masks[0] | src.random_subset('1, 6);
      masks[3] = src.random_subset('1, 12);
      reorder_window(pages, masks, src.gen_seq);
      src.gen_seq += 4;
    end
    settle("reorder");
    check_counters("reorder");

    // replays: an equal sequence writes again, in an open slot and in a closed one
    p = src.new_page();
    s = src.gen_seq;
    src.gen_seq += 2;
    send_lines(p, s, 0, 15, MIX_DATA);
    send_lines(p, s + 1, 8, 31, MIX_DATA);
    send_lines(p, s, 0, 15, MIX_DATA);
    q = src.new_page();
    s = src.gen_seq;
    src.gen_seq++;
    send(q, s, '1, MIX_DATA);
    send(q, s, '1, MIX_DATA);
    send_lines(q, s, 40, 50, MIX_DATA);
    settle("replay");
    check_counters("replay");

    // late frames: R behind is taken, R + 1 and more are stale, also after eligibility latched
    eg_mode = 2;
    late = src.new_page();
    s = src.gen_seq;
    send(late, s, '1, MIX_DATA);
    for (int k = 0; k < 4; k++) begin
      others[k] = src.new_page();
      send(others[k], s + 10'(k + 1), '1, MIX_SHORT);
    end
    src.gen_seq = s + 5;
    send(late, s, '1, MIX_DATA);
    send_lines(late, s - 1, 0, 3, MIX_DATA);
    send_lines(src.new_page(), s + 1, 0, 63, MIX_ZERO);
    send_lines(src.new_page(), s, 5, 9, MIX_DATA);
    send_lines(others[0], s - 10'd300, 0, 63, MIX_DATA);
    send_lines(late, src.gen_seq, 10, 20, MIX_DATA);
    src.gen_seq++;
    src.burst_end(0);
    wait_sent();
    clk_wait(100);
    eg_mode = 0;
    settle("late frames");
    check_counters("late frames");

    // same page again after it has drained
    p = src.new_page();
    send(p, src.gen_seq, '1, MIX_DATA);
    src.gen_seq++;
    settle("rewrite after drain");
    send_lines(p, src.gen_seq, 3, 9, MIX_DATA);
    src.gen_seq++;
    settle("rewrite after drain, second");

    // more than 1024 sequences: the page written by nearly every frame keeps within R of newest and closes by
    // age alone, the page left alone closes as soon as newest passes it by more than R
    old_page = src.new_page();
    busy_page = src.new_page();
    s = src.gen_seq;
    send_lines(old_page, s, 5, 5, MIX_DATA);
    for (int k = 1; k <= 1100; k++) begin
      logic [63:0] m;
      wait_queue_room();
      if (k == 600) begin
        send_lines(old_page, s + 10'(k), 5, 5, MIX_DATA);
      end else if (k == 508) begin
        // frame 507 age-closed the busy page's first slot; an older frame still merges into it
        send_lines(busy_page, s + 10'd505, 0, 0, MIX_DATA);
      end else begin
        m = 64'h1;
        if ($urandom_range(3) == 0)
          m[$urandom_range(7, 1)] = 1'b1;
        send(busy_page, s + 10'(k), m, ($urandom_range(3) == 0) ? MIX_DATA : MIX_SHORT);
      end
      if (k % 24 == 0)
        src.burst_end(0);
    end
    src.gen_seq = s + 10'd1101;
    settle("sequence wrap");
    check_counters("sequence wrap");

    // idle tail at a short limit: closed and open slots drain together after T idle cycles
    set_idle_limit(30);
    p = src.new_page();
    q = src.new_page();
    r = src.new_page();
    send(p, src.gen_seq, '1, MIX_DATA);
    send(q, src.gen_seq + 1, src.random_subset('1, 30), MIX_DATA);
    send(r, src.gen_seq + 2, src.random_subset('1, 5), MIX_DATA);
    send(q, src.gen_seq + 3, src.random_subset('1, 10), MIX_DATA);
    src.gen_seq += 4;
    settle("idle tail");
    set_idle_limit(IDLE_RESET_VALUE);

    // padding after the last frame of a burst
    padding_cases();
    end_traffic("ordering");
  endtask

  // Frames of chosen lengths so that the in_last beat ends with 24, 16, 7 and 0 bytes to spare.
  task automatic fixed_frame(logic [47:0] page, logic [7:0] codes [$]);
    logic [63:0] m;
    m = src.fill_codes(codes);
    emit_frame(page, src.gen_seq, m);
    src.gen_seq++;
  endtask

  task automatic padding_cases();
    // 16 + 24 bytes: 24 left, a zero mask then random bytes
    fixed_frame(src.new_page(), '{CODE_REPEAT, CODE_REPEAT, CODE_ZERO, CODE_ZERO, CODE_ZERO, CODE_ZERO, CODE_ZERO,
                              CODE_ZERO});
    src.burst_end(1);
    // 16 + 32 bytes: 16 left
    fixed_frame(src.new_page(), '{CODE_DELTA1, CODE_REPEAT, CODE_ZERO, CODE_ZERO, CODE_ZERO, CODE_ZERO, CODE_ZERO,
                              CODE_ZERO});
    src.burst_end(1);
    // 16 + 9 bytes: 7 left, random
    fixed_frame(src.new_page(), '{CODE_REPEAT});
    src.burst_end(1);
    // 16 + 48 bytes: the frame ends with the beat
    fixed_frame(src.new_page(), '{CODE_DELTA4, CODE_ZERO, CODE_ZERO, CODE_ZERO, CODE_ZERO, CODE_ZERO, CODE_ZERO,
                              CODE_ZERO});
    src.burst_end(1);
    // two frames, the second ending 1 byte short of a header
    fixed_frame(src.new_page(), '{CODE_RAW, CODE_RAW});
    fixed_frame(src.new_page(), '{CODE_DELTA2, CODE_DELTA2, CODE_DELTA2, CODE_ZERO, CODE_ZERO, CODE_ZERO, CODE_ZERO,
                              CODE_ZERO, CODE_ZERO, CODE_ZERO, CODE_ZERO, CODE_ZERO});
    src.burst_end(1);
    settle("padding");
  endtask

  // ============================================================================================
  // EVICTION
  // ============================================================================================
  // Three one-line pages are handed over and held, three pages open at n - 3 to n - 1, and new pages at n and
  // n + 1 each leave at most one slot free. Page k of the three is opened in slot order at n - 3 + rank[k], so
  // the first new page must close the page of rank 0 and the second the page of rank 1, whatever their slots.
  // A frame at n - 4 for the page of rank 2 merges and leaves its last sequence at n - 1. The pages leave in
  // close order once egress resumes.
  task automatic reserve_round(int rank [3], string tag);
    logic [47:0] order [$];
    logic [47:0] open_pages [3];
    logic [47:0] page;
    logic [9:0] n;
    int first;
    settle(tag);
    first = eg_page_order.size();
    hold_egress();
    n = src.gen_seq + 10'd7;
    for (int k = 0; k < 3; k++) begin
      page = src.new_page();
      send_lines(page, n - 10'd7 + 10'(k), k, k, MIX_DATA);
      order.push_back(page);
    end
    for (int k = 0; k < 3; k++) begin
      open_pages[k] = src.new_page();
      send(open_pages[k], n - 10'd3 + 10'(rank[k]), src.random_subset(~64'h1, 10), MIX_DATA);
    end
    for (int k = 0; k < 3; k++)
      if (rank[k] == 2)
        send(open_pages[k], n - 10'd4, src.random_subset(~64'h1, 6), MIX_DATA);
    for (int r = 0; r < 3; r++)
      for (int k = 0; k < 3; k++)
        if (rank[k] == r)
          order.push_back(open_pages[k]);
    for (int k = 0; k < 2; k++) begin
      page = src.new_page();
      send(page, n + 10'(k), src.random_subset(~64'h1, 8), MIX_DATA);
      order.push_back(page);
    end
    src.gen_seq = n + 10'd2;
    release_egress();
    settle(tag);
    expect_order(tag, first, order);
  endtask

  task automatic run_eviction();
    longint first_beat;
    longint lines;
    start_design();
    eg_mode = 0;

    // the page opened first, in the lowest slot, is not the one with the oldest last sequence
    reserve_round('{1, 0, 2}, "reserve close, oldest last sequence");

    // the three open pages ranked in a new order every round
    for (int round = 0; round < 24; round++) begin
      int rank [3];
      for (int k = 0; k < 3; k++)
        rank[k] = k;
      for (int k = 0; k < 2; k++) begin
        int t;
        int u;
        u = $urandom_range(2, k);
        t = rank[k];
        rank[k] = rank[u];
        rank[u] = t;
      end
      reserve_round(rank, $sformatf("reserve close, ranks %0d %0d %0d", rank[0], rank[1], rank[2]));
    end

    // one page per frame, eight lines each: every header closes the page R + 1 sequences behind it
    first_beat = cycle;
    lines = 0;
    for (int k = 0; k < 40; k++) begin
      logic [63:0] m;
      wait_queue_room();
      m = src.random_subset(~64'h1, 8);
      lines += 8;
      send(src.new_page(), src.gen_seq, m, MIX_BUDGET);
      src.gen_seq++;
    end
    src.burst_end(0);
    wait_sent();
    note($sformatf("one page per frame: %0d lines in %0d cycles, %0d lines per 1000 cycles", lines,
                   last_in_cycle - first_beat, (1000 * lines) / (last_in_cycle - first_beat + 1)));
    end_traffic("eviction");
  endtask

  // ============================================================================================
  // FLUSH
  // ============================================================================================
  task automatic run_flush();
    logic [47:0] a;
    logic [47:0] b;
    logic [47:0] c;
    logic [63:0] m;
    logic [9:0] s;
    int hold_serial;
    int count;
    start_design();
    eg_mode = 0;

    // flush closes, it never makes a slot eligible
    set_idle_limit(0);
    a = src.new_page();
    b = src.new_page();
    s = src.gen_seq;
    send(a, s + 1, src.random_subset('1, 20), MIX_DATA);
    send(b, s + 3, src.random_subset('1, 20), MIX_DATA);
    src.burst_end(0);
    wait_sent();
    clk_wait(40);
    reg_write(A_CONTROL, 32'h1);
    clk_wait(40);
    model.flush();
    clk_wait(300);
    // a newer frame for a opens a second slot; an older one for b merges into the closed slot
    send(a, s + 4, src.random_subset('1, 5), MIX_DATA);
    send(b, s + 2, src.random_subset('1, 8), MIX_DATA);
    src.gen_seq = s + 5;
    for (int k = 0; k < 4; k++) begin
      send(src.new_page(), src.gen_seq, '1, MIX_ZERO);
      src.gen_seq++;
    end
    src.burst_end(0);
    set_idle_limit(IDLE_RESET_VALUE);
    settle("flush without drain");
    check_counters("flush without drain");

    // flush during traffic: the open pages take no more frames, new pages come in full
    a = src.new_page();
    b = src.new_page();
    send(a, src.gen_seq, src.random_subset('1, 20), MIX_DATA);
    send(b, src.gen_seq + 1, src.random_subset('1, 30), MIX_DATA);
    src.gen_seq += 2;
    src.burst_end(0);
    wait_sent();
    clk_wait(30);
    model.flush_mark();
    fork
      reg_write(A_CONTROL, 32'h1);
      begin
        for (int k = 0; k < 4; k++) begin
          wait_queue_room();
          send(src.new_page(), src.gen_seq, '1, MIX_LONG);
          src.gen_seq++;
        end
        src.burst_end(0);
      end
    join
    wait_sent();
    clk_wait(60);
    model.flush_apply();
    settle("flush during traffic");
    check_counters("flush during traffic");

    // flush while a frame is paused in its third beat: the frame completes first
    c = src.new_page();
    m = src.random_subset('1, 10);
    send(c, src.gen_seq, m, MIX_DATA);
    src.gen_seq++;
    src.burst_end(0);
    wait_sent();
    clk_wait(30);
    hold_serial = src.beat_serial + 2;
    send(c, src.gen_seq, src.random_subset(~m, 30), MIX_LONG);
    src.gen_seq++;
    src.burst_end(0);
    foreach (src.q_serial[k])
      if (src.q_serial[k] == hold_serial)
        src.q_hold[k] = 1;
    count = 0;
    while (!(src.q_data.size() > 0 && src.q_hold[0] && !ing_loaded) && count < 2000) begin
      @(posedge clk);
      count++;
    end
    if (count >= 2000)
      fail("flush mid-frame: the driver never reached the pause");
    clk_wait(20);
    reg_write(A_CONTROL, 32'h1);
    clk_wait(40);
    model.flush();
    src.q_hold[0] = 0;
    send(c, src.gen_seq, src.random_subset('1, 12), MIX_DATA);
    src.gen_seq++;
    settle("flush mid-frame");

    // flush with nothing open, then a quiet flush of open pages with the idle rule on
    reg_write(A_CONTROL, 32'h1);
    clk_wait(40);
    a = src.new_page();
    send(a, src.gen_seq, src.random_subset('1, 7), MIX_DATA);
    src.gen_seq++;
    src.burst_end(0);
    wait_sent();
    clk_wait(20);
    reg_write(A_CONTROL, 32'h1);
    clk_wait(40);
    model.flush();
    end_traffic("flush");
  endtask

  // ============================================================================================
  // MALFORMED
  // ============================================================================================
  logic [7:0] bad_codes [4] = '{8'h06, 8'h07, 8'h80, 8'hFF};

  task automatic good_frames(int n);
    for (int k = 0; k < n; k++) begin
      send(src.new_page(), src.gen_seq, src.random_subset('1, $urandom_range(12, 1)), MIX_ANY);
      src.gen_seq++;
    end
  endtask

  task automatic random_malformed();
    logic [47:0] page;
    logic [63:0] m;
    page = src.new_page();
    case ($urandom_range(3))
      0: begin
        m = src.random_subset('1, $urandom_range(12, 2));
        src.fill_records(m, MIX_ANY);
        emit_bad_code(page, src.gen_seq, m, $urandom_range(src.frm_n - 1), bad_codes[$urandom_range(3)], $urandom_range(80));
      end
      1: begin
        m = src.random_subset('1, $urandom_range(10, 3));
        src.fill_records(m, MIX_LONG);
        emit_truncated(page, src.gen_seq, m, $urandom_range(3));
      end
      2: begin
        src.emit_zero_mask_header($urandom_range(90, 20));
      end
      default: begin
        good_frames(1);
        src.burst_end(1);
      end
    endcase
    src.gen_seq++;
  endtask

  // A bad code in the first beat of a five-beat burst, with good one-line frames after it to the end of the
  // fourth beat and padding in the fifth. The frames after the code must be discarded with it, and the
  // one-beat burst that follows must be parsed from its byte 0.
  task automatic bad_code_far_last();
    logic [47:0] p;
    logic [9:0] s;
    logic [7:0] bytes [$];
    logic [519:0] line_record;
    logic [31:0] first_count;
    logic [31:0] last_count;
    int i;
    settle("bad code far from in_last");
    reg_read(A_FRAMES_MALFORMED, first_count);
    p = src.new_page();
    s = src.gen_seq;
    line_record = src.make_record(CODE_REPEAT);
    src.header_bytes(bytes, p, s, 64'h6);
    src.record_bytes(bytes, line_record);
    bytes.push_back(8'h06);

    // frames that the design must drop, for pages that must never leave
    for (int k = 1; bytes.size() + HEADER_BYTES + record_length(CODE_REPEAT) <= 128; k++) begin
      src.header_bytes(bytes, src.new_page(), s + 10'(k), 64'(1) << $urandom_range(63));
      src.record_bytes(bytes, src.make_record(CODE_REPEAT));
    end
    while (bytes.size() <= 128)
      bytes.push_back(8'h00);
    src.put_all(bytes, bytes.size());
    i = model.header(p, s, 64'h6);
    model.record(i, 1, line_record, s);
    model.frame_end(i, 1);
    src.burst_end(0);

    send_lines(src.new_page(), s + 10'd40, 7, 7, MIX_DATA);
    src.gen_seq = s + 10'd41;
    settle("bad code far from in_last");
    reg_read(A_FRAMES_MALFORMED, last_count);
    if (last_count - first_count != 32'd1)
      fail($sformatf("bad code far from in_last: FRAMES_MALFORMED rose by %0d, expected 1", last_count - first_count));
    check_counters("bad code far from in_last");
  endtask

  // Seven one-line pages take seven slots while egress is held, and the one-line frame of the last burst
  // takes the eighth. The burst then holds a two-line frame one sequence older whose first record has a bad
  // code, so its header waits for a slot while the code reaches the record register. Every page must still
  // leave at the idle timeout once egress resumes.
  task automatic abort_waiting_for_slot();
    logic [9:0] s;
    logic [63:0] m;
    logic [31:0] first_count;
    logic [31:0] last_count;
    settle("abort behind a waiting header");
    set_idle_limit(0);
    reg_read(A_FRAMES_MALFORMED, first_count);
    hold_egress();
    s = src.gen_seq;
    for (int k = 0; k < NUM_SLOTS - 1; k++) begin
      send_lines(src.new_page(), s, k, k, MIX_DATA);
      s++;
    end
    src.burst_end(0);
    send_lines(src.new_page(), s + 10'd1, 7, 7, MIX_DATA);
    m = src.random_subset('1, 2);
    src.fill_records(m, MIX_DATA);
    emit_bad_code(src.new_page(), s, m, 0, 8'h06, 20);
    src.gen_seq = s + 10'd2;
    release_egress();
    set_idle_limit(16);
    settle("abort behind a waiting header");
    reg_read(A_FRAMES_MALFORMED, last_count);
    if (last_count - first_count != 32'd1)
      fail($sformatf("abort behind a waiting header: FRAMES_MALFORMED rose by %0d, expected 1", last_count - first_count));
    check_counters("abort behind a waiting header");
    set_idle_limit(IDLE_RESET_VALUE);
  endtask

  task automatic run_malformed();
    logic [47:0] q;
    logic [63:0] m;
    logic [9:0] s;
    start_design();
    eg_mode = 0;

    // unknown code in the first record: the slot opens and stays empty
    good_frames(2);
    m = src.random_subset('1, 6);
    src.fill_records(m, MIX_DATA);
    emit_bad_code(src.new_page(), src.gen_seq, m, 0, 8'h06, 40);
    src.gen_seq++;
    good_frames(2);
    src.burst_end(0);

    // unknown code mid-frame, then garbage over two more beats
    m = src.random_subset('1, 12);
    src.fill_records(m, MIX_DATA);
    emit_bad_code(src.new_page(), src.gen_seq, m, 5, 8'hFF, 70);
    src.gen_seq++;

    // unknown code close to the end of the in_last beat
    good_frames(1);
    m = src.random_subset('1, 3);
    src.fill_records(m, MIX_SHORT);
    emit_bad_code(src.new_page(), src.gen_seq, m, 2, 8'h80, 0);
    src.gen_seq++;

    // in_last inside the records
    good_frames(1);
    m = src.random_subset('1, 8);
    src.fill_records(m, MIX_LONG);
    emit_truncated(src.new_page(), src.gen_seq, m, 1);
    src.gen_seq++;

    // in_last right after a complete header: 48 bytes of frame first, so the header ends on the boundary
    fixed_frame(src.new_page(), '{CODE_DELTA1, CODE_REPEAT, CODE_ZERO, CODE_ZERO, CODE_ZERO, CODE_ZERO, CODE_ZERO,
                              CODE_ZERO});
    m = src.random_subset('1, 5);
    src.fill_records(m, MIX_DATA);
    emit_truncated(src.new_page(), src.gen_seq, m, 0);
    src.gen_seq++;

    // zero mask outside the in_last beat
    good_frames(2);
    src.emit_zero_mask_header(48);

    // a malformed frame for an open page keeps the records sent before the fault
    q = src.new_page();
    s = src.gen_seq;
    send_lines(q, s, 0, 9, MIX_DATA);
    m = '0;
    for (int b = 10; b <= 30; b++)
      m[b] = 1'b1;
    src.fill_records(m, MIX_DATA);
    emit_bad_code(q, s + 1, m, 4, 8'h07, 33);
    src.gen_seq = s + 2;

    // a stale frame with every code is parsed past, the frames behind it in the burst are kept
    m = '1;
    src.fill_records(m, MIX_ANY);
    emit_frame(src.new_page(), src.gen_seq - 10'd8, m);
    good_frames(3);
    src.burst_end(1);

    // malformed bursts back to back
    m = src.random_subset('1, 9);
    src.fill_records(m, MIX_DATA);
    emit_bad_code(src.new_page(), src.gen_seq, m, 3, 8'hFF, 5);
    src.gen_seq++;
    m = src.random_subset('1, 9);
    src.fill_records(m, MIX_LONG);
    emit_truncated(src.new_page(), src.gen_seq, m, 0);
    src.gen_seq++;
    src.emit_zero_mask_header(40);
    good_frames(2);
    settle("malformed directed");
    check_counters("malformed directed");

    bad_code_far_last();
    abort_waiting_for_slot();

    for (int k = 0; k < 30; k++) begin
      wait_queue_room();
      random_malformed();
      good_frames($urandom_range(2));
    end
    end_traffic("malformed");
  endtask

  // ============================================================================================
  // ALIGNMENT: RECORD ENDS AND HEADERS AT EVERY BYTE OF A BEAT
  // ============================================================================================
  task automatic emit_run(logic [47:0] page, logic [9:0] seq, logic [7:0] codes [$], int first_line);
    logic [63:0] m;
    m = src.fill_run(codes, first_line);
    emit_frame(page, seq, m);
  endtask

  // Each case opens its burst with sixteen zero lines for a new page, so the parser runs behind ingress and
  // already holds the following beats, the in_last one included, when it reaches the frame under test.
  task automatic backlog_frame(output logic [47:0] page);
    logic [7:0] codes [$];
    src.burst_end(0);
    wait_queue_room(8);
    page = src.new_page();
    for (int k = 0; k < 16; k++)
      codes.push_back(CODE_ZERO);
    emit_run(page, src.gen_seq, codes, 48);
    src.gen_seq++;
  endtask

  // Zero lines from line 0, then one record of the given code with its code byte at this offset of a beat.
  function automatic void aligned_codes(ref logic [7:0] codes [$], input logic [7:0] code, input int offset);
    int zeros;
    codes.delete();
    zeros = ((offset - src.beat_offset() - HEADER_BYTES) % 32 + 64) % 32;
    for (int k = 0; k < zeros; k++)
      codes.push_back(CODE_ZERO);
    codes.push_back(code);
  endfunction

  // The next frame of the page follows at once: zero lines up to a repeat record whose byte moves with the
  // offset, then one record of every code.
  task automatic align_follow(logic [7:0] code, int offset);
    logic [47:0] page;
    logic [7:0] codes [$];
    int start;
    int zeros;
    backlog_frame(page);
    aligned_codes(codes, code, offset);
    emit_run(page, src.gen_seq, codes, 0);
    src.gen_seq++;
    start = (src.beat_offset() + HEADER_BYTES) % 32;
    zeros = ((offset + 9) % 32 - start + 32) % 32;
    codes.delete();
    for (int k = 0; k < zeros; k++)
      codes.push_back(CODE_ZERO);
    codes = {codes, CODE_REPEAT, CODE_REPEAT, CODE_DELTA1, CODE_ZERO, CODE_DELTA2, CODE_RAW, CODE_ZERO, CODE_DELTA4,
             CODE_ZERO};
    emit_run(page, src.gen_seq, codes, 64 - codes.size());
    src.gen_seq++;
    src.burst_end(0);
  endtask

  // A header with a zero mask right after the record, wholly in a beat before the in_last one: malformed.
  task automatic align_zero_mask(logic [7:0] code, int offset);
    logic [47:0] page;
    logic [7:0] codes [$];
    int start;
    int beats_after;
    backlog_frame(page);
    aligned_codes(codes, code, offset);
    emit_run(page, src.gen_seq, codes, 0);
    src.gen_seq++;
    start = src.beat_offset();
    beats_after = ((start <= 32 - HEADER_BYTES) ? 1 : 2) + offset % 2;
    src.emit_zero_mask_header(32 * beats_after - start - HEADER_BYTES + 1 + $urandom_range(15));
  endtask

  // The in_last beat ends inside the record: the frame is malformed and the zero lines before it stay.
  task automatic align_truncated(logic [7:0] code, int offset);
    logic [47:0] page;
    logic [7:0] codes [$];
    logic [63:0] m;
    int position;
    int first;
    backlog_frame(page);
    aligned_codes(codes, code, offset);
    m = src.fill_run(codes, 0);
    wait_decided(page, src.gen_seq, m);
    position = src.burst_bytes.size() + HEADER_BYTES + codes.size() - 1;
    first = ((src.burst_bytes.size() + HEADER_BYTES + 31) / 32) * 32;
    src.emit_truncated(page, src.gen_seq, m, ((position / 32 + 1) * 32 - first) / 32);
    src.gen_seq++;
  endtask

  // The record ends the in_last beat exactly, or a one-line frame follows it and padding ends the beat.
  task automatic align_burst_end(logic [7:0] code, int offset, bit short_frame);
    logic [47:0] page;
    logic [7:0] codes [$];
    backlog_frame(page);
    aligned_codes(codes, code, offset);
    emit_run(page, src.gen_seq, codes, 0);
    src.gen_seq++;
    if (short_frame) begin
      codes.delete();
      codes.push_back(CODE_ZERO);
      emit_run(page, src.gen_seq, codes, 40);
      src.gen_seq++;
    end
    src.burst_end(1);
  endtask

  // A header at this offset of a beat, right after a zero line, for a frame of one to six lines. The parser
  // counts the mask bits at every byte of a beat up to five, and the count tells which of a frame's first
  // four records is its last.
  task automatic align_mask_count(int offset, int lines);
    logic [47:0] page;
    logic [7:0] codes [$];
    backlog_frame(page);
    aligned_codes(codes, CODE_ZERO, (offset + 31) % 32);
    emit_run(page, src.gen_seq, codes, 0);
    src.gen_seq++;
    send(page, src.gen_seq, src.random_subset('1, lines), MIX_SHORT);
    src.gen_seq++;
    send(page, src.gen_seq, src.random_subset('1, 1), MIX_DATA);
    src.gen_seq++;
    src.burst_end(0);
  endtask

  task automatic run_alignment();
    logic [7:0] code;
    start_design();
    eg_mode = 0;
    for (int c = 0; c < 6; c++) begin
      code = src.code_of(c);
      for (int offset = 0; offset < 32; offset++) begin
        align_follow(code, offset);
        align_zero_mask(code, offset);
        if (offset + record_length(code) > 32)
          align_truncated(code, offset);
        if ((offset + record_length(code)) % 32 == 0)
          align_burst_end(code, offset, 0);
        align_burst_end(code, offset, 1);
      end
      settle($sformatf("alignment, code %0h", code));
      check_counters($sformatf("alignment, code %0h", code));
    end

    // headers of short frames at every byte of a beat
    for (int offset = 0; offset < 32; offset++)
      for (int lines = 1; lines <= 6; lines++)
        align_mask_count(offset, lines);
    settle("alignment, mask counts");
    check_counters("alignment, mask counts");

    // Gaps before every beat, so that the parser catches up and a record often ends in a beat not yet taken.
    gap_percent = 100;
    gap_max = 5;
    for (int c = 0; c < 6; c++) begin
      code = src.code_of(c);
      for (int offset = 0; offset < 32; offset++)
        align_follow(code, offset);
      settle($sformatf("alignment with gaps, code %0h", code));
    end
    gap_percent = 0;
    gap_max = 1;
    end_traffic("alignment");
  endtask

  // ============================================================================================
  // REGISTERS
  // ============================================================================================
  logic [31:0] scratch_values [6] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0001, 32'h8000_0000,
                                       32'h0000_0000};
  logic [11:0] unmapped [6] = '{12'h034, 12'h03C, 12'h0FC, 12'h400, 12'h800, 12'hFFC};
  logic [11:0] read_only [8] = '{A_ID, A_STATUS, A_FRAMES, A_FRAMES_STALE, A_FRAMES_MALFORMED, A_RECORDS_STALE,
                                  A_LINES_OUT, A_PAGES_OUT};

  task automatic idle_bus_cycle(logic [1:0] trans, bit sel);
    @(negedge hclk);
    ahb_hsel = sel;
    ahb_htrans = trans;
    ahb_haddr = A_SCRATCH;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hwdata = 32'h1234_5678;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    hclk_wait(2);
  endtask

  // A write of SCRATCH and a read of it back to back, with the read's address phase in the write's data
  // phase. The shared master does one transfer at a time, so this task drives the bus itself. ok is clear
  // when the slave inserted a wait state or answered ERROR.
  task automatic scratch_write_then_read(input logic [31:0] value, output logic [31:0] rdata, output bit ok);
    while (ahb_request || ahb_answer)
      @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = A_SCRATCH;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;

    // write address phase
    @(posedge hclk);
    ok = (ahb_hreadyout === 1'b1);
    ahb_data_phase = 1;
    @(negedge hclk);
    ahb_hwdata = value;
    ahb_hwrite = 1'b0;

    // write data phase, read address phase
    @(posedge hclk);
    ok &= (ahb_hreadyout === 1'b1) && (ahb_hresp === 1'b0);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    // read data phase
    @(posedge hclk);
    ok &= (ahb_hreadyout === 1'b1) && (ahb_hresp === 1'b0);
    rdata = ahb_hrdata;
    ahb_data_phase = 0;
  endtask

  // The core side takes a counter in the first core cycle of the request, so a beat taken a few cycles
  // later, with the request still held, must not show in the read. The bench holds that beat back and
  // lets it go a fixed number of core edges after the request edge.
  task automatic stamp_during_read();
    logic [31:0] first_stamp;
    logic [31:0] read_stamp;
    logic [31:0] moved_stamp;
    longint first_cycle;
    longint request_cycle;
    longint moved_cycle;
    bit error;
    int count;
    set_idle_limit(400);

    // stamp at a known transfer
    watch_cycle = -1;
    send(src.new_page(), src.gen_seq, 64'(1) << $urandom_range(63), MIX_ZERO);
    src.gen_seq++;
    watch_serial = src.beat_serial;
    src.burst_end(0);
    count = 0;
    while (watch_cycle < 0 && count < 2000) begin
      @(posedge clk);
      count++;
    end
    first_cycle = watch_cycle;
    reg_read(A_INGRESS_STAMP, first_stamp);

    // one beat held until the read has reached the core side
    watch_cycle = -1;
    send(src.new_page(), src.gen_seq, 64'(1) << $urandom_range(63), MIX_ZERO);
    src.gen_seq++;
    watch_serial = src.beat_serial;
    src.burst_end(0);
    if (src.q_data.size() != 1 || src.q_serial[0] != watch_serial)
      fail("bench: stamp read during a transfer expects its beat alone in the queue");
    src.q_hold[0] = 1;

    // The previous read's acknowledge must be seen low again first, or the request rises late.
    hclk_wait(8);
    fork
      ahb_read(A_INGRESS_STAMP, read_stamp, error);
      begin
        wait (ahb_data_phase);
        @(posedge hclk);
        request_cycle = cycle;
        repeat (STAMP_RELEASE_EDGES) @(posedge clk);
        src.q_hold[0] = 0;
      end
    join
    count = 0;
    while (watch_cycle < 0 && count < 2000) begin
      @(posedge clk);
      count++;
    end
    moved_cycle = watch_cycle;
    reg_read(A_INGRESS_STAMP, moved_stamp);

    // checks
    if (error)
      fail("INGRESS_STAMP read across a transfer gave ERROR");
    if (moved_cycle != request_cycle + STAMP_RELEASE_EDGES + 1)
      fail($sformatf("bench: held beat taken %0d core edges after the request edge, expected %0d",
                     moved_cycle - request_cycle, STAMP_RELEASE_EDGES + 1));
    if (longint'(moved_stamp - first_stamp) != moved_cycle - first_cycle)
      fail($sformatf("INGRESS_STAMP moved by %0d between transfers %0d cycles apart", moved_stamp - first_stamp,
                     moved_cycle - first_cycle));
    if (read_stamp !== first_stamp)
      fail($sformatf("INGRESS_STAMP read %0d with a beat taken %0d core edges after the request edge, expected %0d",
                     read_stamp, moved_cycle - request_cycle, first_stamp));
    note($sformatf("stamp during a read: %0d, then %0d after the transfer", read_stamp, moved_stamp));
    set_idle_limit(IDLE_RESET_VALUE);
  endtask

  task automatic run_registers();
    logic [31:0] saved [8];
    logic [31:0] value;
    bit ok;
    longint beats_write_start;
    longint beats_write_end;
    longint pages_write_start;
    longint pages_write_end;
    logic [47:0] p;
    start_design();
    eg_mode = 0;

    // reset values
    reg_expect(A_ID, ID_VALUE, '1, "reset value");
    reg_expect(A_CONTROL, 0, '1, "reset value");
    reg_expect(A_IDLE_LIMIT, IDLE_RESET_VALUE, '1, "reset value");
    reg_expect(A_STATUS, 0, 32'h1, "core out of reset");
    reg_expect(A_SCRATCH, 0, '1, "reset value");
    check_counters("reset values");

    // read-write registers
    foreach (scratch_values[k]) begin
      reg_write(A_SCRATCH, scratch_values[k]);
      reg_expect(A_SCRATCH, scratch_values[k], '1, "SCRATCH");
    end

    // read in the data phase of a write
    reg_write(A_SCRATCH, 32'h1111_1111);
    scratch_write_then_read(32'h2222_2222, value, ok);
    if (!ok)
      fail("SCRATCH write and read back to back: wait state or ERROR from a fabric register");
    if (value !== 32'h2222_2222)
      fail($sformatf("SCRATCH read in the data phase of a write to it returned %08h, expected 22222222", value));
    reg_expect(A_SCRATCH, 32'h2222_2222, '1, "SCRATCH after a write and read back to back");

    reg_write(A_SCRATCH, 32'hC0DE_0042);
    set_idle_limit(32'h1234_ABCD);
    reg_expect(A_IDLE_LIMIT, 32'h0000_ABCD, '1, "IDLE_LIMIT keeps 16 bits");
    set_idle_limit(0);
    reg_expect(A_IDLE_LIMIT, 0, '1, "IDLE_LIMIT");
    set_idle_limit(16'hFFFF);
    reg_expect(A_IDLE_LIMIT, 32'h0000_FFFF, '1, "IDLE_LIMIT");
    set_idle_limit(IDLE_RESET_VALUE);
    idle_value = IDLE_RESET_VALUE;

    // read-only writes are ignored, OKAY
    foreach (read_only[k])
      reg_read(read_only[k], saved[k]);
    foreach (read_only[k])
      reg_write(read_only[k], ~saved[k]);
    reg_write(A_CONTROL, 32'h0);
    foreach (read_only[k])
      reg_expect(read_only[k], saved[k], (read_only[k] == A_STATUS) ? 32'h1 : '1, "read-only write");
    reg_expect(A_CONTROL, 0, '1, "CONTROL reads 0");

    // unmapped addresses and sizes other than a word
    foreach (unmapped[k]) begin
      expect_error(0, unmapped[k], 3'd2, "unmapped read");
      expect_error(1, unmapped[k], 3'd2, "unmapped write");
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(1, A_SCRATCH, 3'(size), "byte or halfword write");
      expect_error(0, A_ID, 3'(size), "byte or halfword read");
    end
    expect_error(1, A_IDLE_LIMIT, 3'd0, "byte write to a core register");
    reg_expect(A_SCRATCH, 32'hC0DE_0042, '1, "SCRATCH after refused writes");
    reg_expect(A_IDLE_LIMIT, IDLE_RESET_VALUE, '1, "IDLE_LIMIT after refused write");

    // no transfer: IDLE and BUSY with the slave selected, NONSEQ without select
    idle_bus_cycle(2'b00, 1'b1);
    idle_bus_cycle(2'b01, 1'b1);
    idle_bus_cycle(2'b10, 1'b0);
    reg_expect(A_SCRATCH, 32'hC0DE_0042, '1, "SCRATCH after idle cycles");

    // counters with traffic, then a clear at a quiet point
    for (int k = 0; k < 6; k++) begin
      send(src.new_page(), src.gen_seq, src.random_subset('1, 30), MIX_ANY);
      if (k == 3)
        send(src.new_page(), src.gen_seq - 10'd6, src.random_subset('1, 3), MIX_ANY);
      src.gen_seq++;
    end
    end_traffic("counters");
    clear_counters();
    check_counters("after clear");

    // clear while lines leave: the counter holds exactly the lines from the clear cycle on
    set_idle_limit(16);
    for (int k = 0; k < 3; k++) begin
      send(src.new_page(), src.gen_seq, '1, MIX_ZERO);
      src.gen_seq++;
    end
    src.burst_end(0);
    begin
      int count;
      count = 0;
      while (eg_valid !== 1'b1 && count < 4000) begin
        @(posedge clk);
        count++;
      end
    end
    clk_wait(10);
    beats_write_start = eg_beats_total;
    pages_write_start = eg_pages;
    reg_write(A_CONTROL, 32'h2);
    beats_write_end = eg_beats_total;
    pages_write_end = eg_pages;
    settle("clear during egress");
    reg_read(A_LINES_OUT, value);
    if (value > eg_beats_total - beats_write_start || value < eg_beats_total - beats_write_end)
      fail($sformatf("LINES_OUT %0d after a clear during egress, expected %0d to %0d", value,
                     eg_beats_total - beats_write_end, eg_beats_total - beats_write_start));
    note($sformatf("clear during egress: LINES_OUT %0d, bounds %0d to %0d", value, eg_beats_total - beats_write_end,
                   eg_beats_total - beats_write_start));
    eg_beats = value;
    reg_read(A_PAGES_OUT, value);
    if (value > eg_pages - pages_write_start + 1 || value < eg_pages - pages_write_end)
      fail($sformatf("PAGES_OUT %0d after a clear during egress", value));
    eg_pages = value;
    model.clear_counters();
    check_counters("clear during egress");
    set_idle_limit(IDLE_RESET_VALUE);

    // counter reads while lines leave: each lies between the counts at the address phase and at the response
    for (int k = 0; k < 4; k++) begin
      send(src.new_page(), src.gen_seq, '1, MIX_DATA);
      src.gen_seq++;
    end
    src.burst_end(0);
    eg_mode = 1;
    eg_percent = 60;
    begin
      int count;
      count = 0;
      while (eg_valid !== 1'b1 && count < 4000) begin
        @(posedge clk);
        count++;
      end
    end
    for (int k = 0; k < 24; k++) begin
      longint low;
      longint high;
      low = eg_beats;
      reg_read(A_LINES_OUT, value);
      high = eg_beats;
      if (value + 1 < low || value > high)
        fail($sformatf("LINES_OUT read %0d while lines leave, expected %0d to %0d", value, low - 1, high));
      hclk_wait(k % 5);
    end
    eg_mode = 0;
    end_traffic("counter reads during egress");

    // counter read with an ingress transfer inside the crossing handshake
    stamp_during_read();
    end_traffic("stamp during a read");

    // accesses back to back and a few hclk cycles apart, across the return of the crossing handshake
    for (int gap = 0; gap < 8; gap++) begin
      reg_write(A_IDLE_LIMIT, 32'(1000 + gap));
      hclk_wait(gap);
      reg_expect(A_IDLE_LIMIT, 32'(1000 + gap), '1, $sformatf("IDLE_LIMIT read %0d hclk cycles after a write", gap));
      reg_expect(A_SCRATCH, 32'hC0DE_0042, '1, "SCRATCH between crossing accesses");
      hclk_wait(gap);
      reg_expect(A_FRAMES, model.cnt_frames, '1, $sformatf("FRAMES %0d hclk cycles after a fabric access", gap));
    end
    idle_value = 1007;
    set_idle_limit(IDLE_RESET_VALUE);

    // IDLE_LIMIT 0 keeps an open page in place; a limit of 300 holds it for 300 idle cycles
    set_idle_limit(0);
    p = src.new_page();
    send(p, src.gen_seq, src.random_subset('1, 9), MIX_DATA);
    src.gen_seq++;
    src.burst_end(0);
    wait_sent();
    clk_wait(400);
    set_idle_limit(300);
    settle("idle limit 300");
    set_idle_limit(20);
    send(src.new_page(), src.gen_seq, src.random_subset('1, 9), MIX_DATA);
    src.gen_seq++;
    settle("idle limit 20");

    // flush from CONTROL at a quiet point
    set_idle_limit(IDLE_RESET_VALUE);
    send(src.new_page(), src.gen_seq, src.random_subset('1, 9), MIX_DATA);
    src.gen_seq++;
    src.burst_end(0);
    wait_sent();
    clk_wait(20);
    reg_write(A_CONTROL, 32'h1);
    clk_wait(40);
    model.flush();
    end_traffic("flush register");

    // core registers answer ERROR while the core is in reset, fabric registers answer
    core_reset_start();
    hclk_wait(6);
    reg_expect(A_STATUS, 32'h1, 32'h1, "STATUS during core reset");
    expect_error(0, A_FRAMES, 3'd2, "counter read in core reset");
    expect_error(0, A_IDLE_LIMIT, 3'd2, "IDLE_LIMIT read in core reset");
    expect_error(1, A_IDLE_LIMIT, 3'd2, "IDLE_LIMIT write in core reset");
    expect_error(1, A_CONTROL, 3'd2, "CONTROL write in core reset");
    reg_expect(A_ID, ID_VALUE, '1, "ID during core reset");
    reg_expect(A_SCRATCH, 32'hC0DE_0042, '1, "SCRATCH during core reset");
    clear_of_clk_edge();
    rst_n = 1'b1;
    wait_status_clear();
    reg_expect(A_IDLE_LIMIT, IDLE_RESET_VALUE, '1, "IDLE_LIMIT after core reset");
    check_counters("after core reset");
    good_frames(3);
    end_traffic("registers");
  endtask

  task automatic wait_status_clear();
    logic [31:0] value;
    int count;
    count = 0;
    do begin
      reg_read(A_STATUS, value);
      count++;
    end while (value[0] && count < 20);
    if (value[0])
      fail("STATUS still shows the core in reset");
  endtask

  // ============================================================================================
  // RESETS
  // ============================================================================================
  bit traffic_run = 0;
  bit traffic_busy = 0;

  task automatic traffic_loop();
    traffic_busy = 1;
    while (traffic_run)
      page_group($urandom_range(3, 1), $urandom_range(2), MIX_ANY, 1);
    src.burst_end(0);
    traffic_busy = 0;
  endtask

  task automatic stop_traffic();
    traffic_run = 0;
    while (traffic_busy)
      @(posedge clk);
  endtask

  // One crossing write with a reset starting k hclk cycles after the address phase.
  task automatic write_under_reset(bit core, int k, logic [31:0] value, output bit error, output bit done);
    logic [31:0] unused;
    int waits;
    fork
      ahb_xfer(1, A_IDLE_LIMIT, 3'd2, value, unused, error, done, waits);
      begin
        hclk_wait(k);
        #(hclk_half_ns * 0.61);
        if (core)
          core_reset_pulse(core_reset_ns());
        else
          fabric_reset_pulse(fabric_reset_ns());
      end
    join
  endtask

  // Both resets fall together and each rises after its shortest length. A beat is offered through the core
  // reset, and accesses start as soon as hresetn rises.
  task automatic both_resets_shortest(string tag);
    logic [31:0] rdata;
    bit error;
    bit done;
    int waits;
    longint beats_before;
    clear_of_clk_edge();
    hresetn = 1'b0;
    ahb_abort = 1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    core_reset_start();
    send(src.new_page(), src.gen_seq, src.random_subset('1, 20), MIX_ANY);
    src.gen_seq++;
    src.burst_end(0);
    fork
      begin
        #(fabric_reset_ns());
        hresetn = 1'b1;
        ahb_abort = 0;
        // The slave is still held by its reset synchronizer, so this access gets ERROR; the next one completes.
        ahb_xfer(0, A_ID, 3'd2, '0, rdata, error, done, waits, 1);
        if (!done || !error)
          fail($sformatf("%s: first access after fabric reset: done %0b error %0b, ERROR expected", tag, done, error));
        ahb_xfer(0, A_ID, 3'd2, '0, rdata, error, done, waits, 1);
        if (!done || error || rdata !== ID_VALUE)
          fail($sformatf("%s: second access after fabric reset: done %0b error %0b data %08h", tag, done, error, rdata));
      end
      begin
        #(core_reset_ns());
        clear_of_clk_edge();
        beats_before = beats_in;
        rst_n = 1'b1;
        clk_wait(5);
        if (beats_in == beats_before)
          fail($sformatf("%s: the beat offered through the core reset was not taken by the fourth edge after it", tag));
      end
    join
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] saved;
    logic [31:0] rdata;
    bit error;
    bit done;
    int waits;
    int span;
    logic [9:0] old_newest;
    longint beats_before;

    // both resets at their shortest from the start state, released apart, then a beat and an access at once
    #(period_ns * 0.13);
    rst_n = 1'b0;
    hresetn = 1'b0;
    on_core_reset();
    @(posedge clk);
    reset_checks_on = 1;
    send(src.new_page(), src.gen_seq, src.random_subset('1, 20), MIX_ANY);
    src.gen_seq++;
    src.burst_end(0);
    fork
      begin
        #(fabric_reset_ns() + period_ns * 0.29);
        hresetn = 1'b1;
        // The slave is still held by its reset synchronizer, so the
        // specification gives this access an ERROR response; the next one
        // completes.
        ahb_xfer(0, A_ID, 3'd2, '0, rdata, error, done, waits, 1);
        if (!done || !error)
          fail($sformatf("first access after fabric reset: done %0b error %0b, ERROR expected", done, error));
        ahb_xfer(0, A_ID, 3'd2, '0, rdata, error, done, waits, 1);
        if (!done || error || rdata !== ID_VALUE)
          fail($sformatf("second access after fabric reset: done %0b error %0b data %08h", done, error, rdata));
      end
      begin
        #(core_reset_ns() + period_ns * 1.47);
        rst_n = 1'b1;
        check_on = 1;
        // Two synchronizer stages and the ready flop: the beat transfers by
        // the fourth clk edge after rst_n rises, and the count shows it after
        // the fifth.
        clk_wait(5);
        if (beats_in == 0)
          fail("the beat offered through the core reset was not taken after it");
      end
    join
    good_frames(4);
    end_traffic("both resets");

    // core reset alone in mid-traffic; the frames after it start with an old sequence
    traffic_run = 1;
    fork
      traffic_loop();
    join_none
    clk_wait(400 + $urandom_range(100));
    // the thread stops generating, the beats it queued are still going in when the reset hits
    stop_traffic();
    old_newest = model.newest;
    #(period_ns * 0.27);
    core_reset_start();
    src.gen_seq = old_newest - 10'd200;
    send(src.new_page(), src.gen_seq, src.random_subset('1, 24), MIX_ANY);
    src.gen_seq++;
    src.burst_end(0);
    #(core_reset_ns());
    clear_of_clk_edge();
    beats_before = beats_in;
    rst_n = 1'b1;
    fork
      begin
        clk_wait(5);
        if (beats_in == beats_before)
          fail("core reset mid-traffic: the beat offered through the reset was not taken by the fourth edge after it");
      end
      begin
        // A core register read at once gets ERROR while the fabric still sees the reset, else the reset value.
        ahb_xfer(0, A_IDLE_LIMIT, 3'd2, '0, rdata, error, done, waits, 1);
        if (!done)
          fail("core reset mid-traffic: a read at the release did not complete");
        else if (!error && rdata !== IDLE_RESET_VALUE)
          fail($sformatf("core reset mid-traffic: IDLE_LIMIT %08h at the release", rdata));
      end
    join
    wait_status_clear();
    traffic_run = 1;
    fork
      traffic_loop();
    join_none
    clk_wait(300);
    stop_traffic();
    end_traffic("core reset mid-traffic");

    // both resets together at their shortest, in mid-traffic with a crossing read in flight
    traffic_run = 1;
    fork
      traffic_loop();
    join_none
    clk_wait(300 + $urandom_range(200));
    stop_traffic();
    fork
      ahb_xfer(0, A_FRAMES, 3'd2, '0, rdata, error, done, waits);
      begin
        hclk_wait($urandom_range(5, 1));
        #(hclk_half_ns * 0.43);
        both_resets_shortest("both resets mid-traffic");
      end
    join
    traffic_run = 1;
    fork
      traffic_loop();
    join_none
    clk_wait(200);
    stop_traffic();
    end_traffic("both resets mid-traffic");

    // core reset in each cycle of a full-rate drain
    // A full page leaves at one line a cycle and rst_n falls offset cycles after its first beat. Past the
    // first lines every lane answers at the egress rate, two beats in four cycles, so eight offsets from
    // there put two resets between the beats of each lane's lines.
    for (int offset = 16; offset < 24; offset++) begin
      int count;
      eg_mode = 2;
      set_idle_limit(0);
      count = 0;
      while (idle_hold && count < 2000) begin
        @(posedge clk);
        count++;
      end
      send(src.new_page(), src.gen_seq, '1, MIX_DATA);
      src.gen_seq++;
      src.burst_end(0);
      wait_sent();
      clk_wait(60);
      set_idle_limit(4);
      clk_wait(100);
      eg_first_cycle = -1;
      eg_mode = 0;
      count = 0;
      while (eg_first_cycle < 0 && count < SETTLE_TIMEOUT) begin
        @(posedge clk);
        count++;
      end
      if (eg_first_cycle < 0)
        fail($sformatf("reset in drain at offset %0d: the page never left", offset));
      clk_wait(offset);
      core_reset_pulse(core_reset_ns());
      wait_status_clear();

      // a fresh page through the buffers
      send(src.new_page(), src.gen_seq, '1, MIX_DATA);
      src.gen_seq++;
      end_traffic($sformatf("reset in drain at offset %0d", offset));
    end

    // core reset long enough for the fabric to see it: core registers ERROR, fabric registers answer
    core_reset_start();
    hclk_wait(8);
    reg_expect(A_STATUS, 32'h1, 32'h1, "STATUS during core reset");
    expect_error(0, A_LINES_OUT, 3'd2, "counter read in core reset");
    expect_error(1, A_IDLE_LIMIT, 3'd2, "IDLE_LIMIT write in core reset");
    reg_expect(A_ID, ID_VALUE, '1, "ID during core reset");
    #(period_ns * 0.4);
    clear_of_clk_edge();
    rst_n = 1'b1;
    wait_status_clear();
    reg_expect(A_IDLE_LIMIT, IDLE_RESET_VALUE, '1, "IDLE_LIMIT after core reset");

    // fabric reset alone during a crossing write, core traffic running on
    set_idle_limit(200);
    reg_write(A_SCRATCH, 32'h0BAD_CAFE);
    traffic_run = 1;
    fork
      traffic_loop();
    join_none
    clk_wait(200);
    idle_t_min = 200;
    idle_t_max = 300;
    write_under_reset(0, 2, 32'd300, error, done);
    ahb_xfer(0, A_IDLE_LIMIT, 3'd2, '0, rdata, error, done, waits, 1);
    if (!done || !error)
      fail($sformatf("first access after fabric reset: done %0b error %0b, ERROR expected", done, error));
    ahb_xfer(0, A_IDLE_LIMIT, 3'd2, '0, rdata, error, done, waits, 1);
    if (!done || error || (rdata !== 32'd200 && rdata !== 32'd300))
      fail($sformatf("first access after fabric reset: done %0b error %0b IDLE_LIMIT %08h", done, error, rdata));
    idle_value = 300;
    reg_expect(A_SCRATCH, 0, '1, "SCRATCH after fabric reset");
    clk_wait(200);
    stop_traffic();
    set_idle_limit(IDLE_RESET_VALUE);
    end_traffic("fabric reset mid-traffic");

    // length of one crossing write
    ahb_xfer(1, A_IDLE_LIMIT, 3'd2, 32'd90, rdata, error, done, waits);
    span = waits + 3;
    note($sformatf("a crossing write takes %0d wait cycles; resets swept over %0d cycles", waits, span));

    // core reset starting in each cycle of a crossing write
    for (int k = 0; k <= span; k++) begin
      write_under_reset(1, k, 32'(100 + k), error, done);
      if (!done)
        fail($sformatf("crossing write with core reset at cycle %0d never completed", k));
      wait_status_clear();
      reg_read(A_IDLE_LIMIT, value);
      if (value !== IDLE_RESET_VALUE && value !== 32'(100 + k))
        fail($sformatf("IDLE_LIMIT %0d after core reset at cycle %0d", value, k));
      reg_write(A_IDLE_LIMIT, 32'd90);
      reg_expect(A_IDLE_LIMIT, 32'd90, '1, "IDLE_LIMIT after core reset sweep");
    end

    // fabric reset starting in each cycle of a crossing write, then an access at once
    for (int k = 0; k <= span; k++) begin
      saved = 32'd90 + 32'(k);
      reg_write(A_IDLE_LIMIT, saved);
      write_under_reset(0, k, 32'(200 + k), error, done);
      ahb_xfer(0, A_IDLE_LIMIT, 3'd2, '0, rdata, error, done, waits, 1);
      if (!done || !error)
        fail($sformatf("access right after fabric reset at cycle %0d: done %0b error %0b, ERROR expected", k, done,
                       error));
      ahb_xfer(0, A_IDLE_LIMIT, 3'd2, '0, rdata, error, done, waits, 1);
      if (!done || error)
        fail($sformatf("access right after fabric reset at cycle %0d: done %0b error %0b", k, done, error));
      else if (rdata !== saved && rdata !== 32'(200 + k))
        fail($sformatf("IDLE_LIMIT %0d after fabric reset at cycle %0d", rdata, k));
    end

    // fabric reset starting in each cycle of a crossing read, then an access at once
    reg_write(A_IDLE_LIMIT, 32'd90);
    for (int k = 0; k <= span; k++) begin
      fork
        ahb_xfer(0, A_FRAMES, 3'd2, '0, rdata, error, done, waits);
        begin
          hclk_wait(k);
          #(hclk_half_ns * 0.37);
          fabric_reset_pulse(fabric_reset_ns());
        end
      join
      ahb_xfer(0, A_IDLE_LIMIT, 3'd2, '0, rdata, error, done, waits, 1);
      if (!done || !error)
        fail($sformatf("read right after fabric reset at cycle %0d of a read: done %0b error %0b, ERROR expected", k,
                       done, error));
      ahb_xfer(0, A_IDLE_LIMIT, 3'd2, '0, rdata, error, done, waits, 1);
      if (!done || error || rdata !== 32'd90)
        fail($sformatf("read after fabric reset at cycle %0d of a read: done %0b error %0b IDLE_LIMIT %0d", k, done,
                       error, rdata));
    end

    // a crossing read with a core reset in each cycle
    for (int k = 0; k <= span; k++) begin
      fork
        ahb_xfer(0, A_FRAMES, 3'd2, '0, rdata, error, done, waits);
        begin
          hclk_wait(k);
          #(hclk_half_ns * 0.37);
          core_reset_pulse(core_reset_ns());
        end
      join
      if (!done)
        fail($sformatf("crossing read with core reset at cycle %0d never completed", k));
      wait_status_clear();
    end
    idle_value = 90;
    idle_t_min = 90;
    idle_t_max = 90 + span + 200;
    set_idle_limit(IDLE_RESET_VALUE);
    clk_wait(20);
    good_frames(5);
    end_traffic("resets");
  endtask

  // ============================================================================================
  // DRAIN
  // ============================================================================================
  function automatic logic [63:0] lane_lines(int lane);
    logic [63:0] lines;
    lines = '0;
    for (int b = lane; b < 64; b += 4)
      lines[b] = 1'b1;
    return lines;
  endfunction

  // With lane at 0 to 3 every page sends its lines to that lane alone, so the lane's drain queue stays full.
  // A nonzero lowest_rate, in lines per 1000 cycles, is the rate that the batch must reach.
  task automatic drain_batch(int pages, int mix, bit full, string tag, int lane = -1, int lowest_rate = 0);
    longint beats_start;
    longint first;
    longint rate;
    int count;
    logic [63:0] mask;
    eg_mode = 2;
    set_idle_limit(0);
    // An idle timeout may have been declared while the limit was being
    // written; the driver holds ingress until the model has seen it out, so
    // the pages are queued only after that.
    count = 0;
    while (idle_hold && count < 2000) begin
      @(posedge clk);
      count++;
    end
    for (int k = 0; k < pages; k++) begin
      mask = full ? '1 : src.random_subset('1, 12);
      if (lane >= 0)
        mask &= lane_lines(lane);
      send(src.new_page(), src.gen_seq, mask, mix);
      src.gen_seq++;
    end
    src.burst_end(0);
    wait_sent();
    clk_wait(100);
    set_idle_limit(4);
    clk_wait(200);
    beats_start = eg_beats_total;
    eg_first_cycle = -1;
    eg_mode = 0;
    count = 0;
    while (model.pending() > 0 && count < SETTLE_TIMEOUT) begin
      @(posedge clk);
      count++;
    end
    first = eg_first_cycle;
    rate = (1000 * (eg_beats_total - beats_start)) / (eg_last_cycle - first + 1);
    note($sformatf("drain-only, %s: %0d beats in %0d cycles, %0d beats per 1000 cycles", tag,
                   eg_beats_total - beats_start, eg_last_cycle - first + 1, rate));
    if (rate < lowest_rate)
      fail($sformatf("drain-only, %s: %0d lines per 1000 cycles, %0d or more expected", tag, rate, lowest_rate));
    // Every page is handed over before egress opens, and with eg_ready high full pages leave at one line
    // every cycle.
    if (full && lane < 0 && eg_beats_total - beats_start != eg_last_cycle - first + 1)
      fail($sformatf("drain-only, %s: %0d lines in %0d cycles with eg_ready high, one line a cycle expected", tag,
                     eg_beats_total - beats_start, eg_last_cycle - first + 1));
    settle({"drain ", tag});
  endtask

  // Closed pages leave under a fixed eg_ready pattern; the checker holds every egress output while eg_ready
  // is low.
  task automatic pattern_batch(logic [15:0] pattern, int length);
    int count;
    eg_mode = 2;
    set_idle_limit(0);
    count = 0;
    while (idle_hold && count < 2000) begin
      @(posedge clk);
      count++;
    end
    for (int k = 0; k < 3; k++) begin
      send(src.new_page(), src.gen_seq, src.random_subset('1, 40), MIX_ANY);
      src.gen_seq++;
    end
    src.burst_end(0);
    wait_sent();
    clk_wait(60);
    set_idle_limit(4);
    clk_wait(100);
    eg_pattern = pattern;
    eg_pattern_length = length;
    eg_phase = 0;
    eg_mode = 3;
    count = 0;
    while (model.pending() > 0 && count < SETTLE_TIMEOUT) begin
      @(posedge clk);
      count++;
    end
    eg_mode = 0;
    settle($sformatf("eg_ready pattern %0h", pattern));
  endtask

  task automatic run_drain();
    start_design();
    drain_batch(7, MIX_DATA, 1, "data lines");
    drain_batch(7, MIX_ZERO, 1, "zero lines");
    drain_batch(6, MIX_ANY, 0, "partly filled pages");
    drain_batch(6, MIX_ANY, 1, "one lane, lane 0", 0);
    drain_batch(6, MIX_ANY, 1, "one lane, lane 3", 3);

    // Zero lines of one lane use no page-buffer port, so only the lane's four entry credits limit them. The
    // egress returns a credit in the cycle it takes the line and the lane can spend it in that cycle, so the
    // credits cover the round trip and a line leaves every cycle. Spending a credit one cycle later makes
    // the loop five cycles for four credits, which is 800 lines per 1000 cycles.
    drain_batch(6, MIX_ZERO, 1, "one lane, zero lines, lane 2", 2, 900);
    pattern_batch(16'b10, 2);
    pattern_batch(16'b110, 3);
    pattern_batch(16'b1000, 4);
    pattern_batch(16'b0111, 4);
    pattern_batch(16'b1111_0000_0001_1101, 16);
    set_idle_limit(IDLE_RESET_VALUE);
    end_traffic("drain");
  endtask

  // ============================================================================================
  // SLOTS: MATCH AND HAND-OVER AT EVERY SLOT INDEX
  // ============================================================================================
  // After a quiet point every slot is free and slots are taken lowest first, so count new pages open
  // slots 0 to count - 1 and the next page takes slot count. The fillers close as newest passes them, so
  // egress is held until the case releases it, or a filler would leave and give its slot back early.
  task automatic open_fillers(int count);
    hold_egress();
    for (int k = 0; k < count; k++) begin
      send(src.new_page(), src.gen_seq, src.random_subset('1, 3), MIX_DATA);
      src.gen_seq++;
    end
  endtask

  // Moves the next sequence forward so that a later frame carries the given one, without stepping back.
  task automatic skip_to(logic [9:0] target);
    logic [9:0] step;
    step = target - model.newest;
    if (model.newest_valid && (step == 10'd0 || step > 10'd500))
      stim_fail($sformatf("sequence %03h is not ahead of newest %03h", target, model.newest));
    else
      src.gen_seq = target;
  endtask

  task automatic flush_quiet();
    src.burst_end(0);
    wait_sent();
    clk_wait(30);
    reg_write(A_CONTROL, 32'h1);
    clk_wait(40);
    model.flush();
  endtask

  // A one-line frame opens slot k, and a frame of the page one sequence older follows at once while the
  // parser runs behind ingress. The second frame fills the page, so the slot closes with the first frame's
  // sequence as its last. Late frames then merge into the earliest-closed slot that covers them.
  task automatic late_merge_case(int k, logic [9:0] s);
    logic [47:0] p;
    settle($sformatf("late merge, slot %0d", k));
    skip_to(s - 10'(k) - 10'd1);
    open_fillers(k);
    send_lines(src.new_page(), model.newest - 10'd20, 0, 23, MIX_ZERO);
    p = src.new_page();
    send_lines(p, s, 0, 0, MIX_DATA);
    send_lines(p, s - 10'd1, 1, 63, MIX_ZERO);
    send(p, s, src.random_subset('1, 6), MIX_DATA);
    send(p, s + 10'd1, '1, MIX_SHORT);
    send(p, s, src.random_subset('1, 6), MIX_DATA);
    send(p, s + 10'd1, src.random_subset('1, 6), MIX_DATA);
    send(p, s - 10'd1, src.random_subset('1, 6), MIX_DATA);
    src.gen_seq = s + 10'd2;
    release_egress();
  endtask

  // The same with the earlier-closed slot above the later one: a page in slot 0 drains while the page's
  // first slot, slot 1, waits inside the reorder window, and the page's second slot then takes slot 0.
  task automatic late_merge_reverse_case();
    logic [47:0] p;
    logic [9:0] s;
    int count;
    settle("late merge, earlier slot above");
    set_idle_limit(0);
    p = src.new_page();
    s = src.gen_seq;
    send(src.new_page(), s, src.random_subset('1, 4), MIX_DATA);
    send(p, s + 10'd1, '1, MIX_SHORT);
    flush_quiet();
    send(src.new_page(), s + 10'd4, src.random_subset('1, 4), MIX_DATA);
    src.burst_end(0);
    wait_sent();
    count = 0;
    while (model.pending() > 0 && count < 2000) begin
      @(posedge clk);
      count++;
    end
    if (count >= 2000)
      fail("late merge, earlier slot above: the page in slot 0 did not drain");
    clk_wait(FREE_MARGIN + 40);
    send(p, s + 10'd3, '1, MIX_ZERO);
    send(p, s + 10'd1, src.random_subset('1, 6), MIX_DATA);
    send(p, s + 10'd2, src.random_subset('1, 6), MIX_DATA);
    src.burst_end(0);
    wait_sent();
    set_idle_limit(IDLE_RESET_VALUE);
    src.gen_seq = s + 10'd5;
  endtask

  // The page in slot k is open and one sequence behind newest. A stale header 506 to 511 behind newest
  // comes right before a newer frame of the page, which must still merge into the open slot.
  task automatic stale_then_merge_case(int k);
    logic [47:0] p;
    logic [9:0] s;
    settle($sformatf("stale then merge, slot %0d", k));
    open_fillers(k);
    p = src.new_page();
    s = src.gen_seq;
    send(p, s, src.random_subset('1, 10), MIX_DATA);
    send(src.new_page(), s + 10'd2, src.random_subset('1, 4), MIX_DATA);
    send(src.new_page(), s + 10'd2 - 10'(AGE_CLOSE + k % 6), src.random_subset('1, 3), MIX_DATA);
    send(p, s + 10'd1, src.random_subset('1, 10), MIX_DATA);
    src.gen_seq = s + 10'd3;
    release_egress();
  endtask

  // Two closed slots of one page, the first in slot 0 and the second in slot b, with the pages between
  // opened by late frames so that no closed slot becomes eligible early. One header then moves newest 511
  // past the second slot's last sequence and 512 past the first one's, so only the second becomes
  // eligible. It must wait for the first, which leaves after the idle timeout. The jump breaks the link
  // layer's span of less than 512 sequences, but the slot rules still fix the order.
  task automatic same_page_jump_case(int b);
    logic [47:0] p;
    logic [9:0] s;
    settle($sformatf("same page across a jump, slot %0d", b));
    set_idle_limit(0);
    p = src.new_page();
    s = src.gen_seq;
    send(p, s, src.random_subset('1, 8), MIX_DATA);
    flush_quiet();
    for (int f = 1; f < b; f++)
      send(src.new_page(), s - 10'(f), src.random_subset('1, 3), MIX_DATA);
    send(p, s + 10'd1, '1, MIX_ZERO);
    send(src.new_page(), s + 10'd512, src.random_subset('1, 4), MIX_DATA);
    src.burst_end(0);
    wait_sent();
    clk_wait(400);
    set_idle_limit(IDLE_RESET_VALUE);
    src.gen_seq = s + 10'd513;
  endtask

  // Lines 16 to 31 and 48 to 63 of a page sit in the upper half of each lane's table rows for the slot. One
  // half of slot k takes sequence s + 2 and the other s, which fills the page and closes it. A frame at s + 1
  // for the first half must then be dropped in every lane, so each row has to hold its own line's sequence.
  task automatic split_sequence_case(int k, bit upper);
    logic [47:0] p;
    logic [9:0] s;
    logic [63:0] first_half;
    first_half = upper ? 64'hFFFF_0000_FFFF_0000 : 64'h0000_FFFF_0000_FFFF;
    settle($sformatf("split sequences, slot %0d, %s half first", k, upper ? "upper" : "lower"));
    open_fillers(k);
    p = src.new_page();
    s = src.gen_seq;
    send(p, s + 10'd2, first_half, MIX_DATA);
    send(p, s, ~first_half, MIX_DATA);
    send(p, s + 10'd1, first_half, MIX_DATA);
    send(p, s + 10'd1, ~first_half, MIX_DATA);
    src.gen_seq = s + 10'd3;
    release_egress();
  endtask

  // Slot k holds every line of a page but one at sequence s. A one-line frame at s + 1 completes the page,
  // which closes with s + 1 as its last sequence, and a one-line frame at s + 1 right behind it must merge
  // into the closed slot rather than open a second one.
  task automatic equal_after_close_case(int k);
    logic [47:0] p;
    logic [9:0] s;
    settle($sformatf("equal sequence after close, slot %0d", k));
    open_fillers(k);
    p = src.new_page();
    s = src.gen_seq;
    send_lines(p, s, 0, 62, MIX_ZERO);
    send_lines(p, s + 10'd1, 63, 63, MIX_ZERO);
    send_lines(p, s + 10'd1, k, k, MIX_DATA);
    send_lines(p, s, 8 + k, 8 + k, MIX_DATA);
    src.gen_seq = s + 10'd2;
    release_egress();
  endtask

  // Moves newest on in steps of 400, each a one-line frame of a new page that leaves before the next one is
  // sent, until the target is at most 500 ahead.
  task automatic walk_to(logic [9:0] target);
    logic [9:0] step;
    step = target - model.newest;
    while (model.newest_valid && (step == 10'd0 || step > 10'd500)) begin
      send(src.new_page(), model.newest + 10'd400, 64'd1, MIX_DATA);
      settle("walk");
      step = target - model.newest;
    end
    skip_to(target);
  endtask

  // A frame of one or two lines opens slot k at sequence s, and a frame of the page d newer follows at once.
  // Up to R the second frame merges into the open slot. From R + 1 on newest has passed the slot's last
  // sequence by more than R, so the slot closes first and the frame opens a second slot, and from 506 on the
  // age rule closes it as well. With two lines the second header enters the parser while the first frame's
  // slot is being opened, and with one line it waits behind that frame's record. The pages in the lower
  // slots are closed by a flush and stay handed over while egress is held. The flush waits until the parser
  // has certainly taken the last of them.
  task automatic merge_distance_case(int k, logic [9:0] s, logic [9:0] d, int lines);
    logic [47:0] p;
    settle($sformatf("merge distance, slot %0d, %03h then %03h", k, s, s + d));
    walk_to(s - 10'(k) - 10'd4);
    set_idle_limit(0);
    hold_egress();
    for (int f = 0; f < k; f++) begin
      send(src.new_page(), src.gen_seq, src.random_subset('1, 3), MIX_SHORT);
      src.gen_seq++;
    end
    src.burst_end(0);
    wait_sent();
    clk_wait(150);
    flush_quiet();
    send_lines(src.new_page(), model.newest - 10'd20, 0, 23, MIX_ZERO);
    p = src.new_page();
    send_lines(p, s, 0, lines - 1, MIX_DATA);
    send(p, s + d, src.random_subset(~64'd3, 6), MIX_DATA);
    release_egress();
    set_idle_limit(IDLE_RESET_VALUE);
    src.gen_seq = s + d + 10'd1;
  endtask

  // A full page of raw records keeps ingress busy for about 130 cycles, longer than the drain of a full
  // page, so that an earlier slot can leave and be returned before the idle timeout.
  task automatic send_raw_page(logic [47:0] page, logic [9:0] seq);
    logic [7:0] codes [$];
    for (int k = 0; k < 64; k++)
      codes.push_back(CODE_RAW);
    emit_run(page, seq, codes, 0);
  endtask

  function automatic void expect_order(string tag, int first, logic [47:0] pages [$]);
    int at;
    int previous;
    int seen [logic [47:0]];
    previous = -1;
    foreach (pages[k]) begin
      seen[pages[k]] = seen.exists(pages[k]) ? seen[pages[k]] + 1 : 1;
      at = page_out_at(pages[k], first, seen[pages[k]]);
      if (at < 0)
        fail($sformatf("%s: page %012h (copy %0d) did not leave", tag, pages[k], seen[pages[k]]));
      else if (at < previous)
        fail($sformatf("%s: page %012h (copy %0d) left out of close order", tag, pages[k], seen[pages[k]]));
      previous = at;
    end
  endfunction

  // Seven full frames of one page in a row. Each opens a slot behind the earlier ones of the page, and the
  // slots come back and are taken again while later ones wait, so every slot must drop the returned ones
  // from the slots it waits for.
  task automatic same_page_run_case();
    logic [47:0] p;
    logic [9:0] s;
    logic [47:0] order [$];
    int first;
    settle("one page, seven full frames");
    first = eg_page_order.size();
    p = src.new_page();
    s = src.gen_seq;
    for (int k = 0; k < 7; k++) begin
      send(p, s + 10'(k), '1, MIX_DATA);
      order.push_back(p);
    end
    src.gen_seq = s + 10'd7;
    settle("one page, seven full frames");
    expect_order("one page, seven full frames", first, order);
  endtask

  // E(s) is full and closes. E(s + 4) makes it eligible and opens a second slot of E, which waits for the
  // first. Once E(s) has left, E(s + 5) takes the returned slot, so E(s + 4) must no longer wait for it.
  // E(s + 4), E(s + 5) and the one-line page X leave at the idle timeout, in that order. X is sent at s + 2,
  // so that it is still within R of newest at s + 5 and stays open.
  task automatic returned_slot_same_page_case();
    logic [47:0] e;
    logic [47:0] x;
    logic [9:0] s;
    int first;
    settle("returned slot, same page");
    first = eg_page_order.size();
    e = src.new_page();
    x = src.new_page();
    s = src.gen_seq;
    send(e, s, '1, MIX_ZERO);
    send_lines(x, s + 10'd2, 9, 9, MIX_DATA);
    send_raw_page(e, s + 10'd4);
    src.burst_end(0);
    wait_page_out(e, first, 1, "returned slot, same page");
    clk_wait(30);
    send(e, s + 10'd5, '1, MIX_DATA);
    src.gen_seq = s + 10'd6;
    settle("returned slot, same page");
    expect_order("returned slot, same page", first, '{e, e, e, x});
  endtask

  // A(s + 4) waits for A(s), and B(s + 6) takes the slot that A(s) returned. A(s + 4) closed before B and
  // becomes eligible at s + 8, B only at s + 10, so A(s + 4) must leave first.
  task automatic returned_slot_other_page_case();
    logic [47:0] a;
    logic [47:0] b;
    logic [47:0] z;
    logic [47:0] others [3];
    logic [9:0] s;
    int first;
    settle("returned slot, other page");
    first = eg_page_order.size();
    a = src.new_page();
    b = src.new_page();
    s = src.gen_seq;
    send(a, s, '1, MIX_ZERO);
    for (int k = 0; k < 3; k++) begin
      others[k] = src.new_page();
      send_lines(others[k], s + 10'(k + 1), 4 * k, 4 * k, MIX_DATA);
    end
    send_raw_page(a, s + 10'd4);
    src.burst_end(0);
    wait_page_out(a, first, 1, "returned slot, other page");
    clk_wait(30);

    // The frames at s + 8 and s + 10 go to page Z, opened at s + 7 when no slot is open, so that no
    // allocation waits on a reserve close.
    send(b, s + 10'd6, '1, MIX_DATA);
    z = src.new_page();
    send_lines(z, s + 10'd7, 0, 0, MIX_DATA);
    send_lines(z, s + 10'd8, 1, 1, MIX_DATA);
    send_lines(z, s + 10'd10, 5, 5, MIX_DATA);
    src.gen_seq = s + 10'd11;
    settle("returned slot, other page");
    expect_order("returned slot, other page", first, '{a, a, b});
  endtask

  // A two-line frame opens slot k at sequence s, and a frame of the page one sequence older follows at once,
  // so its header is compared while the slot is being opened. The lower slots are held as in the merge
  // distance case. The second frame fills the page, which closes with s as its last sequence, and a frame at
  // s must then merge into the closed slot.
  task automatic older_behind_open_case(int k);
    logic [47:0] p;
    logic [9:0] s;
    settle($sformatf("older frame behind an opening one, slot %0d", k));
    set_idle_limit(0);
    hold_egress();
    for (int f = 0; f < k; f++) begin
      send(src.new_page(), src.gen_seq, src.random_subset('1, 3), MIX_SHORT);
      src.gen_seq++;
    end
    src.burst_end(0);
    wait_sent();
    clk_wait(150);
    flush_quiet();
    send_lines(src.new_page(), model.newest - 10'd20, 0, 23, MIX_ZERO);
    p = src.new_page();
    s = src.gen_seq;
    send_lines(p, s, 0, 1, MIX_DATA);
    send_lines(p, s - 10'd1, 2, 63, MIX_ZERO);
    send(p, s, src.random_subset('1, 6), MIX_DATA);
    release_egress();
    set_idle_limit(IDLE_RESET_VALUE);
    src.gen_seq = s + 10'd1;
  endtask

  // Slot 3 closes before slot 1, leaves and is taken again by a page that closes after slot 1. One header
  // then makes both eligible, and slot 1 must leave first, so a slot that leaves must drop out of the
  // close order of the slots that closed after it.
  task automatic reused_slot_order_case();
    logic [47:0] first;
    logic [47:0] gone;
    logic [47:0] again;
    logic [9:0] s;
    int start;
    settle("reused slot in the close order");
    set_idle_limit(0);
    start = eg_page_order.size();
    first = src.new_page();
    gone = src.new_page();
    again = src.new_page();
    s = src.gen_seq;

    // slots 0 to 3, slot 3 closes first; slots 0 and 2 stay open until s + 8
    send_lines(src.new_page(), s + 10'd2, 0, 0, MIX_DATA);
    send_lines(first, s, 1, 63, MIX_ZERO);
    send_lines(src.new_page(), s + 10'd3, 2, 2, MIX_DATA);
    send(gone, s, '1, MIX_ZERO);
    send_lines(first, s + 10'd1, 0, 0, MIX_DATA);

    // slot 3 becomes eligible alone and leaves
    send_lines(src.new_page(), s + 10'd4, 4, 4, MIX_DATA);
    src.burst_end(0);
    wait_page_out(gone, start, 1, "reused slot in the close order");
    clk_wait(30);

    // slot 3 again, then both eligible in one cycle
    // The parser takes about 70 cycles for the 64 records, and slot 3 must close full before the next
    // header, or it would close at that header, after slot 1 has already become eligible alone.
    send(again, s + 10'd4, '1, MIX_ZERO);
    src.burst_end(0);
    wait_sent();
    clk_wait(150);
    send_lines(src.new_page(), s + 10'd8, 5, 5, MIX_DATA);
    src.burst_end(0);
    wait_page_out(again, start, 1, "reused slot in the close order");
    set_idle_limit(IDLE_RESET_VALUE);
    src.gen_seq = s + 10'd9;
    settle("reused slot in the close order");
    expect_order("reused slot in the close order", start, '{gone, first, again});
  endtask

  task automatic run_slots();
    start_design();
    eg_mode = 0;
    good_frames(2);
    for (int k = 0; k < 6; k++)
      late_merge_case(k, 10'((256 * (k + 1)) % 1024));
    late_merge_reverse_case();
    for (int k = 0; k < 6; k++)
      stale_then_merge_case(k);
    for (int b = 1; b < 5; b++)
      same_page_jump_case(b);
    for (int k = 0; k < NUM_SLOTS; k++) begin
      split_sequence_case(k, 0);
      split_sequence_case(k, 1);
      equal_after_close_case(k);
    end
    for (int k = 0; k < NUM_SLOTS; k++) begin
      merge_distance_case(k, 10'd520, 10'(REORDER), 2);
      merge_distance_case(k, 10'd1022, 10'(REORDER + 1), 2);
      merge_distance_case(k, 10'd1021, 10'(REORDER), 1);
      merge_distance_case(k, 10'd520, 10'(REORDER + 1), 1);
      merge_distance_case(k, 10'd520, 10'd506, 2);
      merge_distance_case(k, 10'd8, 10'd506, 2);
      merge_distance_case(k, 10'd520, 10'd506, 1);
    end
    same_page_run_case();
    returned_slot_same_page_case();
    returned_slot_other_page_case();
    reused_slot_order_case();
    older_behind_open_case(NUM_SLOTS - 1);
    end_traffic("slots");
  endtask

  // ============================================================================================
  // MIXES: EGRESS RATE FOR TWO RECORD MIXES AND FOR ONE-LANE PAGES
  // ============================================================================================
  bit mix_done = 0;

  task automatic mix_window(int warm_up, int length, output longint lines);
    longint start;
    clk_wait(warm_up);
    start = eg_beats_total;
    clk_wait(length);
    lines = eg_beats_total - start;
    mix_done = 1;
  endtask

  // One frame for each new page, every line in lane 1, so that the lane's page-buffer port and the drain
  // set the rate.
  task automatic lane_window(int mix, string tag, output real rate);
    longint lines;
    model.reserve_loose = 1;
    mix_done = 0;
    fork
      while (!mix_done) begin
        wait_queue_room();
        send(src.new_page(), src.gen_seq, lane_lines(1), mix);
        src.gen_seq++;
      end
      mix_window(2000, 10000, lines);
    join
    settle({"mixes, one lane, ", tag});
    model.reserve_loose = 0;
    rate = real'(lines) * 1000.0 / 10000.0;
  endtask

  task automatic run_mixes();
    logic [47:0] pages [24];
    logic [7:0] codes [$];
    longint lines_long;
    longint lines_short;
    int rate_long;
    int rate_short;
    real rate_lane_delta1;
    real rate_lane_raw;
    int frames;
    start_design();
    eg_mode = 0;

    // full pages, delta-4 records on even lines and delta-1 on odd ones, 24 pages in turn
    foreach (pages[k])
      pages[k] = src.new_page();
    for (int k = 0; k < 64; k++)
      codes.push_back((k % 2 == 0) ? CODE_DELTA4 : CODE_DELTA1);
    mix_done = 0;
    frames = 0;
    fork
      while (!mix_done) begin
        wait_queue_room();
        emit_run(pages[frames % 24], src.gen_seq, codes, 0);
        src.gen_seq++;
        frames++;
        if (frames % 4 == 0)
          src.burst_end(0);
      end
      mix_window(2000, 15000, lines_long);
    join
    settle("mixes, delta-4 and delta-1");
    rate_long = int'(lines_long * 1000 / 15000);

    // 48 random lines of delta-1 records, each frame for a page that no slot holds
    void'($urandom(48));
    model.reserve_loose = 1;
    mix_done = 0;
    frames = 0;
    fork
      while (!mix_done) begin
        wait_queue_room();
        send(src.new_page(), src.gen_seq, src.random_subset('1, 48), MIX_DELTA1);
        src.gen_seq++;
        frames++;
        if (frames % 4 == 0)
          src.burst_end(0);
      end
      mix_window(3000, 20000, lines_short);
    join
    settle("mixes, 48-line delta-1");
    model.reserve_loose = 0;
    rate_short = int'(lines_short * 1000 / 20000);

    // one lane, figures without a limit
    lane_window(MIX_DELTA1, "delta-1", rate_lane_delta1);
    lane_window(MIX_RAW, "raw", rate_lane_raw);

    $display("FIGURE mix_delta4_delta1_lines_per_kcycle %0d", rate_long);
    $display("FIGURE mix_delta1_48_lines_per_kcycle %0d", rate_short);
    $display("FIGURE lane1_delta1_lines_per_kcycle %0.1f", rate_lane_delta1);
    $display("FIGURE lane1_raw_lines_per_kcycle %0.1f", rate_lane_raw);
    end_traffic("mixes");

    // One message for both figures, because some simulators stop at the first $error.
    if (rate_long < 984 || rate_short < 984) begin
      $error("egress rate below 984 lines per 1000 cycles: %0d for delta-4 with delta-1, %0d for 48-line delta-1 frames",
             rate_long, rate_short);
      errors++;
    end
  endtask

  // ============================================================================================
  // BUNCHED, PAGES AND BURSTS: EGRESS RATE OF LEGAL STREAMS
  // ============================================================================================
  localparam int SHAPE_LANES_0_1 = 0;            // every line of lanes 0 and 1, delta-1
  localparam int SHAPE_EVEN_REPEAT = 1;          // even lines, repeated values
  localparam int SHAPE_LANE_0_HALF = 2;          // lane 0 and each other line with probability 1/2, delta-1
  localparam int SHAPE_RANDOM_32 = 3;            // 32 random lines, delta-1
  localparam int SHAPE_RANDOM_48_ANY = 4;        // 48 random lines, codes 0x00 to 0x05 at random
  localparam int SHAPE_THREE_QUARTERS = 5;       // each line with probability 3/4, delta-4 and delta-1 in turn
  localparam int SHAPE_FIRST_LINES = 6;          // lines 0 up to a count, delta-1

  string row_names [$];
  real   row_rates [$];

  function automatic logic [63:0] shape_mask(int shape, int count);
    logic [63:0] mask;
    mask = '0;
    case (shape)
      SHAPE_LANES_0_1:
        for (int b = 0; b < 64; b++)
          mask[b] = (b % 4) < 2;
      SHAPE_EVEN_REPEAT:
        for (int b = 0; b < 64; b++)
          mask[b] = (b % 2) == 0;
      SHAPE_LANE_0_HALF:
        for (int b = 0; b < 64; b++)
          mask[b] = (b % 4) == 0 || $urandom_range(1) == 1;
      SHAPE_RANDOM_32:
        mask = src.random_subset('1, 32);
      SHAPE_RANDOM_48_ANY:
        mask = src.random_subset('1, 48);
      SHAPE_THREE_QUARTERS:
        for (int b = 0; b < 64; b++)
          mask[b] = $urandom_range(3) != 0;
      default:
        for (int b = 0; b < count; b++)
          mask[b] = 1'b1;
    endcase
    return mask;
  endfunction

  function automatic void shape_codes(int shape, int records, ref logic [7:0] codes [$]);
    codes.delete();
    for (int k = 0; k < records; k++)
      case (shape)
        SHAPE_EVEN_REPEAT: codes.push_back(CODE_REPEAT);
        SHAPE_RANDOM_48_ANY: codes.push_back(src.code_of($urandom_range(5)));
        SHAPE_THREE_QUARTERS: codes.push_back((k % 2 == 0) ? CODE_DELTA4 : CODE_DELTA1);
        default: codes.push_back(CODE_DELTA1);
      endcase
  endfunction

  task automatic ingress_gaps(int warm_up, int length, output int gaps);
    gaps = 0;
    clk_wait(warm_up);
    repeat (length) begin
      @(posedge clk);
      if (!in_valid)
        gaps++;
    end
  endtask

  // One row: 24 pages in turn, frames packed back to back, the egress counted over 12,000 cycles after
  // 2,000 cycles of warm-up.
  task automatic rate_row(string name, int shape, int count, int burst_length, int seed);
    logic [47:0] pages [24];
    logic [7:0] codes [$];
    logic [63:0] mask;
    longint lines;
    longint bytes_start;
    longint lines_start;
    int frames;
    int gaps;
    real rate;
    real bytes_per_line;
    void'($urandom(seed));
    foreach (pages[k])
      pages[k] = src.new_page();
    bytes_start = src.stat_bytes;
    lines_start = src.stat_lines;
    mix_done = 0;
    frames = 0;
    fork
      while (!mix_done) begin
        wait_queue_room();
        mask = shape_mask(shape, count);
        shape_codes(shape, $countones(mask), codes);
        src.fill_mask(mask, codes);
        emit_frame(pages[frames % 24], src.gen_seq, mask);
        src.gen_seq++;
        frames++;
        if (frames % burst_length == 0)
          src.burst_end(0);
      end
      mix_window(2000, 12000, lines);
      ingress_gaps(2000, 12000, gaps);
    join
    if (gaps > 0)
      fail($sformatf("bench: in_valid low in %0d cycles of the window (%s)", gaps, name));
    bytes_per_line = real'(src.stat_bytes - bytes_start) / real'(src.stat_lines - lines_start);
    settle({test_name, ", ", name});
    rate = real'(lines) * 1000.0 / 12000.0;
    $display("FIGURE %s_lines_per_kcycle %0.1f", name, rate);
    $display("FIGURE %s_bytes_per_line %0.1f", name, bytes_per_line);
    row_names.push_back(name);
    row_rates.push_back(rate);
  endtask

  // One message for every row below 984, because some simulators stop at the first $error.
  task automatic check_rows();
    string slow;
    slow = "";
    foreach (row_rates[k])
      if (row_rates[k] < 984.0) begin
        slow = {slow, $sformatf(" %s %0.1f", row_names[k], row_rates[k])};
        errors++;
      end
    if (slow != "")
      $error("%s: egress rate below 984 lines per 1000 cycles:%s", test_name, slow);
  endtask

  // The reserve close is often undecided here while earlier pages drain, and the model would then hold
  // ingress. Every slot takes exactly one frame, so the loose reserve changes only when a page may leave.
  task automatic run_bunched();
    start_design();
    eg_mode = 0;
    model.reserve_loose = 1;
    rate_row("bunched_lanes_0_1_delta1", SHAPE_LANES_0_1, 0, 4, 101);
    rate_row("bunched_even_repeat", SHAPE_EVEN_REPEAT, 0, 4, 102);
    rate_row("bunched_lane_0_half_delta1", SHAPE_LANE_0_HALF, 0, 4, 103);
    rate_row("bunched_random_32_delta1", SHAPE_RANDOM_32, 0, 4, 104);
    rate_row("bunched_random_48_any", SHAPE_RANDOM_48_ANY, 0, 4, 105);
    rate_row("bunched_three_quarters_delta4_delta1", SHAPE_THREE_QUARTERS, 0, 4, 106);
    model.reserve_loose = 0;
    end_traffic("bunched");
    check_rows();
  endtask

  task automatic run_pages();
    start_design();
    eg_mode = 0;
    model.reserve_loose = 1;
    rate_row("pages_8_lines", SHAPE_FIRST_LINES, 8, 16, 201);
    rate_row("pages_16_lines", SHAPE_FIRST_LINES, 16, 16, 202);
    rate_row("pages_20_lines", SHAPE_FIRST_LINES, 20, 16, 203);
    model.reserve_loose = 0;
    end_traffic("pages");
    check_rows();
  endtask

  task automatic run_bursts();
    start_design();
    eg_mode = 0;
    model.reserve_loose = 1;
    rate_row("bursts_32_lines", SHAPE_FIRST_LINES, 32, 1, 301);
    rate_row("bursts_48_lines", SHAPE_FIRST_LINES, 48, 1, 302);
    model.reserve_loose = 0;
    end_traffic("bursts");
    check_rows();
  endtask

  // WATCHDOG
  initial begin
    real limit_ns;
    #1;
    limit_ns = 150000.0 * period_ns;
    #(limit_ns);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL: watchdog in %s", test_name);
    $finish;
  end

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    hclk_half_ns = period_ns * 1.003;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    start_clocks();
    $display("RUN %s, clk %0.3f ns, hclk %0.3f ns", test_name, period_ns, 2.0 * hclk_half_ns);
    case (test_name)
      "workload":  run_workload();
      "latency":   run_latency();
      "masks":     run_masks();
      "ordering":  run_ordering();
      "eviction":  run_eviction();
      "flush":     run_flush();
      "malformed": run_malformed();
      "alignment": run_alignment();
      "registers": run_registers();
      "resets":    run_resets();
      "drain":     run_drain();
      "slots":     run_slots();
      "mixes":     run_mixes();
      "bunched":   run_bunched();
      "pages":     run_pages();
      "bursts":    run_bursts();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
