// Reset synchronizer with asynchronous assertion and two-flop release.
module dmr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  // RELEASE PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan mode holds the reset inactive so the flops behind it can shift.
  assign rst_sync_n = stage[1] | scan_mode;

endmodule
