// Page-buffer port of the lane: fill writes first, drain reads in free cycles.
module dmr_lane_arbiter (
  input  logic         clk,
  input  logic         rst_sync_n,

  // FILL
  input  logic         fill_valid,
  input  logic [7:0]   fill_address,
  input  logic [255:0] fill_data,

  // DRAIN READ
  input  logic         read_request,
  input  logic [7:0]   read_address,
  output logic         read_grant,
  output logic         row_valid,         // row_data holds a read row in this cycle
  output logic [255:0] row_data
);

  // PORT REGISTER
  logic         port_enable;
  logic         port_write;
  logic [7:0]   port_address;
  logic [255:0] port_data;
  logic         read_pending;

  assign read_grant = read_request && !fill_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_enable <= 1'b0;
      read_pending <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      port_enable <= fill_valid || read_grant;
      read_pending <= read_grant;
      row_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    port_write <= fill_valid;
    port_address <= fill_valid ? fill_address : read_address;
    port_data <= fill_data;
  end

  // MACROS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    dmr_page_ram u_ram (
      .clk     (clk),
      .enable  (port_enable),
      .write   (port_write),
      .address (port_address),
      .wdata   (port_data[64*bank +: 64]),
      .rdata   (row_data[64*bank +: 64])
    );
  end

endmodule
