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
  output logic                  rec_cmd_valid,
  output logic                  rec_cmd_code,
  output logic [SLOT_W-1:0]     rec_cmd_slot,
  input  logic [LANES-1:0]      rec_credit
);

  // FIRST SET LINE
  // The search runs in groups of eight lines. A line looks at the lines below
  // it in its own group and at the flags of the lower groups, so no path runs
  // along all 64 lines.
  function automatic logic [LINES-1:0] first_set(input logic [LINES-1:0] lines);
    logic [7:0]       group_any;
    logic [LINES-1:0] first;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |lines[8*g +: 8];
    end
    for (int i = 0; i < LINES; i++) begin
      logic [LINES-1:0] below;
      logic [7:0]       lower_groups;
      below = lines & ((LINES'(1) << i) - LINES'(1)) & (LINES'(8'hFF) << (8 * (i / 8)));
      lower_groups = group_any & ((8'd1 << (i / 8)) - 8'd1);
      first[i] = lines[i] && !(|below) && !(|lower_groups);
    end
    return first;
  endfunction

  function automatic logic [LINE_W-1:0] encode(input logic [LINES-1:0] onehot);
    logic [LINE_W-1:0] index;
    for (int b = 0; b < LINE_W; b++) begin
      logic [LINES-1:0] weight;
      for (int i = 0; i < LINES; i++) begin
        weight[i] = ((i >> b) & 1) == 1;
      end
      index[b] = |(onehot & weight);
    end
    return index;
  endfunction

  // LINE OF THE NEXT RECORD
  // The mask held here has the line of the next record already taken out.
  logic [LINES-1:0]  rest;
  logic [LINES-1:0]  rest_first;
  logic [LINES-1:0]  header_first;
  logic [LINE_W-1:0] next_line;

  assign rest_first = first_set(rest);
  assign header_first = first_set(header_mask);
  assign record_line = next_line;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rest <= '0;
      next_line <= '0;
    end else if (advance && header_valid) begin
      rest <= header_mask & ~header_first;
      next_line <= encode(header_first);
    end else if (advance && record_valid) begin
      rest <= rest & ~rest_first;
      next_line <= encode(rest_first);
    end
  end

  // CREDITS
  // A command takes one entry in every lane, and a record in the same cycle
  // one more in its own lane.
  logic [3:0]       credit [LANES];
  logic [LANES-1:0] credit_return;
  logic [LANES-1:0] credit_ok;
  logic [LANES-1:0] credit_spare;
  logic [1:0]       spend [LANES];
  logic [1:0]       lane;
  logic             command;
  logic             record_ok;
  logic             header_ok;
  logic             abort_ok;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      credit_ok[l] = (credit[l] != 4'd0);
      credit_spare[l] = (credit[l] > 4'd1);
    end
  end

  assign lane = next_line[1:0];
  // A command waits while a record in the register would take its lane's
  // last credit, so the record's check never waits on a late request.
  assign clear_grant = clear_request && (&credit_ok) && !(record_valid && !credit_spare[lane]);
  assign command = clear_grant || fence_grant;

  assign fence_grant = fence_request && !clear_request && (&credit_ok) && !(record_valid && !credit_spare[lane]);

  // A frame's first record can go with its slot's clear, which the lane
  // queues ahead of it.
  always_comb begin
    record_ok = !record_valid || (context_ready && (context_drop || credit_ok[lane]));
    header_ok = !header_valid || !header_block;
    // An abort waits until its frame's header has a slot, so the frame ends
    // after it has begun in the slot table.
    abort_ok = !(abort_valid && !header_valid) || context_ready;
    advance = record_ok && header_ok && abort_ok;
    record_sent = record_valid && advance && !context_drop;
    header_enter = header_valid && advance;
    frame_end = advance && ((record_valid && record_frame_last) || (abort_valid && !header_valid));
    for (int l = 0; l < LANES; l++) begin
      spend[l] = {1'b0, command} + {1'b0, record_sent && (lane == 2'(l))};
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
        credit[l] <= credit[l] - {2'd0, spend[l]} + {3'd0, credit_return[l]};
      end
    end
  end

  // RECORD BUS FLOPS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rec_valid <= '0;
      rec_line <= '0;
      rec_slot <= '0;
      rec_seq <= '0;
      rec_cmd_valid <= 1'b0;
      rec_cmd_code <= 1'b0;
      rec_cmd_slot <= '0;
      malformed <= 1'b0;
    end else begin
      malformed <= advance && abort_valid;
      rec_cmd_valid <= command;
      if (command) begin
        rec_cmd_code <= clear_grant ? CMD_CLEAR[0] : CMD_FENCE[0];
        rec_cmd_slot <= clear_grant ? clear_slot : fence_slot;
      end
      if (record_sent) begin
        rec_valid <= LANES'(1) << lane;
        rec_line <= next_line;
        rec_slot <= context_slot;
        rec_seq <= context_seq;
      end else begin
        rec_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_sent) begin
      rec_data <= record_data;
    end
  end

endmodule
