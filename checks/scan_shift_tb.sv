module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter string LEVEL = "dmr_lane";
  parameter int FLUSH = 20000;                   // shift cycles, more than the longest chain

  localparam int CHAINS = LEVEL == "cribyn_dmr" ? 32 : LEVEL == "dmr_parser" ? 4 : 6;
  localparam int PATTERN = 64;

  // SHIFT MODE
  // Both clocks run at 10 ns in shift, so one clock drives clk and hclk.
  logic              clk = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  // LEVEL UNDER TEST
  // Functional inputs are held at 0 and functional outputs left open.
  generate
    if (LEVEL == "cribyn_dmr") begin : g_top
      cribyn_dmr dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .hclk          (clk),
        .hresetn       (1'b1),
        .in_valid      (1'b0),
        .in_ready      (),
        .in_data       (256'd0),
        .in_last       (1'b0),
        .eg_valid      (),
        .eg_ready      (1'b0),
        .eg_data       (),
        .eg_page       (),
        .eg_line       (),
        .eg_mask       (),
        .eg_last       (),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (),
        .ahb_hrdata    (),
        .ahb_hresp     (),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
      );
    end else if (LEVEL == "dmr_parser") begin : g_parser
      dmr_parser dut (
        .clk                 (clk),
        .rst_n               (1'b1),
        .in_valid            (1'b0),
        .in_ready            (),
        .in_data             (256'd0),
        .in_last             (1'b0),
        .rec_valid           (),
        .rec_data            (),
        .rec_line            (),
        .rec_slot            (),
        .rec_seq             (),
        .rec_cmd_valid       (),
        .rec_cmd_code        (),
        .rec_cmd_slot        (),
        .rec_credit          (4'd0),
        .pg_close_valid      (),
        .pg_close_slot       (),
        .pg_close_page       (),
        .pg_close_mask       (),
        .pg_free_valid       (1'b0),
        .pg_free_slot        (3'd0),
        .csr_flush           (1'b0),
        .csr_idle_limit      (16'd0),
        .csr_frame           (),
        .csr_frame_stale     (),
        .csr_frame_malformed (),
        .scan_mode           (scan_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in),
        .scan_out            (scan_out)
      );
    end else begin : g_lane
      dmr_lane dut (
        .clk              (clk),
        .rst_n            (1'b1),
        .rec_valid        (1'b0),
        .rec_data         (520'd0),
        .rec_line         (6'd0),
        .rec_slot         (3'd0),
        .rec_seq          (10'd0),
        .rec_cmd_valid    (1'b0),
        .rec_cmd_code     (1'b0),
        .rec_cmd_slot     (3'd0),
        .rec_credit       (),
        .dr_req_valid     (1'b0),
        .dr_req_slot      (3'd0),
        .dr_req_line      (4'd0),
        .dr_credit        (1'b0),
        .dr_rvalid        (),
        .dr_rzero         (),
        .dr_rdata         (),
        .dr_done_valid    (),
        .dr_done_slot     (),
        .csr_record_stale (),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
      );
    end
  endgenerate

  // PATTERNS
  // Each chain gets its own pattern, so chains that cross show up too. Bit 0 is the marker that follows the
  // flush of zeros, and the cycle it comes out at gives the chain's length.
  logic [PATTERN-1:0] pattern [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ 16'(chain * 16'h1D35);
      pattern[chain][0] = 1'b1;
      for (int bit_index = 1; bit_index < PATTERN; bit_index++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[chain][bit_index] = state[0];
      end
    end
  end

  // SHIFT AND COMPARE
  // scan_in changes after each falling edge and scan_out is sampled 1 ns before each rising edge.
  logic [CHAINS-1:0] steady;
  int                length [CHAINS];
  int                wrong [CHAINS];
  bit                broken [CHAINS];
  int                failures = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (FLUSH) @(negedge clk);
    #4;
    steady = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      wrong[chain] = 0;
      broken[chain] = $isunknown(steady[chain]);
      if (broken[chain])
        $display("chain %0d broken: scan_out is %b after %0d shift cycles of zeros", chain, steady[chain], FLUSH);
    end

    for (int cycle = 0; cycle < FLUSH + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (broken[chain])
          continue;
        if (length[chain] < 0) begin
          if ($isunknown(scan_out[chain])) begin
            broken[chain] = 1'b1;
            $display("chain %0d broken: scan_out is %b at shift cycle %0d", chain, scan_out[chain], cycle);
          end else if (scan_out[chain] !== steady[chain]) begin
            length[chain] = cycle;
          end
        end else if (cycle - length[chain] < PATTERN) begin
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ steady[chain]))
            wrong[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (broken[chain]) begin
        failures++;
      end else if (length[chain] < 0) begin
        failures++;
        $display("chain %0d broken: the marker never came out in %0d shift cycles", chain, FLUSH + PATTERN);
      end else begin
        $display("chain %0d length %0d %0s %0s", chain, length[chain], steady[chain] ? "inverted" : "straight",
                 wrong[chain] == 0 ? "intact" : $sformatf("%0d of %0d bits wrong", wrong[chain], PATTERN));
        if (wrong[chain] != 0 || length[chain] == 0)
          failures++;
      end
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
