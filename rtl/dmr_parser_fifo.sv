// Ingress register and 64-beat FIFO over four two-port register files.
module dmr_parser_fifo (
  input  logic         clk,
  input  logic         rst_sync_n,

  // INGRESS
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,

  // READ SIDE
  input  logic         fetch_enable,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_last,
  output logic         empty
);

  logic         ready_q;
  logic         accept;
  logic         ingress_valid;
  logic [255:0] ingress_data;
  logic         ingress_last;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   count;
  logic [6:0]   count_next;
  logic         read_now;
  logic [63:0]  last_flags;

  assign in_ready = ready_q & rst_sync_n;
  assign accept = in_valid & in_ready;
  assign read_now = fetch_enable & (count != 7'd0);
  assign count_next = count + {6'd0, ingress_valid} - {6'd0, read_now};
  assign empty = !ingress_valid && (count == 7'd0) && !beat_valid;

  // INGRESS REGISTER
  always_ff @(posedge clk) begin
    if (accept) begin
      ingress_data <= in_data;
      ingress_last <= in_last;
    end
  end

  // POINTERS AND READY
  // Ready is a flop, so it is dropped while two beats of room remain: the beat in the ingress register and the one accepted in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q <= 1'b0;
      ingress_valid <= 1'b0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      count <= 7'd0;
      beat_valid <= 1'b0;
    end else begin
      ready_q <= ({1'b0, count_next} + {7'd0, accept}) <= 8'd62;
      ingress_valid <= accept;
      count <= count_next;
      beat_valid <= read_now;
      if (ingress_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  // LAST FLAGS
  always_ff @(posedge clk) begin
    if (ingress_valid) begin
      last_flags[write_pointer] <= ingress_last;
    end
    if (read_now) begin
      beat_last <= last_flags[read_pointer];
    end
  end

  // BEAT MEMORY
  for (genvar i = 0; i < 4; i++) begin : g_ram
    dmr_beat_ram u_ram (
      .clk           (clk),
      .read_enable   (read_now),
      .read_address  (read_pointer),
      .read_data     (beat_data[64*i +: 64]),
      .write_enable  (ingress_valid),
      .write_address (write_pointer),
      .write_data    (ingress_data[64*i +: 64])
    );
  end

endmodule
