// Cribyn-DMR receiver: parser, four lanes, drain and egress, AHB-Lite registers.
module cribyn_dmr
  import dmr_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // INGRESS
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,

  // EGRESS
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [511:0] eg_data,
  output logic [47:0]  eg_page,
  output logic [5:0]   eg_line,
  output logic [63:0]  eg_mask,
  output logic         eg_last,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // SCAN
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic fabric_rst_n;

  dmr_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  dmr_reset_sync u_fabric_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (fabric_rst_n)
  );

  // PARTITION INTERFACES
  logic [LANES-1:0]              rec_valid;
  logic [REC_DATA_W-1:0]         rec_data;
  logic [LINE_W-1:0]             rec_line;
  logic [SLOT_W-1:0]             rec_slot;
  logic [SEQ_W-1:0]              rec_seq;
  logic                          rec_cmd_valid;
  logic                          rec_cmd_code;
  logic [SLOT_W-1:0]             rec_cmd_slot;
  logic [LANES-1:0]              rec_credit;

  logic                          pg_close_valid;
  logic [SLOT_W-1:0]             pg_close_slot;
  logic [PAGE_W-1:0]             pg_close_page;
  logic [LINES-1:0]              pg_close_mask;
  logic                          pg_free_valid;
  logic [SLOT_W-1:0]             pg_free_slot;

  logic [LANES-1:0]              dr_req_valid;
  logic [LANES*SLOT_W-1:0]       dr_req_slot;
  logic [LANES*LANE_LINE_W-1:0]  dr_req_line;
  logic [LANES-1:0]              dr_credit;
  logic [LANES-1:0]              dr_rvalid;
  logic [LANES-1:0]              dr_rzero;
  logic [LANES*256-1:0]          dr_rdata;
  logic [LANES-1:0]              dr_done_valid;
  logic [LANES*SLOT_W-1:0]       dr_done_slot;

  logic                          csr_flush;
  logic                          csr_clear;
  logic [15:0]                   csr_idle_limit;
  logic                          csr_frame;
  logic                          csr_frame_stale;
  logic                          csr_frame_malformed;
  logic [LANES-1:0]              csr_record_stale;
  logic [LANES-1:0]              csr_record_write;

  // PARSER
  dmr_parser u_parser (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_last             (in_last),
    .rec_valid           (rec_valid),
    .rec_data            (rec_data),
    .rec_line            (rec_line),
    .rec_slot            (rec_slot),
    .rec_seq             (rec_seq),
    .rec_cmd_valid       (rec_cmd_valid),
    .rec_cmd_code        (rec_cmd_code),
    .rec_cmd_slot        (rec_cmd_slot),
    .rec_credit          (rec_credit),
    .pg_close_valid      (pg_close_valid),
    .pg_close_slot       (pg_close_slot),
    .pg_close_page       (pg_close_page),
    .pg_close_mask       (pg_close_mask),
    .pg_free_valid       (pg_free_valid),
    .pg_free_slot        (pg_free_slot),
    .csr_flush           (csr_flush),
    .csr_idle_limit      (csr_idle_limit),
    .csr_frame           (csr_frame),
    .csr_frame_stale     (csr_frame_stale),
    .csr_frame_malformed (csr_frame_malformed),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[27:24]),
    .scan_out            (scan_out[27:24])
  );

  // LANES
  dmr_lane u_lane0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .rec_valid        (rec_valid[0]),
    .rec_data         (rec_data),
    .rec_line         (rec_line),
    .rec_slot         (rec_slot),
    .rec_seq          (rec_seq),
    .rec_cmd_valid    (rec_cmd_valid),
    .rec_cmd_code     (rec_cmd_code),
    .rec_cmd_slot     (rec_cmd_slot),
    .rec_credit       (rec_credit[0]),
    .dr_req_valid     (dr_req_valid[0]),
    .dr_req_slot      (dr_req_slot[2:0]),
    .dr_req_line      (dr_req_line[3:0]),
    .dr_credit        (dr_credit[0]),
    .dr_rvalid        (dr_rvalid[0]),
    .dr_rzero         (dr_rzero[0]),
    .dr_rdata         (dr_rdata[255:0]),
    .dr_done_valid    (dr_done_valid[0]),
    .dr_done_slot     (dr_done_slot[2:0]),
    .csr_record_stale (csr_record_stale[0]),
    .csr_record_write (csr_record_write[0]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:0]),
    .scan_out         (scan_out[5:0])
  );

  dmr_lane u_lane1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .rec_valid        (rec_valid[1]),
    .rec_data         (rec_data),
    .rec_line         (rec_line),
    .rec_slot         (rec_slot),
    .rec_seq          (rec_seq),
    .rec_cmd_valid    (rec_cmd_valid),
    .rec_cmd_code     (rec_cmd_code),
    .rec_cmd_slot     (rec_cmd_slot),
    .rec_credit       (rec_credit[1]),
    .dr_req_valid     (dr_req_valid[1]),
    .dr_req_slot      (dr_req_slot[5:3]),
    .dr_req_line      (dr_req_line[7:4]),
    .dr_credit        (dr_credit[1]),
    .dr_rvalid        (dr_rvalid[1]),
    .dr_rzero         (dr_rzero[1]),
    .dr_rdata         (dr_rdata[511:256]),
    .dr_done_valid    (dr_done_valid[1]),
    .dr_done_slot     (dr_done_slot[5:3]),
    .csr_record_stale (csr_record_stale[1]),
    .csr_record_write (csr_record_write[1]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:6]),
    .scan_out         (scan_out[11:6])
  );

  dmr_lane u_lane2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .rec_valid        (rec_valid[2]),
    .rec_data         (rec_data),
    .rec_line         (rec_line),
    .rec_slot         (rec_slot),
    .rec_seq          (rec_seq),
    .rec_cmd_valid    (rec_cmd_valid),
    .rec_cmd_code     (rec_cmd_code),
    .rec_cmd_slot     (rec_cmd_slot),
    .rec_credit       (rec_credit[2]),
    .dr_req_valid     (dr_req_valid[2]),
    .dr_req_slot      (dr_req_slot[8:6]),
    .dr_req_line      (dr_req_line[11:8]),
    .dr_credit        (dr_credit[2]),
    .dr_rvalid        (dr_rvalid[2]),
    .dr_rzero         (dr_rzero[2]),
    .dr_rdata         (dr_rdata[767:512]),
    .dr_done_valid    (dr_done_valid[2]),
    .dr_done_slot     (dr_done_slot[8:6]),
    .csr_record_stale (csr_record_stale[2]),
    .csr_record_write (csr_record_write[2]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[17:12]),
    .scan_out         (scan_out[17:12])
  );

  dmr_lane u_lane3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .rec_valid        (rec_valid[3]),
    .rec_data         (rec_data),
    .rec_line         (rec_line),
    .rec_slot         (rec_slot),
    .rec_seq          (rec_seq),
    .rec_cmd_valid    (rec_cmd_valid),
    .rec_cmd_code     (rec_cmd_code),
    .rec_cmd_slot     (rec_cmd_slot),
    .rec_credit       (rec_credit[3]),
    .dr_req_valid     (dr_req_valid[3]),
    .dr_req_slot      (dr_req_slot[11:9]),
    .dr_req_line      (dr_req_line[15:12]),
    .dr_credit        (dr_credit[3]),
    .dr_rvalid        (dr_rvalid[3]),
    .dr_rzero         (dr_rzero[3]),
    .dr_rdata         (dr_rdata[1023:768]),
    .dr_done_valid    (dr_done_valid[3]),
    .dr_done_slot     (dr_done_slot[11:9]),
    .csr_record_stale (csr_record_stale[3]),
    .csr_record_write (csr_record_write[3]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:18]),
    .scan_out         (scan_out[23:18])
  );

  // DRAIN
  logic [LANES-1:0]  pop;
  logic [LANES-1:0]  request_return;
  logic              order_push;
  logic [LINE_W-1:0] order_line;
  logic [SLOT_W-1:0] order_slot;
  logic              order_last;
  logic [SLOT_W-1:0] lookup_slot;
  logic [PAGE_W-1:0] lookup_page;
  logic [LINES-1:0]  lookup_mask;

  dmr_top_drain u_drain (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pg_close_valid (pg_close_valid),
    .pg_close_slot  (pg_close_slot),
    .pg_close_page  (pg_close_page),
    .pg_close_mask  (pg_close_mask),
    .dr_done_valid  (dr_done_valid),
    .dr_done_slot   (dr_done_slot),
    .dr_req_valid   (dr_req_valid),
    .dr_req_slot    (dr_req_slot),
    .dr_req_line    (dr_req_line),
    .request_return (request_return),
    .line_left      (|pop),
    .order_push     (order_push),
    .order_line     (order_line),
    .order_slot     (order_slot),
    .order_last     (order_last),
    .lookup_slot    (lookup_slot),
    .lookup_page    (lookup_page),
    .lookup_mask    (lookup_mask)
  );

  // RESPONSE BUFFERS
  logic [LANES-1:0]     head_valid;
  logic [LANES*512-1:0] head_line;

  for (genvar i = 0; i < LANES; i++) begin : g_response
    dmr_top_response u_response (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_mode  (scan_mode),
      .dr_rvalid  (dr_rvalid[i]),
      .dr_rzero   (dr_rzero[i]),
      .dr_rdata   (dr_rdata[i*256 +: 256]),
      .dr_credit      (dr_credit[i]),
      .request_return (request_return[i]),
      .head_valid (head_valid[i]),
      .head_line  (head_line[i*512 +: 512]),
      .pop        (pop[i])
    );
  end

  // EGRESS
  logic line_out;
  logic page_out;

  dmr_top_egress u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .order_push    (order_push),
    .order_line    (order_line),
    .order_slot    (order_slot),
    .order_last    (order_last),
    .head_valid    (head_valid),
    .head_line     (head_line),
    .pop           (pop),
    .lookup_slot   (lookup_slot),
    .lookup_page   (lookup_page),
    .lookup_mask   (lookup_mask),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .eg_page       (eg_page),
    .eg_line       (eg_line),
    .eg_mask       (eg_mask),
    .eg_last       (eg_last),
    .pg_free_valid (pg_free_valid),
    .pg_free_slot  (pg_free_slot),
    .line_out      (line_out),
    .page_out      (page_out)
  );

  // COUNTERS
  logic [31:0] frames;
  logic [31:0] frames_stale;
  logic [31:0] frames_malformed;
  logic [31:0] records_stale;
  logic [31:0] lines_out;
  logic [31:0] pages_out;
  logic [31:0] ingress_stamp;
  logic [31:0] write_stamp;

  dmr_top_counters u_counters (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .frame            (csr_frame),
    .frame_stale      (csr_frame_stale),
    .frame_malformed  (csr_frame_malformed),
    .record_stale     (csr_record_stale),
    .line_out         (line_out),
    .page_out         (page_out),
    .clear            (csr_clear),
    .ingress          (in_valid && in_ready),
    .record_write     (csr_record_write),
    .frames           (frames),
    .frames_stale     (frames_stale),
    .frames_malformed (frames_malformed),
    .records_stale    (records_stale),
    .lines_out        (lines_out),
    .pages_out        (pages_out),
    .ingress_stamp    (ingress_stamp),
    .write_stamp      (write_stamp)
  );

  // REGISTERS AND CROSSING
  logic        request;
  logic [3:0]  hold_index;
  logic        hold_write;
  logic [15:0] hold_wdata;
  logic        acknowledge;
  logic [31:0] core_read_data;

  dmr_top_ahb u_ahb (
    .hclk           (hclk),
    .hrst_n         (fabric_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .core_reset_n   (core_rst_n),
    .request        (request),
    .hold_index     (hold_index),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .acknowledge    (acknowledge),
    .core_read_data (core_read_data)
  );

  dmr_top_csr u_csr (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .request          (request),
    .hold_index       (hold_index),
    .hold_write       (hold_write),
    .hold_wdata       (hold_wdata),
    .acknowledge      (acknowledge),
    .read_data        (core_read_data),
    .csr_flush        (csr_flush),
    .csr_clear        (csr_clear),
    .csr_idle_limit   (csr_idle_limit),
    .frames           (frames),
    .frames_stale     (frames_stale),
    .frames_malformed (frames_malformed),
    .records_stale    (records_stale),
    .lines_out        (lines_out),
    .pages_out        (pages_out),
    .ingress_stamp    (ingress_stamp),
    .write_stamp      (write_stamp)
  );

  // SCAN
  // The top's own chains are stitched after placement.
  assign scan_out[31:28] = 4'd0;

endmodule
