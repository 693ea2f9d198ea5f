module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dmr_pkg::*;

  // RUN LENGTHS
  localparam int CORE_RESET_CYCLES = 16;         // shortest rst_n pulse, clk cycles
  localparam int FABRIC_RESET_CYCLES = 4;        // shortest hresetn pulse, hclk cycles
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_CYCLES = 300;             // idle limit of 64 and the drain fit well inside
  localparam int BEAT_TIMEOUT = 2000;
  localparam int AHB_TIMEOUT = 200;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.3;
    forever #1.0 hclk = ~hclk;
  end

  // PORTS
  // The resets start unknown and fall before the first clock edge. Data and address inputs are unknown whenever their qualifier
  // is low, so a control path that reads them unqualified shows up as an unknown output.
  logic         rst_n = 1'bx;
  logic         hresetn = 1'bx;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = 'x;
  logic         in_last = 1'bx;
  logic         eg_valid;
  logic         eg_ready = 1'b1;
  logic [511:0] eg_data;
  logic [47:0]  eg_page;
  logic [5:0]   eg_line;
  logic [63:0]  eg_mask;
  logic         eg_last;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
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

  // UNKNOWN CHECKS
  bit in_core_reset = 1'b0;
  bit core_armed = 1'b0;
  bit fabric_armed = 1'b0;
  int unknowns = 0;
  int core_cycles = 0;
  int fabric_cycles = 0;
  int egress_beats = 0;

  int unknowns_by_name [string];

  // The first unknown of each output is reported, the rest only counted.
  function automatic void expect_known(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (!unknowns_by_name.exists(name)) begin
        unknowns_by_name[name] = 0;
        $error("%0s is %b at %t", name, value, $realtime);
      end
      unknowns_by_name[name]++;
    end
  endfunction

  // in_ready and eg_valid follow the synchronized reset, which falls with rst_n, so they are checked in reset too.
  always @(negedge clk) begin
    if (in_core_reset || core_armed) begin
      expect_known("in_ready", in_ready);
      expect_known("eg_valid", eg_valid);
    end
    if (core_armed) begin
      core_cycles++;
      expect_known("eg_last", eg_last);
      expect_known("u_parser.rec_valid", dut.u_parser.rec_valid);
      expect_known("u_parser.pg_close_valid", dut.u_parser.pg_close_valid);
      expect_known("u_parser.csr_frame", dut.u_parser.csr_frame);
      expect_known("u_parser.csr_frame_stale", dut.u_parser.csr_frame_stale);
      expect_known("u_parser.csr_frame_malformed", dut.u_parser.csr_frame_malformed);
      expect_known("u_parser.pg_free_valid", dut.u_parser.pg_free_valid);
      expect_known("u_lane0.rec_credit", dut.u_lane0.rec_credit);
      expect_known("u_lane1.rec_credit", dut.u_lane1.rec_credit);
      expect_known("u_lane2.rec_credit", dut.u_lane2.rec_credit);
      expect_known("u_lane3.rec_credit", dut.u_lane3.rec_credit);
      expect_known("u_lane0.dr_req_valid", dut.u_lane0.dr_req_valid);
      expect_known("u_lane1.dr_req_valid", dut.u_lane1.dr_req_valid);
      expect_known("u_lane2.dr_req_valid", dut.u_lane2.dr_req_valid);
      expect_known("u_lane3.dr_req_valid", dut.u_lane3.dr_req_valid);
      expect_known("u_lane0.dr_rvalid", dut.u_lane0.dr_rvalid);
      expect_known("u_lane1.dr_rvalid", dut.u_lane1.dr_rvalid);
      expect_known("u_lane2.dr_rvalid", dut.u_lane2.dr_rvalid);
      expect_known("u_lane3.dr_rvalid", dut.u_lane3.dr_rvalid);
      expect_known("u_lane0.dr_rzero", dut.u_lane0.dr_rzero);
      expect_known("u_lane1.dr_rzero", dut.u_lane1.dr_rzero);
      expect_known("u_lane2.dr_rzero", dut.u_lane2.dr_rzero);
      expect_known("u_lane3.dr_rzero", dut.u_lane3.dr_rzero);
      expect_known("u_lane0.dr_done_valid", dut.u_lane0.dr_done_valid);
      expect_known("u_lane1.dr_done_valid", dut.u_lane1.dr_done_valid);
      expect_known("u_lane2.dr_done_valid", dut.u_lane2.dr_done_valid);
      expect_known("u_lane3.dr_done_valid", dut.u_lane3.dr_done_valid);
      expect_known("u_lane0.csr_record_stale", dut.u_lane0.csr_record_stale);
      expect_known("u_lane1.csr_record_stale", dut.u_lane1.csr_record_stale);
      expect_known("u_lane2.csr_record_stale", dut.u_lane2.csr_record_stale);
      expect_known("u_lane3.csr_record_stale", dut.u_lane3.csr_record_stale);
      if (eg_valid === 1'b1 && eg_ready === 1'b1)
        egress_beats++;
    end
  end

  always @(negedge hclk) begin
    if (fabric_armed) begin
      fabric_cycles++;
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
    end
  end

  // FRAMES
  logic [7:0] stream [$];

  function automatic void add_bytes(logic [63:0] value, int count);
    for (int k = 0; k < count; k++)
      stream.push_back(value[8*k +: 8]);
  endfunction

  function automatic void add_header(logic [63:0] mask, logic [47:0] page, logic [9:0] seq_number);
    add_bytes(mask, 8);
    add_bytes({16'h0, page}, 6);
    add_bytes({54'h0, seq_number}, 2);
  endfunction

  function automatic void add_record(logic [7:0] code);
    int payload;
    case (code)
      CODE_ZERO:   payload = 0;
      CODE_REPEAT: payload = 8;
      CODE_DELTA1: payload = 16;
      CODE_DELTA2: payload = 24;
      CODE_DELTA4: payload = 40;
      default:     payload = 64;
    endcase
    stream.push_back(code);
    for (int k = 0; k < payload; k++)
      stream.push_back(8'($urandom));
  endfunction

  // Sends the stream as one burst, zero padded, and empties it.
  task automatic send_burst();
    int beats;
    int waited;
    logic [255:0] data;
    beats = (stream.size() + BEAT_BYTES - 1) / BEAT_BYTES;
    for (int beat = 0; beat < beats; beat++) begin
      for (int k = 0; k < BEAT_BYTES; k++)
        data[8*k +: 8] = (beat * BEAT_BYTES + k < stream.size()) ? stream[beat * BEAT_BYTES + k] : 8'h00;
      @(negedge clk);
      in_valid = 1'b1;
      in_data = data;
      in_last = (beat == beats - 1);
      waited = 0;
      #0.4;
      while (in_ready !== 1'b1 && waited < BEAT_TIMEOUT) begin
        @(negedge clk);
        #0.4;
        waited++;
      end
      if (waited >= BEAT_TIMEOUT)
        $error("ingress took no beat in %0d cycles at %t", BEAT_TIMEOUT, $realtime);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_data = 'x;
    in_last = 1'bx;
    stream.delete();
  endtask

  // AHB-LITE
  // Driven and sampled at the falling edge of hclk, away from the rising edge that the slave samples.
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] write_data);
    int waited = 0;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT) begin
      @(negedge hclk);
      waited++;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = write ? write_data : 32'hx;
    while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT) begin
      @(negedge hclk);
      waited++;
    end
    @(negedge hclk);
    ahb_hwdata = 'x;
    if (waited >= AHB_TIMEOUT)
      $error("AHB access to %h did not end in %0d hclk cycles", address, AHB_TIMEOUT);
  endtask

  // EGRESS BACKPRESSURE
  bit egress_random = 1'b0;

  always @(negedge clk) begin
    if (egress_random)
      eg_ready = ($urandom % 4) != 0;
    else
      eg_ready = 1'b1;
  end

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #0.2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    @(negedge clk);
    in_core_reset = 1'b1;
    fork
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #0.2;
        hresetn = 1'b1;
        fabric_armed = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        in_core_reset = 1'b0;
        core_armed = 1'b1;
      end
    join

    // IDLE
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("idle phase done: %0d unknown output samples", unknowns);

    // TRAFFIC
    egress_random = 1'b1;
    fork
      begin
        add_header(64'h0000_0000_0000_00FF, 48'h0000_1234_5678, 10'd10);
        add_record(CODE_ZERO);
        add_record(CODE_REPEAT);
        add_record(CODE_DELTA1);
        add_record(CODE_DELTA2);
        add_record(CODE_DELTA4);
        add_record(CODE_RAW);
        add_record(CODE_ZERO);
        add_record(CODE_REPEAT);
        add_header(64'h0000_0000_0000_2100, 48'h0000_1234_5678, 10'd11);
        add_record(CODE_RAW);
        add_record(CODE_DELTA1);
        add_header(64'h8000_0000_0000_0000, 48'h0000_0000_0ABC, 10'd12);
        add_record(CODE_REPEAT);
        send_burst();
        repeat (DRAIN_CYCLES) @(posedge clk);
        add_header(64'h0000_0000_0000_00F0, 48'h0000_1234_5678, 10'd13);
        add_record(CODE_DELTA4);
        add_record(CODE_ZERO);
        add_record(CODE_RAW);
        add_record(CODE_DELTA2);
        send_burst();
      end
      begin
        ahb_access(1'b0, 12'h000, 3'd2, 32'h0);
        ahb_access(1'b1, 12'h028, 3'd2, 32'h5A5A_0001);
        ahb_access(1'b0, 12'h028, 3'd2, 32'h0);
        ahb_access(1'b0, 12'h010, 3'd2, 32'h0);
        ahb_access(1'b0, 12'h020, 3'd2, 32'h0);
        ahb_access(1'b0, 12'h000, 3'd0, 32'h0);
        ahb_access(1'b0, 12'h100, 3'd2, 32'h0);
        ahb_access(1'b1, 12'h004, 3'd2, 32'h0000_0001);
      end
    join
    repeat (DRAIN_CYCLES) @(posedge clk);
    ahb_access(1'b0, 12'h024, 3'd2, 32'h0);

    $display("checked %0d clk and %0d hclk cycles after reset, %0d egress beats, %0d unknown output samples",
             core_cycles, fabric_cycles, egress_beats, unknowns);
    foreach (unknowns_by_name[name])
      $display("unknown in %0d cycles: %0s", unknowns_by_name[name], name);
    if (unknowns == 0)
      $display("FOUR-STATE PASS");
    else
      $error("FOUR-STATE FAIL");
    $finish;
  end

endmodule
