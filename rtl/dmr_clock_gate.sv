// Clock gate on the kit's integrated clock-gating cell.
module dmr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  output logic gclk
);

  // The cell's latch opens while clk is low, so the enable cannot glitch gclk.
  // Scan mode opens the gate through the test-enable pin.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_mode),
    .GCLK(gclk)
  );

endmodule
