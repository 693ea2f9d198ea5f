// Parser partition: beat FIFO, record extraction, slot table and dispatch.
module dmr_parser
  import dmr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // INGRESS
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [255:0]          in_data,
  input  logic                  in_last,

  // RECORD BUS
  output logic [LANES-1:0]      rec_valid,
  output logic [REC_DATA_W-1:0] rec_data,
  output logic [LINE_W-1:0]     rec_line,
  output logic [SLOT_W-1:0]     rec_slot,
  output logic [SEQ_W-1:0]      rec_seq,
  output logic                  rec_cmd,
  input  logic [LANES-1:0]      rec_credit,

  // PAGE EVENTS
  output logic                  pg_close_valid,
  output logic [SLOT_W-1:0]     pg_close_slot,
  output logic [PAGE_W-1:0]     pg_close_page,
  output logic [LINES-1:0]      pg_close_mask,
  input  logic                  pg_free_valid,
  input  logic [SLOT_W-1:0]     pg_free_slot,

  // CONTROL AND COUNTERS
  input  logic                  csr_flush,
  input  logic [15:0]           csr_idle_limit,
  output logic                  csr_frame,
  output logic                  csr_frame_stale,
  output logic                  csr_frame_malformed,

  // SCAN
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

endmodule
