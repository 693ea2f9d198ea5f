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
  logic [LANES-1:0] record_stale_q;
  logic             line_out_q;
  logic             page_out_q;
  logic             clear_q;
  logic [2:0]       record_stale_sum;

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
      record_stale_q <= record_stale;
      line_out_q <= line_out;
      page_out_q <= page_out;
      clear_q <= clear;
    end
  end

  always_comb begin
    record_stale_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      record_stale_sum = record_stale_sum + {2'b00, record_stale_q[l]};
    end
  end

  // COUNTERS
  // Every event is delayed by one register, and so is the clear, so an event
  // in the cycle of the clear still counts once after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= '0;
      frames_stale <= '0;
      frames_malformed <= '0;
      records_stale <= '0;
      lines_out <= '0;
      pages_out <= '0;
    end else if (clear_q) begin
      frames <= {31'd0, frame_q};
      frames_stale <= {31'd0, frame_stale_q};
      frames_malformed <= {31'd0, frame_malformed_q};
      records_stale <= {29'd0, record_stale_sum};
      lines_out <= {31'd0, line_out_q};
      pages_out <= {31'd0, page_out_q};
    end else begin
      if (frame_q) begin
        frames <= frames + 32'd1;
      end
      if (frame_stale_q) begin
        frames_stale <= frames_stale + 32'd1;
      end
      if (frame_malformed_q) begin
        frames_malformed <= frames_malformed + 32'd1;
      end
      if (record_stale_q != '0) begin
        records_stale <= records_stale + {29'd0, record_stale_sum};
      end
      if (line_out_q) begin
        lines_out <= lines_out + 32'd1;
      end
      if (page_out_q) begin
        pages_out <= pages_out + 32'd1;
      end
    end
  end

  // LATENCY STAMPS
  // Each stamp holds the cycle count at the edge of its last event, so the
  // difference of the two gives the ingress-to-write latency in edges.
  logic [31:0] cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
      ingress_stamp <= '0;
      write_stamp <= '0;
    end else begin
      cycle <= cycle + 32'd1;
      if (ingress) begin
        ingress_stamp <= cycle;
      end
      if (record_write != '0) begin
        write_stamp <= cycle;
      end
    end
  end

endmodule
