// Saturated set-bit counts of the eight-byte line masks that could start in a beat.
module dmr_parser_maskcount (
  input  logic [255:0] data,
  output logic [74:0]  inner,   // mask at byte p = 0..24, counts 0 to 4 (4 = four or more)
  output logic [20:0]  tail,    // bytes p..31 for p = 25..31
  output logic [20:0]  head     // bytes 0..j for j = 0..6
);

  function automatic logic [2:0] add_saturated(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum > 4'd4) ? 3'd4 : sum[2:0];
  endfunction

  logic [2:0] single [32];
  logic [2:0] pair [31];
  logic [2:0] quad [29];

  // BYTE COUNTS
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      logic [3:0] bits;
      bits = 4'd0;
      for (int k = 0; k < 8; k++) begin
        bits = bits + {3'd0, data[8*b + k]};
      end
      single[b] = (bits > 4'd4) ? 3'd4 : bits[2:0];
    end
  end

  // SLIDING SUMS
  always_comb begin
    for (int p = 0; p < 31; p++) begin
      pair[p] = add_saturated(single[p], single[p+1]);
    end
    for (int p = 0; p < 29; p++) begin
      quad[p] = add_saturated(pair[p], pair[p+2]);
    end
    for (int p = 0; p < 25; p++) begin
      inner[3*p +: 3] = add_saturated(quad[p], quad[p+4]);
    end
  end

  // PARTIAL MASKS AT THE BEAT EDGES
  always_comb begin
    tail[3*6 +: 3] = single[31];
    tail[3*5 +: 3] = pair[30];
    tail[3*4 +: 3] = add_saturated(single[29], pair[30]);
    tail[3*3 +: 3] = quad[28];
    tail[3*2 +: 3] = add_saturated(single[27], quad[28]);
    tail[3*1 +: 3] = add_saturated(pair[26], quad[28]);
    tail[3*0 +: 3] = add_saturated(add_saturated(single[25], pair[26]), quad[28]);
    head[3*0 +: 3] = single[0];
    head[3*1 +: 3] = pair[0];
    head[3*2 +: 3] = add_saturated(pair[0], single[2]);
    head[3*3 +: 3] = quad[0];
    head[3*4 +: 3] = add_saturated(quad[0], single[4]);
    head[3*5 +: 3] = add_saturated(quad[0], pair[4]);
    head[3*6 +: 3] = add_saturated(quad[0], add_saturated(pair[4], single[6]));
  end

endmodule
