// Response buffer for one lane's drain port, one line for each drain credit.
module dmr_top_response
  import dmr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  // DRAIN RESPONSE
  input  logic         dr_rvalid,
  input  logic         dr_rzero,
  input  logic [255:0] dr_rdata,
  output logic         dr_credit,     // entry free, to the lane
  output logic         request_return,

  // HEAD
  output logic         head_valid,
  output logic [511:0] head_line,    // zero for a zero response
  input  logic         pop
);

  localparam int DEPTH = DRAIN_CREDITS;

  logic [2:0]   write_index;
  logic [2:0]   count;
  logic         second_half;          // first data beat taken
  logic [DEPTH-1:0] read_select [8];  // one-hot read index, one copy for each 64-bit group
  logic [DEPTH-1:0] write_low;
  logic [DEPTH-1:0] write_high;
  logic [DEPTH-1:0] gclk_low;
  logic [DEPTH-1:0] gclk_high;
  logic [511:0] entry_line [DEPTH];
  logic         entry_done;

  // INPUT
  // The lane's response flops drive the entries straight, up to 300 um of
  // wire, so a line is taken in the cycle its last beat arrives. A zero
  // response is stored as a line of zeros, so the head select needs no zero
  // flags.
  logic         rvalid;
  logic         rzero;
  logic [255:0] rdata;

  assign rvalid = dr_rvalid;
  assign rzero = dr_rzero;
  assign rdata = dr_rdata & ~{256{dr_rzero}};

  assign entry_done = rzero | (rvalid & second_half);

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      count <= 3'd0;
      second_half <= 1'b0;
    end else begin
      if (entry_done) begin
        write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      end
      if (pop) begin
        count <= entry_done ? count : count - 3'd1;
      end else begin
        count <= entry_done ? count + 3'd1 : count;
      end
      if (rvalid) begin
        second_half <= ~second_half;
      end
    end
  end

  // CREDITS
  // A started response has left the lane's request queue. A popped entry
  // goes back to the lane, which sends a line only into a free entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_return <= 1'b0;
      dr_credit <= 1'b0;
    end else begin
      request_return <= rzero | (rvalid & !second_half);
      dr_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (!rst_n) begin
        read_select[g] <= DEPTH'(1);
      end else if (pop) begin
        read_select[g] <= {read_select[g][DEPTH-2:0], read_select[g][DEPTH-1]};
      end
    end
  end

  // LINE STORAGE
  // The entry at the write index is free whenever the buffer is not full, so
  // its clock runs from flop state alone and it takes the drain data pins
  // every cycle until the beat arrives. The lane sends only into a free
  // entry, so a full buffer never receives.
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      write_low[k] = write_index == 3'(k) && !second_half && count != 3'(DEPTH);
      write_high[k] = write_index == 3'(k) && (second_half || rzero);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [255:0] line_low;
    logic [255:0] line_high;

    dmr_clock_gate u_gate_low (
      .clk       (clk),
      .enable    (write_low[k]),
      .scan_mode (scan_mode),
      .gclk      (gclk_low[k])
    );

    dmr_clock_gate u_gate_high (
      .clk       (clk),
      .enable    (write_high[k]),
      .scan_mode (scan_mode),
      .gclk      (gclk_high[k])
    );

    always_ff @(posedge gclk_low[k]) begin
      line_low <= rdata;
    end

    always_ff @(posedge gclk_high[k]) begin
      line_high <= rdata;
    end

    assign entry_line[k] = {line_high, line_low};
  end

  // HEAD SELECT
  assign head_valid = count != 3'd0;

  always_comb begin
    head_line = '0;
    for (int k = 0; k < DEPTH; k++) begin
      for (int g = 0; g < 8; g++) begin
        head_line[g*64 +: 64] = head_line[g*64 +: 64] | (entry_line[k][g*64 +: 64] & {64{read_select[g][k]}});
      end
    end
  end

endmodule
