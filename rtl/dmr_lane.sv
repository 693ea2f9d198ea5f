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
  input  logic                   rec_cmd,
  output logic                   rec_credit,

  // DRAIN PORT
  input  logic                   dr_req_valid,
  input  logic [SLOT_W-1:0]      dr_req_slot,
  input  logic [LANE_LINE_W-1:0] dr_req_line,
  output logic                   dr_rvalid,
  output logic                   dr_rzero,
  output logic [255:0]           dr_rdata,
  output logic                   dr_done_valid,
  output logic [SLOT_W-1:0]      dr_done_slot,

  // COUNTERS
  output logic                   csr_record_stale,

  // SCAN
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [5:0]             scan_in,
  output logic [5:0]             scan_out
);

endmodule
