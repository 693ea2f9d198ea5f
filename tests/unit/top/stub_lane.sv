// Lane stand-in for the top testbench: drain responses with random latency under entry credits.
module dmr_lane
  import dmr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rec_valid,
  input  logic [REC_DATA_W-1:0]  rec_data,
  input  logic [LINE_W-1:0]      rec_line,
  input  logic [SLOT_W-1:0]      rec_slot,
  input  logic [SEQ_W-1:0]       rec_seq,
  input  logic                   rec_cmd_valid,
  input  logic                   rec_cmd_code,
  input  logic [2:0]             rec_cmd_slot,
  output logic                   rec_credit,
  input  logic                   dr_req_valid,
  input  logic [SLOT_W-1:0]      dr_req_slot,
  input  logic [LANE_LINE_W-1:0] dr_req_line,
  input  logic                   dr_credit,
  output logic                   dr_rvalid,
  output logic                   dr_rzero,
  output logic [255:0]           dr_rdata,
  output logic                   dr_done_valid,
  output logic [SLOT_W-1:0]      dr_done_slot,
  output logic                   csr_record_stale,
  output logic                   csr_record_write,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [5:0]             scan_in,
  output logic [5:0]             scan_out
);
  int index;
  string name;
  initial begin
    name = $sformatf("%m");
    index = name[name.len() - 1] - "0";
  end
  assign rec_credit = 1'b0;
  assign scan_out = '0;
  assign dr_done_valid = stub_pkg::done_valid[index];
  assign dr_done_slot = stub_pkg::done_slot[index];
  assign csr_record_stale = stub_pkg::record_stale[index];
  assign csr_record_write = 1'b0;

  // Requests wait for a random due time and are answered in order, each
  // line only into a free entry of the top's response buffer.
  logic in_valid_q;
  logic [2:0] in_slot_q;
  logic [3:0] in_line_q;
  logic credit_q;
  typedef struct { int slot; int line; longint due; } req_t;
  req_t pending [$];
  longint now = 0;
  int beat = 0;
  int entries = DRAIN_CREDITS;
  logic [511:0] cur;

  task automatic error(string message);
    $display("ERROR lane %0d: %s", index, message);
    stub_pkg::errors++;
  endtask

  always @(posedge clk) begin
    now++;
    if (!rst_n) begin
      in_valid_q <= 0;
      credit_q <= 0;
      pending.delete();
      beat = 0;
      entries = DRAIN_CREDITS;
      dr_rvalid <= 0;
      dr_rzero <= 0;
      stub_pkg::outstanding[index] = 0;
      stub_pkg::lines_taken[index] = 0;
      stub_pkg::credits_back[index] = 0;
      stub_pkg::order_lines = 0;
    end else begin
      // REQUESTS
      in_valid_q <= dr_req_valid;
      in_slot_q <= dr_req_slot;
      in_line_q <= dr_req_line;
      if (dr_req_valid) begin
        stub_pkg::outstanding[index]++;
        stub_pkg::order_lines++;
        stub_pkg::req_count++;
        stub_pkg::req_times.push_back(now);
        if (stub_pkg::outstanding[index] > stub_pkg::max_outstanding) stub_pkg::max_outstanding = stub_pkg::outstanding[index];
        if (stub_pkg::outstanding[index] > DRAIN_REQUESTS) error($sformatf("%0d requests outstanding", stub_pkg::outstanding[index]));
      end
      if (in_valid_q) begin
        req_t r;
        longint base;
        r.slot = in_slot_q;
        r.line = in_line_q * 4 + index;
        base = now + $urandom_range(stub_pkg::max_latency, stub_pkg::min_latency);
        if (pending.size() > 0 && pending[$].due >= base) base = pending[$].due + 1;
        r.due = base;
        pending.push_back(r);
      end

      // ENTRY CREDITS
      // A credit passes an input register before a line can use it, as in the lane.
      credit_q <= dr_credit;
      if (dr_credit) begin
        stub_pkg::credits_back[index]++;
        if (stub_pkg::credits_back[index] > stub_pkg::lines_taken[index])
          error($sformatf("%0d entry credits back for %0d lines", stub_pkg::credits_back[index], stub_pkg::lines_taken[index]));
      end
      if (credit_q) entries++;

      // RESPONSES
      dr_rvalid <= 0;
      dr_rzero <= 0;
      if (beat == 1) begin
        dr_rvalid <= 1;
        dr_rdata <= cur[511:256];
        beat = 0;
      end else if (pending.size() > 0 && pending[0].due <= now) begin
        if (entries == 0) begin
          stub_pkg::entry_stalls++;
        end else begin
          int ep;
          ep = stub_pkg::epoch[pending[0].slot];
          entries--;
          stub_pkg::lines_taken[index]++;
          stub_pkg::outstanding[index]--;
          if (stub_pkg::is_zero(pending[0].slot, pending[0].line, ep)) begin
            dr_rzero <= 1;
            dr_rdata <= {8{32'hDEAD_BEEF}};
          end else begin
            cur = stub_pkg::line_data(pending[0].slot, pending[0].line, ep);
            dr_rvalid <= 1;
            dr_rdata <= cur[255:0];
            beat = 1;
          end
          void'(pending.pop_front());
        end
      end
    end
  end
endmodule
