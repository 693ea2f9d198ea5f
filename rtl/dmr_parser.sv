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
  output logic                  rec_cmd_valid,
  output logic                  rec_cmd_code,
  output logic [SLOT_W-1:0]     rec_cmd_slot,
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

  // RESET
  logic rst_sync_n;

  dmr_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  // INGRESS FIFO
  logic         fetch_enable;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         fifo_empty;

  dmr_parser_fifo u_fifo (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_last      (in_last),
    .fetch_enable (fetch_enable),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .empty        (fifo_empty)
  );

  // PREFETCH AND WINDOW
  logic          hold;
  logic [1:0]    pop;
  logic [2:0]    window_beats;
  logic [3:0]    window_last;
  logic [1023:0] window_data;
  logic [299:0]  window_inner;
  logic [83:0]   window_tail;
  logic [83:0]   window_head;
  logic [191:0]  head_class;
  logic          window_empty;

  dmr_parser_window u_window (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .fetch_enable (fetch_enable),
    .hold         (hold),
    .pop          (pop),
    .beats        (window_beats),
    .window_last  (window_last),
    .window_data  (window_data),
    .window_inner (window_inner),
    .window_tail  (window_tail),
    .window_head  (window_head),
    .head_class   (head_class),
    .empty        (window_empty)
  );

  // BOUNDARY LOOP
  logic [6:0] frame_count;
  logic [4:0] pointer;
  logic       take_record;
  logic       record_last;
  logic       take_header;
  logic [6:0] header_offset;
  logic [2:0] header_beat;
  logic       abort;

  dmr_parser_loop u_loop (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .hold          (hold),
    .beats         (window_beats),
    .window_last   (window_last),
    .window_inner  (window_inner),
    .window_tail   (window_tail),
    .window_head   (window_head),
    .head_class    (head_class),
    .pop           (pop),
    .frame_count   (frame_count),
    .pointer       (pointer),
    .take_record   (take_record),
    .record_last   (record_last),
    .take_header   (take_header),
    .header_offset (header_offset),
    .header_beat   (header_beat),
    .abort         (abort)
  );

  // EXTRACTION
  logic                  record_valid;
  logic                  record_frame_last;
  logic [REC_DATA_W-1:0] record_data;
  logic                  header_valid;
  logic [LINES-1:0]      header_mask;
  logic [PAGE_W-1:0]     header_page;
  logic [SEQ_W-1:0]      header_seq;
  logic [PAGE_W-1:0]     incoming_page;
  logic [SEQ_W-1:0]      incoming_seq;
  logic                  abort_valid;
  logic                  extract_busy;

  dmr_parser_extract u_extract (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .hold              (hold),
    .window_data       (window_data),
    .pointer           (pointer),
    .take_record       (take_record),
    .record_last       (record_last),
    .take_header       (take_header),
    .header_offset     (header_offset),
    .header_beat       (header_beat),
    .abort             (abort),
    .record_valid      (record_valid),
    .record_frame_last (record_frame_last),
    .record_data       (record_data),
    .header_valid      (header_valid),
    .header_mask       (header_mask),
    .header_page       (header_page),
    .header_seq        (header_seq),
    .incoming_page     (incoming_page),
    .incoming_seq      (incoming_seq),
    .abort_valid       (abort_valid),
    .frame_count       (frame_count),
    .busy              (extract_busy)
  );

  // CONTROL INPUTS
  // These arrive late across the partition edge and feed the slot table's
  // close and free logic, so they are registered first.
  logic              flush_q;
  logic [15:0]       idle_limit_q;
  logic              free_valid_q;
  logic [SLOT_W-1:0] free_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flush_q <= 1'b0;
      idle_limit_q <= 16'd64;
      free_valid_q <= 1'b0;
    end else begin
      flush_q <= csr_flush;
      idle_limit_q <= csr_idle_limit;
      free_valid_q <= pg_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_slot_q <= pg_free_slot;
  end

  // SLOT TABLE
  logic              header_block;
  logic              header_enter;
  logic              record_sent;
  logic [LINE_W-1:0] record_line;
  logic              frame_end;
  logic              context_ready;
  logic [SLOT_W-1:0] context_slot;
  logic [SEQ_W-1:0]  context_seq;
  logic              context_drop;
  logic              frame_active;
  logic              match_busy;
  logic              clear_request;
  logic [SLOT_W-1:0] clear_slot;
  logic              clear_grant;
  logic              fence_request;
  logic [SLOT_W-1:0] fence_slot;
  logic              fence_grant;
  logic              advance;
  logic              idle;

  // A cycle is idle when no beat is offered and nothing is held from the FIFO to the slot match.
  assign idle = !in_valid && fifo_empty && window_empty && !extract_busy && !frame_active && !match_busy;

  dmr_parser_slots u_slots (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .header_pending  (header_valid),
    .header_enter    (header_enter),
    .header_page     (header_page),
    .header_seq      (header_seq),
    .header_abort    (abort_valid),
    .header_block    (header_block),
    .hold            (hold),
    .incoming_page   (incoming_page),
    .incoming_seq    (incoming_seq),
    .record_pending  (record_valid),
    .record_line     (record_line),
    .record_sent     (record_sent),
    .frame_end       (frame_end),
    .context_ready   (context_ready),
    .context_slot    (context_slot),
    .context_seq     (context_seq),
    .context_drop    (context_drop),
    .frame_active    (frame_active),
    .match_busy      (match_busy),
    .clear_request   (clear_request),
    .clear_slot      (clear_slot),
    .clear_grant     (clear_grant),
    .fence_request   (fence_request),
    .fence_slot      (fence_slot),
    .fence_grant     (fence_grant),
    .pg_close_valid  (pg_close_valid),
    .pg_close_slot   (pg_close_slot),
    .pg_close_page   (pg_close_page),
    .pg_close_mask   (pg_close_mask),
    .pg_free_valid   (free_valid_q),
    .pg_free_slot    (free_slot_q),
    .flush           (flush_q),
    .idle_limit      (idle_limit_q),
    .idle            (idle),
    .frame_accepted  (csr_frame),
    .frame_stale     (csr_frame_stale)
  );

  // DISPATCH
  dmr_parser_dispatch u_dispatch (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .record_valid      (record_valid),
    .record_frame_last (record_frame_last),
    .record_data       (record_data),
    .header_valid      (header_valid),
    .header_mask       (header_mask),
    .abort_valid       (abort_valid),
    .header_block      (header_block),
    .context_ready     (context_ready),
    .context_slot      (context_slot),
    .context_seq       (context_seq),
    .context_drop      (context_drop),
    .clear_request     (clear_request),
    .clear_slot        (clear_slot),
    .fence_request     (fence_request),
    .fence_slot        (fence_slot),
    .clear_grant       (clear_grant),
    .fence_grant       (fence_grant),
    .advance           (advance),
    .record_sent       (record_sent),
    .record_line       (record_line),
    .header_enter      (header_enter),
    .frame_end         (frame_end),
    .malformed         (csr_frame_malformed),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_line          (rec_line),
    .rec_slot          (rec_slot),
    .rec_seq           (rec_seq),
    .rec_cmd_valid     (rec_cmd_valid),
    .rec_cmd_code      (rec_cmd_code),
    .rec_cmd_slot      (rec_cmd_slot),
    .rec_credit        (rec_credit)
  );

  assign hold = !advance;

  // SCAN
  assign scan_out = '0;

endmodule
