// Two-stage record extraction (8-byte then 1-byte steps) and header decode.
module dmr_parser_extract
  import dmr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  hold,

  // LOOP STEP
  input  logic [1023:0]         window_data,
  input  logic [4:0]            pointer,
  input  logic                  take_record,
  input  logic                  record_last,
  input  logic                  take_header,
  input  logic [6:0]            header_offset,
  input  logic [2:0]            header_beat,
  input  logic                  abort,

  // RECORD REGISTER
  output logic                  record_valid,
  output logic                  record_frame_last,
  output logic [REC_DATA_W-1:0] record_data,
  output logic                  header_valid,
  output logic [LINES-1:0]      header_mask,
  output logic [PAGE_W-1:0]     header_page,
  output logic [SEQ_W-1:0]      header_seq,
  output logic [PAGE_W-1:0]     incoming_page,
  output logic [SEQ_W-1:0]      incoming_seq,
  output logic                  abort_valid,
  output logic [6:0]            frame_count,
  output logic                  busy
);

  localparam int STAGE1_BYTES = 88;
  localparam int STAGE2_BYTES = 73;
  localparam int HEADER_AT [7] = '{0, 1, 9, 17, 25, 41, 65};  // bytes after the pointer, by offset

  // STAGE 1: 8-BYTE STEPS
  logic                       a_record;
  logic                       a_last;
  logic                       a_header;
  logic                       a_abort;
  logic [6:0]                 a_offset;
  logic [2:0]                 a_low;
  logic [6:0]                 a_field_offset;  // copies for the header fields
  logic [7:0]                 a_field_low;     // one-hot
  logic [8*STAGE1_BYTES-1:0]  a_bytes;
  logic [SEQ_W-1:0]           a_seq [7];       // header sequence at each offset
  logic [8*STAGE1_BYTES-1:0]  stage1;
  logic [SEQ_W-1:0]           seq_at [7];
  logic                       a_beat;          // header at a beat start, from a_beat_header
  logic [127:0]               a_beat_header;
  logic [127:0]               beat_header;

  // The sequence of a header at each offset takes its byte step here, where
  // the pointer is early, so that it reaches the slot table's serial compares
  // early in the next cycle.
  always_comb begin
    for (int i = 0; i < STAGE1_BYTES; i++) begin
      stage1[8*i +: 8] = window_data[8*(8*int'(pointer[4:3]) + i) +: 8];
    end
    for (int k = 0; k < 7; k++) begin
      seq_at[k] = stage1[8*(HEADER_AT[k] + 14 + int'(pointer[2:0])) +: SEQ_W];
    end
    beat_header = '0;
    for (int b = 1; b < 4; b++) begin
      beat_header |= window_data[256*b +: 128] & {128{header_beat[b-1]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      a_record <= 1'b0;
      a_header <= 1'b0;
      a_abort <= 1'b0;
    end else if (!hold) begin
      a_record <= take_record;
      a_header <= take_header;
      a_abort <= abort;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && (take_record || take_header)) begin
      a_last <= record_last;
      a_offset <= header_offset;
      a_low <= pointer[2:0];
      a_field_offset <= header_offset;
      a_field_low <= 8'd1 << pointer[2:0];
      a_bytes <= stage1;
      a_seq <= seq_at;
      a_beat <= |header_beat;
      a_beat_header <= beat_header;
    end
  end

  // STAGE 2: 1-BYTE STEPS AND HEADER MASK
  logic [8*STAGE2_BYTES-1:0] stage2;
  logic [LINES-1:0]          header_line_mask;

  always_comb begin
    for (int i = 0; i < STAGE2_BYTES; i++) begin
      stage2[8*i +: 8] = a_bytes[8*(int'(a_low) + i) +: 8];
    end
    header_line_mask = '0;
    header_line_mask |= stage2[8*0 +: 64] & {64{a_offset[0]}};
    header_line_mask |= stage2[8*1 +: 64] & {64{a_offset[1]}};
    header_line_mask |= stage2[8*9 +: 64] & {64{a_offset[2]}};
    header_line_mask |= stage2[8*17 +: 64] & {64{a_offset[3]}};
    header_line_mask |= stage2[8*25 +: 64] & {64{a_offset[4]}};
    header_line_mask |= stage2[8*41 +: 64] & {64{a_offset[5]}};
    header_line_mask |= stage2[8*65 +: 64] & {64{a_offset[6]}};
    if (a_beat) begin
      header_line_mask = a_beat_header[0 +: 64];
    end
  end

  // HEADER FIELDS
  // Page and sequence take their own selects, with their own copies of the
  // select registers, so that they reach the slot table's compares early in
  // the cycle.
  logic [103:0] page_window;

  always_comb begin
    page_window = '0;
    incoming_seq = '0;
    for (int k = 0; k < 7; k++) begin
      page_window |= a_bytes[8*(HEADER_AT[k] + 8) +: 104] & {104{a_field_offset[k]}};
      incoming_seq |= a_seq[k] & {SEQ_W{a_field_offset[k]}};
    end
    incoming_page = '0;
    for (int l = 0; l < 8; l++) begin
      incoming_page |= page_window[8*l +: PAGE_W] & {PAGE_W{a_field_low[l]}};
    end
    if (a_beat) begin
      incoming_page = a_beat_header[64 +: PAGE_W];
      incoming_seq = a_beat_header[112 +: SEQ_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      record_valid <= 1'b0;
      header_valid <= 1'b0;
      abort_valid <= 1'b0;
    end else if (!hold) begin
      record_valid <= a_record;
      header_valid <= a_header;
      abort_valid <= a_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && a_record) begin
      record_frame_last <= a_last;
      record_data <= stage2[0 +: REC_DATA_W];
    end
    if (!hold && a_header) begin
      header_mask <= header_line_mask;
      header_page <= incoming_page;
      header_seq <= incoming_seq;
    end
  end

  assign busy = a_record || a_header || a_abort || record_valid || header_valid || abort_valid;

  // RECORD COUNT FOR THE LOOP
  // Counted over two cycles, bytes first. The loop takes its first four
  // records from the saturated counts and needs this exact count from the
  // fifth record on.
  logic [3:0] byte_ones [8];
  logic [6:0] mask_ones;

  always_ff @(posedge clk) begin
    if (header_valid) begin
      for (int b = 0; b < 8; b++) begin
        logic [3:0] ones;
        ones = 4'd0;
        for (int k = 0; k < 8; k++) begin
          ones = ones + {3'd0, header_mask[8*b + k]};
        end
        byte_ones[b] <= ones;
      end
    end
  end

  always_comb begin
    mask_ones = 7'd0;
    for (int b = 0; b < 8; b++) begin
      mask_ones = mask_ones + {3'd0, byte_ones[b]};
    end
  end

  always_ff @(posedge clk) begin
    frame_count <= mask_ones;
  end

endmodule
