// 32-bit event counter in two halves, so the wide add is never one carry chain.
module dmr_top_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,      // restart from this cycle's increment
  input  logic [2:0]  increment,
  output logic [31:0] value
);

  logic [15:0] low_sum;
  logic        carry;

  // An increment of at most seven carries out only when bits 15:3 are all ones.
  assign low_sum = value[15:0] + {13'd0, increment};
  assign carry = (&value[15:3]) && (({1'b0, value[2:0]} + {1'b0, increment}) >= 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (clear) begin
      value <= {29'd0, increment};
    end else begin
      value[15:0] <= low_sum;
      if (carry) begin
        value[31:16] <= value[31:16] + 16'd1;
      end
    end
  end

endmodule
