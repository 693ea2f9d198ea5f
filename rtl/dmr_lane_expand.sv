// Expands a stored record into the two 32-byte beats of its line.
module dmr_lane_expand (
  input  logic [7:0]   delta1,          // code selects per word, repeat when none is set
  input  logic [7:0]   delta2,
  input  logic [7:0]   delta4,
  input  logic [7:0]   raw,
  input  logic [255:0] row_first,       // payload bytes 0..31
  input  logic [255:0] row_second,      // payload bytes 32..63
  output logic [255:0] beat_first,
  output logic [255:0] beat_second
);

  logic [511:0] payload;
  logic [63:0]  base;
  logic [63:0]  delta_byte [8];
  logic [63:0]  delta_half [8];
  logic [63:0]  delta_word [8];
  logic [63:0]  delta [8];
  logic [63:0]  word [8];

  assign payload = {row_second, row_first};
  assign base = payload[63:0];

  // DELTAS AND ADDERS
  for (genvar i = 0; i < 8; i++) begin : g_word
    assign delta_byte[i] = {{56{payload[64 + 8*i + 7]}}, payload[64 + 8*i +: 8]};
    assign delta_half[i] = {{48{payload[64 + 16*i + 15]}}, payload[64 + 16*i +: 16]};
    assign delta_word[i] = {{32{payload[64 + 32*i + 31]}}, payload[64 + 32*i +: 32]};
    assign delta[i] = ({64{delta1[i]}} & delta_byte[i]) | ({64{delta2[i]}} & delta_half[i]) | ({64{delta4[i]}} & delta_word[i]);

    assign word[i] = raw[i] ? payload[64*i +: 64] : base + delta[i];
  end

  assign beat_first = {word[3], word[2], word[1], word[0]};
  assign beat_second = {word[7], word[6], word[5], word[4]};

endmodule
