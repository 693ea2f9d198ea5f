// Line assignment, lane credits and the record bus flops at the partition edge.
module dmr_parser_dispatch
  import dmr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,

  // RECORD REGISTER
  input  logic                  record_valid,
  input  logic                  record_frame_last,
  input  logic [REC_DATA_W-1:0] record_data,
  input  logic                  header_valid,
  input  logic [LINES-1:0]      header_mask,
  input  logic                  abort_valid,

  // SLOT TABLE
  input  logic                  header_block,
  input  logic                  context_ready,
  input  logic [SLOT_W-1:0]     context_slot,
  input  logic [SEQ_W-1:0]      context_seq,
  input  logic                  context_drop,
  input  logic                  clear_request,
  input  logic [SLOT_W-1:0]     clear_slot,
  input  logic                  fence_request,
  input  logic [SLOT_W-1:0]     fence_slot,
  output logic                  clear_grant,
  output logic                  fence_grant,
  output logic                  advance,
  output logic                  record_sent,
  output logic [LINE_W-1:0]     record_line,
  output logic                  header_enter,
  output logic                  frame_end,
  output logic                  malformed,

  // RECORD BUS
  output logic [LANES-1:0]      rec_valid,
  output logic [REC_DATA_W-1:0] rec_data,
  output logic [LINE_W-1:0]     rec_line,
  output logic [SLOT_W-1:0]     rec_slot,
  output logic [SEQ_W-1:0]      rec_seq,
  output logic                  rec_cmd,
  input  logic [LANES-1:0]      rec_credit
);

  function automatic logic [LINE_W-1:0] lowest_line(input logic [LINES-1:0] lines);
    logic [LINE_W-1:0] index;
    index = '0;
    for (int i = LINES - 1; i >= 0; i--) begin
      if (lines[i]) begin
        index = LINE_W'(i);
      end
    end
    return index;
  endfunction

  // LINE OF THE NEXT RECORD
  logic [LINES-1:0]  remaining;
  logic [LINES-1:0]  remaining_after;
  logic [LINE_W-1:0] next_line;

  assign remaining_after = remaining & ~(LINES'(1) << next_line);
  assign record_line = next_line;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      remaining <= '0;
      next_line <= '0;
    end else if (advance && header_valid) begin
      remaining <= header_mask;
      next_line <= lowest_line(header_mask);
    end else if (advance && record_valid) begin
      remaining <= remaining_after;
      next_line <= lowest_line(remaining_after);
    end
  end

  // CREDITS
  logic [3:0]       credit [LANES];
  logic [LANES-1:0] credit_return;
  logic [LANES-1:0] credit_ok;
  logic [LANES-1:0] spend;
  logic [1:0]       lane;
  logic             command;
  logic             record_ok;
  logic             header_ok;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      credit_ok[l] = (credit[l] != 4'd0);
    end
  end

  assign lane = next_line[1:0];
  assign clear_grant = clear_request && (&credit_ok);
  assign fence_grant = fence_request && !clear_request && (&credit_ok);
  assign command = clear_grant || fence_grant;

  always_comb begin
    record_ok = !record_valid || (context_ready && (context_drop || (credit_ok[lane] && !command)));
    header_ok = !header_valid || !header_block;
    advance = record_ok && header_ok;
    record_sent = record_valid && advance && !context_drop;
    header_enter = header_valid && advance;
    frame_end = advance && ((record_valid && record_frame_last) || (abort_valid && !header_valid));
    for (int l = 0; l < LANES; l++) begin
      spend[l] = command || (record_sent && (lane == 2'(l)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit_return <= '0;
      for (int l = 0; l < LANES; l++) begin
        credit[l] <= 4'(LANE_QUEUE);
      end
    end else begin
      credit_return <= rec_credit;
      for (int l = 0; l < LANES; l++) begin
        credit[l] <= credit[l] - {3'd0, spend[l]} + {3'd0, credit_return[l]};
      end
    end
  end

  // RECORD BUS FLOPS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rec_valid <= '0;
      rec_cmd <= 1'b0;
      rec_line <= '0;
      rec_slot <= '0;
      rec_seq <= '0;
      malformed <= 1'b0;
    end else begin
      malformed <= advance && abort_valid;
      if (command) begin
        rec_valid <= '1;
        rec_cmd <= 1'b1;
        rec_slot <= clear_grant ? clear_slot : fence_slot;
      end else if (record_sent) begin
        rec_valid <= LANES'(1) << lane;
        rec_cmd <= 1'b0;
        rec_line <= next_line;
        rec_slot <= context_slot;
        rec_seq <= context_seq;
      end else begin
        rec_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command) begin
      rec_data[7:0] <= clear_grant ? CMD_CLEAR : CMD_FENCE;
    end else if (record_sent) begin
      rec_data[7:0] <= record_data[7:0];
    end
    if (record_sent) begin
      rec_data[REC_DATA_W-1:8] <= record_data[REC_DATA_W-1:8];
    end
  end

endmodule
