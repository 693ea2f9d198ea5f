// Saturated set-bit counts of the eight-byte line masks that could start in a beat.
module dmr_parser_maskcount (
  input  logic [255:0] data,
  output logic [74:0]  inner,   // mask at byte p = 0..24, counts 0 to 5 (5 = five or more)
  output logic [20:0]  tail,    // bytes p..31 for p = 25..31
  output logic [20:0]  head     // bytes 0..j for j = 0..6
);

  // Counts are summed as thermometer codes (bit k set for a count above k),
  // where a saturated sum is one level of AND-OR terms and never a carry
  // chain. The beat comes straight from the register file, so this path
  // starts late.
  function automatic logic [4:0] add_saturated(input logic [4:0] a, input logic [4:0] b);
    logic [4:0] sum;
    sum = a | b;
    for (int k = 1; k < 5; k++) begin
      for (int i = 0; i < k; i++) begin
        sum[k] |= a[i] & b[k-1-i];
      end
    end
    return sum;
  endfunction

  function automatic logic [2:0] binary(input logic [4:0] level);
    return {level[3], level[1] & !level[3], (level[0] & !level[1]) | (level[2] & !level[3]) | level[4]};
  endfunction

  logic [4:0] single [32];
  logic [4:0] pair [31];
  logic [4:0] quad [29];

  // BYTE COUNTS
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      logic [4:0] two [4];
      for (int k = 0; k < 4; k++) begin
        two[k] = add_saturated({4'd0, data[8*b + 2*k]}, {4'd0, data[8*b + 2*k + 1]});
      end
      single[b] = add_saturated(add_saturated(two[0], two[1]), add_saturated(two[2], two[3]));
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
      inner[3*p +: 3] = binary(add_saturated(quad[p], quad[p+4]));
    end
  end

  // PARTIAL MASKS AT THE BEAT EDGES
  always_comb begin
    tail[3*6 +: 3] = binary(single[31]);
    tail[3*5 +: 3] = binary(pair[30]);
    tail[3*4 +: 3] = binary(add_saturated(single[29], pair[30]));
    tail[3*3 +: 3] = binary(quad[28]);
    tail[3*2 +: 3] = binary(add_saturated(single[27], quad[28]));
    tail[3*1 +: 3] = binary(add_saturated(pair[26], quad[28]));
    tail[3*0 +: 3] = binary(add_saturated(add_saturated(single[25], pair[26]), quad[28]));
    head[3*0 +: 3] = binary(single[0]);
    head[3*1 +: 3] = binary(pair[0]);
    head[3*2 +: 3] = binary(add_saturated(pair[0], single[2]));
    head[3*3 +: 3] = binary(quad[0]);
    head[3*4 +: 3] = binary(add_saturated(quad[0], single[4]));
    head[3*5 +: 3] = binary(add_saturated(quad[0], pair[4]));
    head[3*6 +: 3] = binary(add_saturated(quad[0], add_saturated(pair[4], single[6])));
  end

endmodule
