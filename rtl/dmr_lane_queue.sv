// Record queue of the lane, with the page-buffer fill side at its head.
module dmr_lane_queue
  import dmr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sync_n,

  // RECORD FROM THE INPUT REGISTER
  input  logic                   in_valid,
  input  logic [SLOT_W-1:0]      in_slot,
  input  logic [LANE_LINE_W-1:0] in_line,
  input  logic [511:0]           in_payload,
  output logic [2:0]             in_entry,

  // DECISION FROM THE SEQUENCE TABLE
  input  logic                   decide_valid,
  input  logic [2:0]             decide_entry,
  input  logic                   decide_fence,
  input  logic                   decide_write,
  input  logic                   decide_long,

  // FILL REQUEST (always granted)
  output logic                   fill_valid,
  output logic [7:0]             fill_address,
  output logic [255:0]           fill_data,

  output logic                   credit,
  output logic                   done_valid,
  output logic [SLOT_W-1:0]      done_slot
);

  // ENTRIES
  logic [SLOT_W-1:0]      entry_slot [LANE_QUEUE];
  logic [LANE_LINE_W-1:0] entry_line [LANE_QUEUE];
  logic [511:0]           entry_payload [LANE_QUEUE];
  logic [LANE_QUEUE-1:0]  entry_fence;
  logic [LANE_QUEUE-1:0]  entry_write;
  logic [LANE_QUEUE-1:0]  entry_long;

  logic [2:0] tail;
  logic [2:0] head;
  logic [3:0] count;
  logic       second_half;       // first row of a long record written

  logic head_valid;
  logic head_fence;
  logic head_write;
  logic head_long;
  logic pop;

  assign in_entry = tail;

  // ENQUEUE
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry_slot[tail] <= in_slot;
      entry_line[tail] <= in_line;
      entry_payload[tail] <= in_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      entry_fence[decide_entry] <= decide_fence;
      entry_write[decide_entry] <= decide_write;
      entry_long[decide_entry] <= decide_long;
    end
  end

  // HEAD DECISION
  // The newest entry is decided in this cycle, so a lone entry takes the decision straight from the compare.
  always_comb begin
    head_fence = entry_fence[head];
    head_write = entry_write[head];
    head_long = entry_long[head];
    if (decide_valid && (decide_entry == head)) begin
      head_fence = decide_fence;
      head_write = decide_write;
      head_long = decide_long;
    end
  end

  assign head_valid = count != 4'd0;

  // FILL
  assign fill_valid = head_valid && head_write;
  assign fill_address = {entry_slot[head], entry_line[head], second_half};
  assign fill_data = second_half ? entry_payload[head][511:256] : entry_payload[head][255:0];
  assign pop = head_valid && !(head_write && head_long && !second_half);

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tail <= 3'd0;
      head <= 3'd0;
      count <= 4'd0;
      second_half <= 1'b0;
    end else begin
      if (in_valid) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count + {3'd0, in_valid} - {3'd0, pop};
      if (fill_valid) begin
        second_half <= !pop;
      end
    end
  end

  // CREDIT AND FENCE DONE
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      credit <= pop;
      done_valid <= pop && head_fence;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= entry_slot[head];
  end

  // The parser holds one credit per entry, so a full queue never sees another record.
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      queue_overflow: assert (!(in_valid && (count == 4'(LANE_QUEUE)) && !pop));
    end
  end

endmodule
