// Core side of the register crossing: control values and counter reads on clk.
module dmr_top_csr (
  input  logic        clk,
  input  logic        rst_n,

  // CROSSING FROM HCLK
  input  logic        request,
  input  logic [3:0]  hold_index,
  input  logic        hold_write,
  input  logic [15:0] hold_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // CONTROL
  output logic        csr_flush,
  output logic        csr_clear,
  output logic [15:0] csr_idle_limit,

  // COUNTERS
  input  logic [31:0] frames,
  input  logic [31:0] frames_stale,
  input  logic [31:0] frames_malformed,
  input  logic [31:0] records_stale,
  input  logic [31:0] lines_out,
  input  logic [31:0] pages_out,
  input  logic [31:0] ingress_stamp,
  input  logic [31:0] write_stamp
);

  localparam logic [3:0] REG_CONTROL = 4'd1;
  localparam logic [3:0] REG_IDLE_LIMIT = 4'd2;
  localparam logic [3:0] REG_FRAMES = 4'd4;
  localparam logic [3:0] REG_FRAMES_STALE = 4'd5;
  localparam logic [3:0] REG_FRAMES_MALFORMED = 4'd6;
  localparam logic [3:0] REG_RECORDS_STALE = 4'd7;
  localparam logic [3:0] REG_LINES_OUT = 4'd8;
  localparam logic [3:0] REG_PAGES_OUT = 4'd9;
  localparam logic [3:0] REG_INGRESS_STAMP = 4'd11;
  localparam logic [3:0] REG_WRITE_STAMP = 4'd12;

  logic request_sync;
  logic [31:0] register_value;

  dmr_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // READ SELECT
  always_comb begin
    case (hold_index)
      REG_IDLE_LIMIT:       register_value = {16'd0, csr_idle_limit};
      REG_FRAMES:           register_value = frames;
      REG_FRAMES_STALE:     register_value = frames_stale;
      REG_FRAMES_MALFORMED: register_value = frames_malformed;
      REG_RECORDS_STALE:    register_value = records_stale;
      REG_LINES_OUT:        register_value = lines_out;
      REG_PAGES_OUT:        register_value = pages_out;
      REG_INGRESS_STAMP:    register_value = ingress_stamp;
      REG_WRITE_STAMP:      register_value = write_stamp;
      default:              register_value = 32'd0;
    endcase
  end

  // ACCESS AND ACKNOWLEDGE
  // The hold registers on hclk are stable from the request edge until the
  // acknowledge is seen low again, so they are read here without synchronizers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      csr_flush <= 1'b0;
      csr_clear <= 1'b0;
      csr_idle_limit <= 16'd64;
    end else begin
      csr_flush <= 1'b0;
      csr_clear <= 1'b0;
      if (request_sync && !acknowledge) begin
        acknowledge <= 1'b1;
        if (hold_write && hold_index == REG_CONTROL) begin
          csr_flush <= hold_wdata[0];
          csr_clear <= hold_wdata[1];
        end
        if (hold_write && hold_index == REG_IDLE_LIMIT) begin
          csr_idle_limit <= hold_wdata[15:0];
        end
      end else if (!request_sync && acknowledge) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_sync && !acknowledge) begin
      read_data <= register_value;
    end
  end

endmodule
