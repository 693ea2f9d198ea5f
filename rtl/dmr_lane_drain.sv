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

  localparam int DEPTH = DRAIN_CREDITS;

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
  logic [2:0]             count;
  logic [2:0]             issued;
  logic                   read_second;     // first row of a long record read

  // ROW BUFFER
  logic         first_valid;
  logic         second_valid;
  logic [255:0] row_first;
  logic [255:0] row_second;
  logic [1:0]   rows_held;                 // rows read and not yet expanded

  // OUTPUT
  logic         beat_pending;
  logic [255:0] beat_hold;
  logic [255:0] beat_first;
  logic [255:0] beat_second;

  logic                   issue_valid;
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
  logic                   consume_one;
  logic                   consume_two;
  logic [1:0]             rows_after;
  logic                   first_after;
  logic                   second_after;

  // EXPAND
  assign head_code = entry_code[0];
  assign head_zero = head_code == CODE_ZERO[2:0];
  assign head_long = head_code >= CODE_DELTA4[2:0];
  assign fire = (issued != 3'd0) && !beat_pending && (head_zero || (head_long ? second_valid : first_valid));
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
  // Two row registers back the reads, so a read needs a row that is free by the time its data lands.
  assign issue_valid = issued < count;
  assign issue_code = entry_code[issued[1:0]];
  assign issue_slot = entry_slot[issued[1:0]];
  assign issue_line = entry_line[issued[1:0]];
  assign issue_zero = issue_code == CODE_ZERO[2:0];
  assign issue_long = issue_code >= CODE_DELTA4[2:0];
  assign rows_after = rows_held - {consume_two, consume_one};
  assign read_request = issue_valid && !issue_zero && (rows_after != 2'd2);
  assign read_address = {issue_slot, issue_line, read_second};
  assign issue_done = issue_valid && (issue_zero || (read_grant && (!issue_long || read_second)));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= 3'd0;
      issued <= 3'd0;
      read_second <= 1'b0;
      rows_held <= 2'd0;
    end else begin
      count <= count + {2'd0, request_valid} - {2'd0, fire};
      issued <= issued + {2'd0, issue_done} - {2'd0, fire};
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
      if (request_valid && (3'(i) == count - {2'd0, fire})) begin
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
  // Read data is valid for one cycle only, so it always lands in a register.
  assign first_after = consume_two ? 1'b0 : (consume_one ? second_valid : first_valid);
  assign second_after = second_valid && !consume_one && !consume_two;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= first_after || row_valid;
      second_valid <= second_after || (row_valid && first_after);
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid && !first_after) begin
      row_first <= row_data;
    end else if (consume_one) begin
      row_first <= row_second;
    end
    if (row_valid && first_after) begin
      row_second <= row_data;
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

  // The top keeps at most DRAIN_CREDITS requests outstanding per lane.
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      request_overflow: assert (!(request_valid && (count == 3'(DEPTH)) && !fire));
    end
  end

endmodule
