// Drain read side of the lane: request queue, row reads and expanded responses.
module dmr_lane_drain
  import dmr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sync_n,

  // REQUEST FROM THE INPUT REGISTER
  input  logic                   request_valid,
  input  logic [SLOT_W-1:0]      request_slot,
  input  logic [LANE_LINE_W-1:0] request_line,
  input  logic [2:0]             request_code,     // from the sequence table, zero when not written
  input  logic                   response_credit,  // a response buffer entry came free in the top

  // PAGE-BUFFER PORT
  output logic                   read_request,
  output logic [7:0]             read_address,
  input  logic                   read_grant,
  input  logic                   row_valid,
  input  logic [255:0]           row_data,

  // RESPONSE
  output logic                   dr_rvalid,
  output logic                   dr_rzero,
  output logic [255:0]           dr_rdata
);

  localparam int DEPTH = DRAIN_REQUESTS;

  // REQUEST QUEUE
  // Entry 0 is the oldest request. The first `issued` entries have all their rows read.
  logic [2:0]             entry_code [DEPTH];
  logic [SLOT_W-1:0]      entry_slot [DEPTH];
  logic [LANE_LINE_W-1:0] entry_line [DEPTH];
  logic [2:0]             next_code [DEPTH];
  logic [SLOT_W-1:0]      next_slot [DEPTH];
  logic [LANE_LINE_W-1:0] next_line [DEPTH];
  logic [7:0]             head_delta1;     // one copy per adder
  logic [7:0]             head_delta2;
  logic [7:0]             head_delta4;
  logic [7:0]             head_raw;
  logic [3:0]             count;
  logic [3:0]             issued;
  logic                   read_second;     // first row of a long record read

  // ROW BUFFER
  // Three rows, so both reads of a long record can be granted while the
  // previous long record waits to be expanded.
  localparam int ROWS = 3;
  logic [1:0]   rows_valid;                // rows landed and not yet expanded
  logic         first_valid;
  logic         second_valid;
  logic [255:0] row_buffer [ROWS];         // entry 0 is the oldest row
  logic [255:0] row_first;
  logic [255:0] row_second;
  logic [1:0]   rows_held;                 // rows read and not yet expanded

  // OUTPUT
  logic         beat_pending;
  logic [255:0] beat_hold;
  logic [255:0] beat_first;
  logic [255:0] beat_second;

  logic                   issue_valid;
  logic [2:0]             issue_index;     // issued, kept within the queue
  logic [2:0]             issue_code;
  logic [SLOT_W-1:0]      issue_slot;
  logic [LANE_LINE_W-1:0] issue_line;
  logic                   issue_zero;
  logic                   issue_long;
  logic                   issue_done;
  logic [2:0]             head_code;
  logic                   head_zero;
  logic                   head_long;
  logic                   fire;
  logic [2:0]             entries;         // response buffer entries free in the top
  logic                   entries_ready;
  logic [2:0]             entries_next;
  logic                   consume_one;
  logic                   consume_two;
  logic [1:0]             rows_after;

  // EXPAND
  assign head_code = entry_code[0];
  assign head_zero = head_code == CODE_ZERO[2:0];
  assign head_long = head_code >= CODE_DELTA4[2:0];
  assign fire = (issued != 4'd0) && !beat_pending && (entries_ready || response_credit)
              && (head_zero || (head_long ? second_valid : first_valid));
  assign consume_one = fire && !head_zero && !head_long;
  assign consume_two = fire && head_long;

  dmr_lane_expand u_expand (
    .delta1      (head_delta1),
    .delta2      (head_delta2),
    .delta4      (head_delta4),
    .raw         (head_raw),
    .row_first   (row_first),
    .row_second  (row_second),
    .beat_first  (beat_first),
    .beat_second (beat_second)
  );

  // ISSUE
  // A read needs a row register that is free by the time its data lands.
  assign issue_valid = issued < count;
  assign issue_index = (issued < 4'(DEPTH)) ? issued[2:0] : 3'd0;
  assign issue_code = entry_code[issue_index];
  assign issue_slot = entry_slot[issue_index];
  assign issue_line = entry_line[issue_index];
  assign issue_zero = issue_code == CODE_ZERO[2:0];
  assign issue_long = issue_code >= CODE_DELTA4[2:0];
  assign rows_after = rows_held - {consume_two, consume_one};
  assign read_request = issue_valid && !issue_zero && (rows_after != 2'(ROWS));
  assign read_address = {issue_slot, issue_line, read_second};
  assign issue_done = issue_valid && (issue_zero || (read_grant && (!issue_long || read_second)));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= 4'd0;
      issued <= 4'd0;
      read_second <= 1'b0;
      rows_held <= 2'd0;
    end else begin
      count <= count + {3'd0, request_valid} - {3'd0, fire};
      issued <= issued + {3'd0, issue_done} - {3'd0, fire};
      if (read_grant) begin
        read_second <= issue_long && !read_second;
      end
      rows_held <= rows_after + {1'b0, read_grant};
    end
  end

  // QUEUE SHIFT
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_code[i] = entry_code[i];
      next_slot[i] = entry_slot[i];
      next_line[i] = entry_line[i];
      if (fire && (i < DEPTH - 1)) begin
        next_code[i] = entry_code[i + 1];
        next_slot[i] = entry_slot[i + 1];
        next_line[i] = entry_line[i + 1];
      end
      if (request_valid && (4'(i) == count - {3'd0, fire})) begin
        next_code[i] = request_code;
        next_slot[i] = request_slot;
        next_line[i] = request_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_code <= next_code;
    entry_slot <= next_slot;
    entry_line <= next_line;
  end

  // The expander selects are decoded a cycle early and copied per adder, because they load every operand bit.
  always_ff @(posedge clk) begin
    head_delta1 <= {8{next_code[0] == CODE_DELTA1[2:0]}};
    head_delta2 <= {8{next_code[0] == CODE_DELTA2[2:0]}};
    head_delta4 <= {8{next_code[0] == CODE_DELTA4[2:0]}};
    head_raw <= {8{next_code[0] == CODE_RAW[2:0]}};
  end

  // ROW CAPTURE
  // Read data is valid for one cycle only, so it always lands in a register,
  // the first one free once this cycle's expansion has taken its rows.
  logic [1:0] valid_after;
  logic [1:0] valid_next;

  // The two valid bits that the expansion reads are kept as flops of their
  // own, beside the count.
  assign valid_after = rows_valid - {consume_two, consume_one};
  assign valid_next = valid_after + {1'b0, row_valid};
  assign row_first = row_buffer[0];
  assign row_second = row_buffer[1];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rows_valid <= 2'd0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      rows_valid <= valid_next;
      first_valid <= valid_next != 2'd0;
      second_valid <= valid_next[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      if (row_valid && valid_after == 2'(i)) begin
        row_buffer[i] <= row_data;
      end else if (consume_two && i + 2 < ROWS) begin
        row_buffer[i] <= row_buffer[i + 2];
      end else if (consume_one && i + 1 < ROWS) begin
        row_buffer[i] <= row_buffer[i + 1];
      end
    end
  end

  // RESPONSE CREDITS
  // Each line sent, zero lines too, takes an entry of the top's response
  // buffer until the line leaves the egress. The requests queue in front of
  // them, so a lane can read ahead of its entries.
  assign entries_next = entries + {2'd0, response_credit} - {2'd0, fire};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      entries <= 3'(DRAIN_CREDITS);
      entries_ready <= 1'b1;
    end else begin
      entries <= entries_next;
      entries_ready <= entries_next != 3'd0;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      dr_rvalid <= 1'b0;
      dr_rzero <= 1'b0;
      beat_pending <= 1'b0;
    end else begin
      dr_rvalid <= (fire && !head_zero) || beat_pending;
      dr_rzero <= fire && head_zero;
      beat_pending <= fire && !head_zero;
    end
  end

  always_ff @(posedge clk) begin
    dr_rdata <= beat_pending ? beat_hold : beat_first;
    beat_hold <= beat_second;
  end

  // The top keeps at most DRAIN_REQUESTS requests outstanding per lane.
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      request_overflow: assert (!(request_valid && (count == 4'(DEPTH)) && !fire));
      credit_overflow: assert (!(response_credit && !fire && (entries == 3'(DRAIN_CREDITS))));
    end
  end

endmodule
