// Parser stand-in for the top testbench: page events and counter pulses from the bench.
module dmr_parser
  import dmr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [255:0]          in_data,
  input  logic                  in_last,
  output logic [LANES-1:0]      rec_valid,
  output logic [REC_DATA_W-1:0] rec_data,
  output logic [LINE_W-1:0]     rec_line,
  output logic [SLOT_W-1:0]     rec_slot,
  output logic [SEQ_W-1:0]      rec_seq,
  output logic                  rec_cmd_valid,
  output logic                  rec_cmd_code,
  output logic [2:0]            rec_cmd_slot,
  input  logic [LANES-1:0]      rec_credit,
  output logic                  pg_close_valid,
  output logic [SLOT_W-1:0]     pg_close_slot,
  output logic [PAGE_W-1:0]     pg_close_page,
  output logic [LINES-1:0]      pg_close_mask,
  input  logic                  pg_free_valid,
  input  logic [SLOT_W-1:0]     pg_free_slot,
  input  logic                  csr_flush,
  input  logic [15:0]           csr_idle_limit,
  output logic                  csr_frame,
  output logic                  csr_frame_stale,
  output logic                  csr_frame_malformed,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);
  assign in_ready = 1'b0;
  assign rec_valid = '0;
  assign rec_data = '0;
  assign rec_line = '0;
  assign rec_slot = '0;
  assign rec_seq = '0;
  assign rec_cmd_valid = 1'b0;
  assign rec_cmd_code = 1'b0;
  assign rec_cmd_slot = 3'd0;
  assign scan_out = '0;
  assign pg_close_valid = stub_pkg::close_valid;
  assign pg_close_slot = stub_pkg::close_slot;
  assign pg_close_page = stub_pkg::close_page;
  assign pg_close_mask = stub_pkg::close_mask;
  assign csr_frame = stub_pkg::frame_pulse;
  assign csr_frame_stale = stub_pkg::stale_pulse;
  assign csr_frame_malformed = stub_pkg::malformed_pulse;
  always @(posedge clk) begin
    if (rst_n && csr_flush) stub_pkg::flush_count++;
    if (rst_n && pg_free_valid) begin
      stub_pkg::free_count++;
      stub_pkg::free_slots.push_back(pg_free_slot);
      stub_pkg::free_log.push_back(pg_free_slot);
    end
    stub_pkg::idle_limit_seen = csr_idle_limit;
  end
endmodule
