// Shared state between the top testbench and its partition stubs.
package stub_pkg;
  // PARSER STUB
  logic        close_valid = 0;
  logic [2:0]  close_slot = 0;
  logic [47:0] close_page = 0;
  logic [63:0] close_mask = 0;
  logic        frame_pulse = 0;
  logic        stale_pulse = 0;
  logic        malformed_pulse = 0;
  int          flush_count = 0;
  int          free_count = 0;
  logic [2:0]  free_slots [$];
  int          free_log [$];
  logic [15:0] idle_limit_seen;
  // LANE STUB
  logic [3:0]  done_valid = 0;
  logic [2:0]  done_slot [4];
  logic [3:0]  record_stale = 0;
  int          epoch [8];
  int          min_latency = 4;
  int          max_latency = 4;
  int          outstanding [4];
  int          max_outstanding = 0;
  int          lines_taken [4];
  int          credits_back [4];
  int          entry_stalls = 0;
  int          order_lines = 0;         // requested and not yet out of the egress
  int          errors = 0;
  longint      first_req_time = -1;
  longint      req_count = 0;
  longint      req_times [$];

  function automatic logic is_zero(input int slot, input int line, input int ep);
    return ((slot * 7 + line * 3 + ep) % 5) == 0;
  endfunction

  function automatic logic [511:0] line_data(input int slot, input int line, input int ep);
    logic [511:0] d;
    for (int k = 0; k < 16; k++) begin
      d[32*k +: 32] = 32'(slot * 32'h01000193 + line * 32'h9E3779B9 + ep * 32'h85EBCA6B + k * 32'h27D4EB2F) ^ 32'hA5A5_0000;
    end
    return d;
  endfunction
endpackage
