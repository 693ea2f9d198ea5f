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
  input  logic                  abort,

  // RECORD REGISTER
  output logic                  record_valid,
  output logic                  record_frame_last,
  output logic [REC_DATA_W-1:0] record_data,
  output logic                  header_valid,
  output logic [LINES-1:0]      header_mask,
  output logic [PAGE_W-1:0]     header_page,
  output logic [SEQ_W-1:0]      header_seq,
  output logic                  abort_valid,
  output logic [6:0]            frame_count,
  output logic                  busy
);

  localparam int STAGE1_BYTES = 88;
  localparam int STAGE2_BYTES = 81;

  // STAGE 1: 8-BYTE STEPS
  logic                       a_record;
  logic                       a_last;
  logic                       a_header;
  logic                       a_abort;
  logic [6:0]                 a_offset;
  logic [2:0]                 a_low;
  logic [8*STAGE1_BYTES-1:0]  a_bytes;
  logic [8*STAGE1_BYTES-1:0]  stage1;

  always_comb begin
    for (int i = 0; i < STAGE1_BYTES; i++) begin
      stage1[8*i +: 8] = window_data[8*(8*int'(pointer[4:3]) + i) +: 8];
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
      a_bytes <= stage1;
    end
  end

  // STAGE 2: 1-BYTE STEPS AND HEADER SELECT
  logic [8*STAGE2_BYTES-1:0] stage2;
  logic [127:0]              header;

  always_comb begin
    for (int i = 0; i < STAGE2_BYTES; i++) begin
      stage2[8*i +: 8] = a_bytes[8*(int'(a_low) + i) +: 8];
    end
    header = '0;
    header |= stage2[8*0 +: 128] & {128{a_offset[0]}};
    header |= stage2[8*1 +: 128] & {128{a_offset[1]}};
    header |= stage2[8*9 +: 128] & {128{a_offset[2]}};
    header |= stage2[8*17 +: 128] & {128{a_offset[3]}};
    header |= stage2[8*25 +: 128] & {128{a_offset[4]}};
    header |= stage2[8*41 +: 128] & {128{a_offset[5]}};
    header |= stage2[8*65 +: 128] & {128{a_offset[6]}};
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
      header_mask <= header[63:0];
      header_page <= header[111:64];
      header_seq <= header[121:112];
    end
  end

  assign busy = a_record || a_header || a_abort || record_valid || header_valid || abort_valid;

  // RECORD COUNT FOR THE LOOP
  logic [6:0] mask_ones;

  always_comb begin
    mask_ones = 7'd0;
    for (int i = 0; i < LINES; i++) begin
      mask_ones = mask_ones + {6'd0, header_mask[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      frame_count <= mask_ones;
    end
  end

endmodule
