// Cribyn-DMR receiver: parser, four lanes, drain and egress, AHB-Lite registers.
module cribyn_dmr
  import dmr_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // INGRESS
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,

  // EGRESS
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [511:0] eg_data,
  output logic [47:0]  eg_page,
  output logic [5:0]   eg_line,
  output logic [63:0]  eg_mask,
  output logic         eg_last,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // SCAN
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

endmodule
