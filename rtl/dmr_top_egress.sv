// Egress assembly: lines in request order from the lane response buffers.
module dmr_top_egress
  import dmr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,

  // ORDER QUEUE PUSH
  input  logic                    order_push,
  input  logic [LINE_W-1:0]       order_line,
  input  logic [SLOT_W-1:0]       order_slot,
  input  logic                    order_last,

  // RESPONSE BUFFERS
  input  logic [LANES-1:0]        head_valid,
  input  logic [LANES*512-1:0]    head_line,
  output logic [LANES-1:0]        pop,

  // SLOT LOOKUP
  output logic [SLOT_W-1:0]       lookup_slot,
  input  logic [PAGE_W-1:0]       lookup_page,
  input  logic [LINES-1:0]        lookup_mask,

  // EGRESS
  output logic                    eg_valid,
  input  logic                    eg_ready,
  output logic [511:0]            eg_data,
  output logic [PAGE_W-1:0]       eg_page,
  output logic [LINE_W-1:0]       eg_line,
  output logic [LINES-1:0]        eg_mask,
  output logic                    eg_last,

  // PAGE FREE
  output logic                    pg_free_valid,
  output logic [SLOT_W-1:0]       pg_free_slot,

  // COUNTER EVENTS
  output logic                    line_out,
  output logic                    page_out
);

  // The drain issues no request while DRAIN_ORDER lines are between request
  // and egress, so the queue never overflows.
  localparam int ORDER_DEPTH = DRAIN_ORDER;
  localparam int ORDER_W = $clog2(ORDER_DEPTH);

  // ORDER QUEUE
  logic [LINE_W-1:0]  entry_line [ORDER_DEPTH];
  logic [SLOT_W-1:0]  entry_slot [ORDER_DEPTH];
  logic               entry_last [ORDER_DEPTH];
  logic [ORDER_W-1:0] order_read;
  logic [ORDER_W-1:0] order_write;
  logic [ORDER_W-1:0] read_plus;
  logic [ORDER_W:0]   order_count;
  logic               order_pop;
  logic [LINE_W-1:0]  head_index;
  logic               head_last;
  logic [1:0]         head_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read <= '0;
      order_write <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write <= (order_write == ORDER_W'(ORDER_DEPTH - 1)) ? '0 : order_write + 1'b1;
      end
      if (order_pop) begin
        order_read <= read_plus;
      end
      if (order_pop) begin
        order_count <= order_push ? order_count : order_count - 1'b1;
      end else begin
        order_count <= order_push ? order_count + 1'b1 : order_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      entry_line[order_write] <= order_line;
      entry_slot[order_write] <= order_slot;
      entry_last[order_write] <= order_last;
    end
  end

  // HEAD REGISTERS
  // The head entry is read from flops a cycle ahead, with a bypass for a push
  // into an empty queue, so the lane select that fans out to the 2,048 data
  // selects starts at a register. Both candidates are read before the late
  // pop decides between them.
  logic [SLOT_W-1:0]  head_slot;
  logic [LANES-1:0]   head_onehot;
  logic [LANES-1:0]   head_select [8];  // one copy of head_onehot for each 64-bit group
  logic [LINE_W-1:0]  stay_line;
  logic [LINE_W-1:0]  move_line;
  logic               stay_last;
  logic               move_last;
  logic [SLOT_W-1:0]  stay_slot;
  logic [SLOT_W-1:0]  move_slot;

  assign read_plus = (order_read == ORDER_W'(ORDER_DEPTH - 1)) ? '0 : order_read + 1'b1;

  always_comb begin
    if (order_push && (order_write == order_read)) begin
      stay_line = order_line;
      stay_last = order_last;
      stay_slot = order_slot;
    end else begin
      stay_line = entry_line[order_read];
      stay_last = entry_last[order_read];
      stay_slot = entry_slot[order_read];
    end
    if (order_push && (order_write == read_plus)) begin
      move_line = order_line;
      move_last = order_last;
      move_slot = order_slot;
    end else begin
      move_line = entry_line[read_plus];
      move_last = entry_last[read_plus];
      move_slot = entry_slot[read_plus];
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      head_index <= move_line;
      head_last <= move_last;
      head_slot <= move_slot;
      head_onehot <= LANES'(1) << move_line[1:0];
    end else begin
      head_index <= stay_line;
      head_last <= stay_last;
      head_slot <= stay_slot;
      head_onehot <= LANES'(1) << stay_line[1:0];
    end
  end

  // The lane select drives 2,048 gates, so each 64-bit group has its own copy.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      head_select[g] <= order_pop ? (LANES'(1) << move_line[1:0]) : (LANES'(1) << stay_line[1:0]);
    end
  end

  assign head_lane = head_index[1:0];
  assign lookup_slot = head_slot;

  // BEAT SELECT
  // A skid register sits beside the output register, so a beat is taken on
  // a registered condition and eg_ready, which arrives 500 ps into the cycle,
  // reaches only the two registers' valid bits and clock gates.
  logic                beat_ready;
  logic                take;
  logic                accept;
  logic                valid_q;
  logic                skid_valid;
  logic                main_load;
  logic                main_enable;
  logic                skid_enable;
  logic [SLOT_W-1:0]   slot_q;
  logic [511:0]        next_data;

  assign beat_ready = order_count != '0 && head_valid[head_lane];
  assign take = beat_ready && !skid_valid;
  assign order_pop = take;
  assign eg_valid = valid_q & rst_n;
  assign accept = eg_valid && eg_ready;
  assign main_load = !valid_q || eg_ready;
  assign main_enable = main_load && (skid_valid || take);
  assign skid_enable = !main_load && take;

  always_comb begin
    next_data = '0;
    for (int l = 0; l < LANES; l++) begin
      pop[l] = take && head_onehot[l];
      for (int g = 0; g < 8; g++) begin
        next_data[g*64 +: 64] = next_data[g*64 +: 64] | (head_line[l*512 + g*64 +: 64] & {64{head_select[g][l]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_load) begin
      valid_q <= skid_valid || take;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || take;
    end
  end

  // SKID REGISTERS
  logic [LINE_W-1:0] skid_line;
  logic              skid_last;
  logic [SLOT_W-1:0] skid_slot;
  logic [511:0]      skid_data;
  logic [PAGE_W-1:0] skid_page;
  logic [LINES-1:0]  skid_mask;

  always_ff @(posedge clk) begin
    if (skid_enable) begin
      skid_line <= head_index;
      skid_last <= head_last;
      skid_slot <= lookup_slot;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_line <= '0;
      eg_last <= 1'b0;
      slot_q <= '0;
    end else if (main_enable) begin
      eg_line <= skid_valid ? skid_line : head_index;
      eg_last <= skid_valid ? skid_last : head_last;
      slot_q <= skid_valid ? skid_slot : lookup_slot;
    end
  end

  // The wide registers load through clock gates, which keeps eg_ready off
  // two 624-flop enable trees.
  localparam int GROUPS = 10;

  logic [GROUPS-1:0] main_clk;
  logic [GROUPS-1:0] skid_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_gate
    dmr_clock_gate u_main_gate (
      .clk       (clk),
      .enable    (main_enable),
      .scan_mode (scan_mode),
      .gclk      (main_clk[g])
    );

    dmr_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_enable),
      .scan_mode (scan_mode),
      .gclk      (skid_clk[g])
    );
  end

  for (genvar g = 0; g < 8; g++) begin : g_data
    always_ff @(posedge skid_clk[g]) begin
      skid_data[g*64 +: 64] <= next_data[g*64 +: 64];
    end

    always_ff @(posedge main_clk[g]) begin
      eg_data[g*64 +: 64] <= skid_valid ? skid_data[g*64 +: 64] : next_data[g*64 +: 64];
    end
  end

  always_ff @(posedge skid_clk[8]) begin
    skid_page <= lookup_page;
  end

  always_ff @(posedge main_clk[8]) begin
    eg_page <= skid_valid ? skid_page : lookup_page;
  end

  always_ff @(posedge skid_clk[9]) begin
    skid_mask <= lookup_mask;
  end

  always_ff @(posedge main_clk[9]) begin
    eg_mask <= skid_valid ? skid_mask : lookup_mask;
  end

  // PAGE FREE AND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pg_free_valid <= 1'b0;
      pg_free_slot <= '0;
    end else begin
      pg_free_valid <= accept && eg_last;
      pg_free_slot <= slot_q;
    end
  end

  assign line_out = accept;
  assign page_out = accept && eg_last;

endmodule
