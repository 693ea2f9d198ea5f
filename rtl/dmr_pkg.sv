// Sizes, record codes and bus widths shared by every level.
package dmr_pkg;

  // PAGE SLOTS AND ORDERING
  localparam int NUM_SLOTS = 8;              // open page slots, 6 to 8
  localparam int SLOT_W = 3;
  localparam int SEQ_W = 10;
  localparam int REORDER = 3;                // R, at most NUM_SLOTS - 3
  localparam int AGE_CLOSE = 512 - 2 * REORDER;

  // FRAMES
  localparam int PAGE_W = 48;
  localparam int LINES = 64;
  localparam int LINE_W = 6;
  localparam int BEAT_BYTES = 32;
  localparam int HEADER_BYTES = 16;

  // RECORD CODES
  localparam logic [7:0] CODE_ZERO = 8'h00;
  localparam logic [7:0] CODE_REPEAT = 8'h01;
  localparam logic [7:0] CODE_DELTA1 = 8'h02;
  localparam logic [7:0] CODE_DELTA2 = 8'h03;
  localparam logic [7:0] CODE_DELTA4 = 8'h04;
  localparam logic [7:0] CODE_RAW = 8'h05;

  // RECORD BUS
  localparam int LANES = 4;
  localparam int REC_DATA_W = 520;           // code byte and up to 64 payload bytes
  localparam int LANE_QUEUE = 8;             // record queue entries, one credit each

  // COMMANDS ON THE RECORD BUS (bit 0 is rec_cmd_code)
  localparam logic [7:0] CMD_CLEAR = 8'h00;
  localparam logic [7:0] CMD_FENCE = 8'h01;

  // DRAIN PORT
  localparam int DRAIN_CREDITS = 4;          // response buffer entries for each lane
  localparam int DRAIN_REQUESTS = 8;         // drain request queue entries in each lane
  localparam int DRAIN_ORDER = 32;           // lines between drain request and egress, all lanes
  localparam int LANE_LINE_W = 4;            // line within a lane

endpackage
