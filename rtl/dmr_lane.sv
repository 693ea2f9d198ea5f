// Lane partition: sequence table, page buffer and drain expander.
module dmr_lane
  import dmr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // RECORD BUS
  input  logic                   rec_valid,
  input  logic [REC_DATA_W-1:0]  rec_data,
  input  logic [LINE_W-1:0]      rec_line,
  input  logic [SLOT_W-1:0]      rec_slot,
  input  logic [SEQ_W-1:0]       rec_seq,
  input  logic                   rec_cmd_valid,
  input  logic                   rec_cmd_code,
  input  logic [SLOT_W-1:0]      rec_cmd_slot,
  output logic                   rec_credit,

  // DRAIN PORT
  input  logic                   dr_req_valid,
  input  logic [SLOT_W-1:0]      dr_req_slot,
  input  logic [LANE_LINE_W-1:0] dr_req_line,
  input  logic                   dr_credit,
  output logic                   dr_rvalid,
  output logic                   dr_rzero,
  output logic [255:0]           dr_rdata,
  output logic                   dr_done_valid,
  output logic [SLOT_W-1:0]      dr_done_slot,

  // COUNTERS
  output logic                   csr_record_stale,
  output logic                   csr_record_write,

  // SCAN
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [5:0]             scan_in,
  output logic [5:0]             scan_out
);

  logic rst_sync_n;

  dmr_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  // INPUT REGISTERS
  // The low line bits name the lane and the code byte needs only its low bits, so the rest is not kept.
  logic                   in_record;
  logic [2:0]             in_code;
  logic [SLOT_W-1:0]      in_slot;
  logic [LANE_LINE_W-1:0] in_line;
  logic [SEQ_W-1:0]       in_seq;
  logic [511:0]           in_payload;
  logic                   in_command;
  logic                   in_command_code;
  logic [SLOT_W-1:0]      in_command_slot;
  logic                   request_valid;
  logic [SLOT_W-1:0]      request_slot;
  logic [LANE_LINE_W-1:0] request_line;
  logic                   response_credit;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      in_record <= 1'b0;
      in_command <= 1'b0;
      request_valid <= 1'b0;
      response_credit <= 1'b0;
    end else begin
      in_record <= rec_valid;
      in_command <= rec_cmd_valid;
      request_valid <= dr_req_valid;
      response_credit <= dr_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_code <= rec_data[2:0];
    in_slot <= rec_slot;
    in_line <= rec_line[LINE_W-1:LINE_W-LANE_LINE_W];
    in_seq <= rec_seq;
    in_payload <= rec_data[REC_DATA_W-1:8];
    in_command_code <= rec_cmd_code;
    in_command_slot <= rec_cmd_slot;
    request_slot <= dr_req_slot;
    request_line <= dr_req_line;
  end

  // RECORD QUEUE
  logic                   feed_valid;
  logic                   feed_cmd;
  logic [2:0]             feed_code;
  logic [SLOT_W-1:0]      feed_slot;
  logic [LANE_LINE_W-1:0] feed_line;
  logic [SEQ_W-1:0]       feed_seq;
  logic [2:0]             feed_entry;
  logic                   decide_valid;
  logic [2:0]             decide_entry;
  logic                   decide_fence;
  logic                   decide_write;
  logic                   decide_long;
  logic                   fill_valid;
  logic [7:0]             fill_address;
  logic [255:0]           fill_data;

  dmr_lane_queue u_queue (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .in_record       (in_record),
    .in_code         (in_code),
    .in_slot         (in_slot),
    .in_line         (in_line),
    .in_seq          (in_seq),
    .in_payload      (in_payload),
    .in_command      (in_command),
    .in_command_code (in_command_code),
    .in_command_slot (in_command_slot),
    .feed_valid      (feed_valid),
    .feed_cmd        (feed_cmd),
    .feed_code       (feed_code),
    .feed_slot       (feed_slot),
    .feed_line       (feed_line),
    .feed_seq        (feed_seq),
    .feed_entry      (feed_entry),
    .decide_valid    (decide_valid),
    .decide_entry    (decide_entry),
    .decide_fence    (decide_fence),
    .decide_write    (decide_write),
    .decide_long     (decide_long),
    .fill_valid      (fill_valid),
    .fill_address    (fill_address),
    .fill_data       (fill_data),
    .credit          (rec_credit),
    .done_valid      (dr_done_valid),
    .done_slot       (dr_done_slot)
  );

  // SEQUENCE TABLE
  logic [2:0] request_code;

  dmr_lane_seqtab u_seqtab (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .in_valid     (feed_valid),
    .in_cmd       (feed_cmd),
    .in_code      (feed_code),
    .in_slot      (feed_slot),
    .in_line      (feed_line),
    .in_seq       (feed_seq),
    .in_entry     (feed_entry),
    .decide_valid (decide_valid),
    .decide_entry (decide_entry),
    .decide_fence (decide_fence),
    .decide_write (decide_write),
    .decide_long  (decide_long),
    .look_slot    (request_slot),
    .look_line    (request_line),
    .look_code    (request_code),
    .stale        (csr_record_stale)
  );

  // PAGE BUFFER
  logic         read_request;
  logic [7:0]   read_address;
  logic         read_grant;
  logic         row_valid;
  logic [255:0] row_data;

  dmr_lane_arbiter u_arbiter (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .fill_valid   (fill_valid),
    .fill_address (fill_address),
    .fill_data    (fill_data),
    .read_request (read_request),
    .read_address (read_address),
    .read_grant   (read_grant),
    .row_valid    (row_valid),
    .row_data     (row_data)
  );

  // WRITE EVENT
  // Pulses with the port register that writes a record's first row, so the
  // top sees it at the edge of the SRAM write.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      csr_record_write <= 1'b0;
    end else begin
      csr_record_write <= fill_valid && !fill_address[0];
    end
  end

  // DRAIN
  dmr_lane_drain u_drain (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .request_valid   (request_valid),
    .request_slot    (request_slot),
    .request_line    (request_line),
    .request_code    (request_code),
    .response_credit (response_credit),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_grant      (read_grant),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .dr_rvalid       (dr_rvalid),
    .dr_rzero        (dr_rzero),
    .dr_rdata        (dr_rdata)
  );

  // SCAN
  assign scan_out = '0;

endmodule
