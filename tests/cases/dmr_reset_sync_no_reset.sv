// Copy of the reset synchronizer with the asynchronous reset taken out of its release pipeline, so no level is ever reset.
module dmr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], 1'b1};
  end

  assign rst_sync_n = stage[1] | scan_mode;

endmodule
