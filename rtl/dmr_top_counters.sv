// Event counters in the core domain, cleared together by a control pulse.
module dmr_top_counters
  import dmr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // EVENTS
  input  logic             frame,
  input  logic             frame_stale,
  input  logic             frame_malformed,
  input  logic [LANES-1:0] record_stale,
  input  logic             line_out,
  input  logic             page_out,
  input  logic             clear,
  input  logic             ingress,           // a beat transfers at this edge
  input  logic [LANES-1:0] record_write,      // a record's first row is written at this edge

  // VALUES
  output logic [31:0]      frames,
  output logic [31:0]      frames_stale,
  output logic [31:0]      frames_malformed,
  output logic [31:0]      records_stale,
  output logic [31:0]      lines_out,
  output logic [31:0]      pages_out,
  output logic [31:0]      ingress_stamp,
  output logic [31:0]      write_stamp
);

  // EVENT REGISTERS
  logic             frame_q;
  logic             frame_stale_q;
  logic             frame_malformed_q;
  logic             line_out_q;
  logic             page_out_q;
  logic             clear_q;
  logic [2:0]       record_stale_sum;
  logic [2:0]       record_stale_q;     // stale records of the four lanes in one cycle

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_q <= 1'b0;
      frame_stale_q <= 1'b0;
      frame_malformed_q <= 1'b0;
      record_stale_q <= '0;
      line_out_q <= 1'b0;
      page_out_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      frame_q <= frame;
      frame_stale_q <= frame_stale;
      frame_malformed_q <= frame_malformed;
      record_stale_q <= record_stale_sum;
      line_out_q <= line_out;
      page_out_q <= page_out;
      clear_q <= clear;
    end
  end

  always_comb begin
    record_stale_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      record_stale_sum = record_stale_sum + {2'b00, record_stale[l]};
    end
  end

  // COUNTERS
  // Every event is delayed by one register, and so is the clear, so an event
  // in the cycle of the clear still counts once after it.
  dmr_top_count u_frames (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_q),
    .increment ({2'd0, frame_q}),
    .value     (frames)
  );

  dmr_top_count u_frames_stale (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_q),
    .increment ({2'd0, frame_stale_q}),
    .value     (frames_stale)
  );

  dmr_top_count u_frames_malformed (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_q),
    .increment ({2'd0, frame_malformed_q}),
    .value     (frames_malformed)
  );

  dmr_top_count u_records_stale (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_q),
    .increment (record_stale_q),
    .value     (records_stale)
  );

  dmr_top_count u_lines_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_q),
    .increment ({2'd0, line_out_q}),
    .value     (lines_out)
  );

  dmr_top_count u_pages_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_q),
    .increment ({2'd0, page_out_q}),
    .value     (pages_out)
  );

  // LATENCY STAMPS
  // Each stamp holds the cycle count at the edge of its last event, so the
  // difference of the two gives the ingress-to-write latency in edges.
  logic [31:0] cycle;

  dmr_top_count u_cycle (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .increment (3'd1),
    .value     (cycle)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_stamp <= '0;
      write_stamp <= '0;
    end else begin
      if (ingress) begin
        ingress_stamp <= cycle;
      end
      if (record_write != '0) begin
        write_stamp <= cycle;
      end
    end
  end

endmodule
