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

  // Every issued request holds one lane credit until its line leaves the
  // response buffer, so sixteen entries never overflow.
  localparam int ORDER_DEPTH = LANES * DRAIN_CREDITS;
  localparam int ORDER_W = 4;

  // ORDER QUEUE
  logic [LINE_W-1:0]  entry_line [ORDER_DEPTH];
  logic [SLOT_W-1:0]  entry_slot [ORDER_DEPTH];
  logic               entry_last [ORDER_DEPTH];
  logic [ORDER_W-1:0] order_read;
  logic [ORDER_W-1:0] order_write;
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
        order_write <= order_write + 1'b1;
      end
      if (order_pop) begin
        order_read <= order_read + 1'b1;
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

  assign head_index = entry_line[order_read];
  assign head_last = entry_last[order_read];
  assign head_lane = head_index[1:0];
  assign lookup_slot = entry_slot[order_read];

  // BEAT SELECT
  logic                beat_ready;
  logic                take;
  logic                accept;
  logic                valid_q;
  logic [SLOT_W-1:0]   slot_q;
  logic [511:0]        next_data;

  assign beat_ready = order_count != '0 && head_valid[head_lane];
  assign eg_valid = valid_q & rst_n;
  assign accept = eg_valid && eg_ready;
  assign take = beat_ready && (!valid_q || eg_ready);
  assign order_pop = take;

  always_comb begin
    next_data = '0;
    for (int l = 0; l < LANES; l++) begin
      pop[l] = take && head_lane == l[1:0];
      if (head_lane == l[1:0]) begin
        next_data = next_data | head_line[l*512 +: 512];
      end
    end
  end

  // EGRESS REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (take) begin
      valid_q <= 1'b1;
    end else if (eg_ready) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_line <= '0;
      eg_last <= 1'b0;
      slot_q <= '0;
    end else if (take) begin
      eg_line <= head_index;
      eg_last <= head_last;
      slot_q <= lookup_slot;
    end
  end

  // The wide egress registers load through clock gates, which keeps eg_ready
  // off a 624-flop enable tree. It arrives 500 ps into the cycle.
  localparam int GROUPS = 10;

  logic [GROUPS-1:0] gclk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_gate
    dmr_clock_gate u_gate (
      .clk       (clk),
      .enable    (take),
      .scan_mode (scan_mode),
      .gclk      (gclk[g])
    );
  end

  for (genvar g = 0; g < 8; g++) begin : g_data
    always_ff @(posedge gclk[g]) begin
      eg_data[g*64 +: 64] <= next_data[g*64 +: 64];
    end
  end

  always_ff @(posedge gclk[8]) begin
    eg_page <= lookup_page;
  end

  always_ff @(posedge gclk[9]) begin
    eg_mask <= lookup_mask;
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
