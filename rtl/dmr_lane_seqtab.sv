// Per-line sequence table with the accept check for incoming records.
module dmr_lane_seqtab
  import dmr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sync_n,

  // RECORD FROM THE INPUT REGISTER
  input  logic                   in_valid,
  input  logic                   in_cmd,
  input  logic [2:0]             in_code,
  input  logic [SLOT_W-1:0]      in_slot,
  input  logic [LANE_LINE_W-1:0] in_line,
  input  logic [SEQ_W-1:0]       in_seq,
  input  logic [2:0]             in_entry,      // queue entry taken by the record

  // DECISION FOR THE QUEUE
  output logic                   decide_valid,
  output logic [2:0]             decide_entry,
  output logic                   decide_fence,
  output logic                   decide_write,  // accepted record with payload rows
  output logic                   decide_long,   // two rows

  // DRAIN LOOKUP
  input  logic [SLOT_W-1:0]      look_slot,
  input  logic [LANE_LINE_W-1:0] look_line,
  output logic [2:0]             look_code,     // zero when the line is not written

  output logic                   stale
);

  localparam int ROWS = NUM_SLOTS * 16;
  localparam int INDEX_W = SLOT_W + LANE_LINE_W;

  // TABLE
  logic [ROWS-1:0]  written;
  logic [2:0]       code [ROWS];
  logic [SEQ_W-1:0] seq [ROWS];

  // READ STAGE
  logic                   s1_valid;
  logic                   s1_cmd;
  logic [2:0]             s1_code;
  logic [SLOT_W-1:0]      s1_slot;
  logic [LANE_LINE_W-1:0] s1_line;
  logic [SEQ_W-1:0]       s1_seq;
  logic [2:0]             s1_entry;
  logic                   s1_written;
  logic [SEQ_W-1:0]       s1_stored_seq;

  logic [INDEX_W-1:0] in_index;
  logic [INDEX_W-1:0] s1_index;
  logic               read_written;
  logic [SEQ_W-1:0]   read_seq;
  logic               s1_record;
  logic               s1_clear;
  logic [SEQ_W-1:0]   seq_distance;
  logic               accept;
  logic               update;

  assign in_index = {in_slot, in_line};
  assign s1_index = {s1_slot, s1_line};
  assign s1_record = s1_valid && !s1_cmd;
  assign s1_clear = s1_valid && s1_cmd && (s1_code[0] == CMD_CLEAR[0]);

  // COMPARE
  // Serial order modulo 1024: the record wins when it is 0 to 511 ahead of the stored sequence.
  assign seq_distance = s1_seq - s1_stored_seq;
  assign accept = !s1_written || !seq_distance[SEQ_W-1];
  assign update = s1_record && accept;

  // READ WITH BYPASS
  // A record one cycle ahead is still being written, so its result is forwarded.
  always_comb begin
    read_written = written[in_index];
    read_seq = seq[in_index];
    if (update && (s1_index == in_index)) begin
      read_written = 1'b1;
      read_seq = s1_seq;
    end else if (s1_clear && (s1_slot == in_slot)) begin
      read_written = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_cmd <= in_cmd;
    s1_code <= in_code;
    s1_slot <= in_slot;
    s1_line <= in_line;
    s1_seq <= in_seq;
    s1_entry <= in_entry;
    s1_written <= read_written;
    s1_stored_seq <= read_seq;
  end

  // TABLE WRITE
  // Written bits are reset so that a slot that was never cleared still reads as zero lines.
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (!rst_sync_n) begin
        written[row] <= 1'b0;
      end else if (update && (s1_index == INDEX_W'(row))) begin
        written[row] <= 1'b1;
      end else if (s1_clear && (s1_slot == SLOT_W'(row / 16))) begin
        written[row] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (update && (s1_index == INDEX_W'(row))) begin
        code[row] <= s1_code;
        seq[row] <= s1_seq;
      end
    end
  end

  // DECISION
  assign decide_valid = s1_valid;
  assign decide_entry = s1_entry;
  assign decide_fence = s1_cmd && (s1_code[0] == CMD_FENCE[0]);
  assign decide_write = !s1_cmd && accept && (s1_code != CODE_ZERO[2:0]);
  assign decide_long = s1_code >= CODE_DELTA4[2:0];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stale <= 1'b0;
    end else begin
      stale <= s1_record && !accept;
    end
  end

  // DRAIN LOOKUP
  assign look_code = written[{look_slot, look_line}] ? code[{look_slot, look_line}] : CODE_ZERO[2:0];

endmodule
