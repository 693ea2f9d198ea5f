// AHB-Lite slave on hclk with fabric registers and the request side of the crossing.
module dmr_top_ahb (
  input  logic        hclk,
  input  logic        hrst_n,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // CROSSING TO CLK
  input  logic        core_reset_n,  // core synchronized reset, asynchronous here
  output logic        request,
  output logic [3:0]  hold_index,
  output logic        hold_write,
  output logic [15:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] core_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h444D_5201;
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_STATUS = 4'd3;
  localparam logic [3:0] REG_SCRATCH = 4'd10;
  localparam logic [3:0] REG_WRITE_STAMP = 4'd12;

  // ERROR_FIRST is the only code with bit 1 set that the reset branch can
  // reach, so four-state simulation from an unknown start settles in reset.
  typedef enum logic [2:0] {
    IDLE = 3'd0,
    FABRIC = 3'd1,
    CORE_WAIT = 3'd2,
    CORE_DONE = 3'd3,
    ERROR_SECOND = 3'd5,
    ERROR_FIRST = 3'd6
  } state_t;

  state_t      state;
  logic        core_active;
  logic        acknowledge_sync;
  logic        address_phase;
  logic [3:0]  index;
  logic        mapped;
  logic        core_register;
  logic [3:0]  phase_index;
  logic        phase_write;
  logic        scratch_write;
  logic [31:0] scratch;
  logic [31:0] fabric_value;
  logic        ready_state;

  // SYNCHRONIZERS
  // Neither synchronizer is reset, so both track the core through a fabric reset.
  dmr_sync2 u_core_active_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_active)
  );

  dmr_sync2 u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // ADDRESS DECODE
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign index = ahb_haddr[5:2];
  assign mapped = ahb_haddr[11:6] == 6'd0 && ahb_haddr[1:0] == 2'd0 && index <= REG_WRITE_STAMP
                  && ahb_hsize == 3'b010;
  assign core_register = index != REG_ID && index != REG_STATUS && index != REG_SCRATCH;

  always_comb begin
    case (index)
      REG_ID:      fabric_value = ID_VALUE;
      REG_STATUS:  fabric_value = {31'd0, !core_active};
      REG_SCRATCH: fabric_value = scratch;
      default:     fabric_value = 32'd0;
    endcase
  end

  assign ready_state = state == IDLE || state == FABRIC || state == CORE_DONE
                       || state == ERROR_SECOND;

  // TRANSFER STATE
  // While held in reset the slave still answers a transfer with ERROR, which
  // covers the two hclk cycles the synchronizer holds it after hresetn rises.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      request <= 1'b0;
      scratch_write <= 1'b0;
      scratch <= 32'd0;
      ahb_hrdata <= 32'd0;
      if (state == ERROR_FIRST) begin
        state <= ERROR_SECOND;
      end else if (address_phase) begin
        state <= ERROR_FIRST;
      end else begin
        state <= IDLE;
      end
    end else begin
      if (state == FABRIC && scratch_write) begin
        scratch <= ahb_hwdata;
      end

      case (state)
        CORE_WAIT: begin
          if (!core_active) begin
            request <= 1'b0;
            state <= ERROR_FIRST;
          end else if (!request && !acknowledge_sync) begin
            request <= 1'b1;
          end else if (request && acknowledge_sync) begin
            request <= 1'b0;
            ahb_hrdata <= core_read_data;
            state <= CORE_DONE;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end

        default: begin
          scratch_write <= 1'b0;
          if (!address_phase) begin
            state <= IDLE;
          end else if (!mapped || (core_register && !core_active)) begin
            state <= ERROR_FIRST;
          end else if (core_register) begin
            state <= CORE_WAIT;
          end else begin
            state <= FABRIC;
            scratch_write <= ahb_hwrite && index == REG_SCRATCH;
            // A read in the data phase of a write to SCRATCH sees the new value
            if (state == FABRIC && scratch_write && index == REG_SCRATCH) begin
              ahb_hrdata <= ahb_hwdata;
            end else begin
              ahb_hrdata <= fabric_value;
            end
          end
        end
      endcase
    end
  end

  // ADDRESS PHASE AND HOLD REGISTERS
  // The hold registers change only as the request rises, never through reset,
  // so the core always reads a complete access.
  always_ff @(posedge hclk) begin
    if (ready_state && address_phase) begin
      phase_index <= index;
      phase_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst_n && state == CORE_WAIT && core_active && !request && !acknowledge_sync) begin
      hold_index <= phase_index;
      hold_write <= phase_write;
      hold_wdata <= ahb_hwdata[15:0];
    end
  end

  // RESPONSE
  assign ahb_hreadyout = ready_state;
  assign ahb_hresp = state == ERROR_FIRST || state == ERROR_SECOND;

endmodule
