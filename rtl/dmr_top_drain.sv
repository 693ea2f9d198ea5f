// Drain controller: handed slots in close order, drain requests under lane credits.
module dmr_top_drain
  import dmr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // PAGE CLOSE
  input  logic                          pg_close_valid,
  input  logic [SLOT_W-1:0]             pg_close_slot,
  input  logic [PAGE_W-1:0]             pg_close_page,
  input  logic [LINES-1:0]              pg_close_mask,

  // FENCE DONE
  input  logic [LANES-1:0]              dr_done_valid,
  input  logic [LANES*SLOT_W-1:0]       dr_done_slot,

  // DRAIN REQUESTS
  output logic [LANES-1:0]              dr_req_valid,
  output logic [LANES*SLOT_W-1:0]       dr_req_slot,
  output logic [LANES*LANE_LINE_W-1:0]  dr_req_line,
  input  logic [LANES-1:0]              request_return,  // a lane's response has started
  input  logic                          line_left,       // a line left the egress

  // ORDER QUEUE PUSH
  output logic                          order_push,
  output logic [LINE_W-1:0]             order_line,
  output logic [SLOT_W-1:0]             order_slot,
  output logic                          order_last,

  // SLOT LOOKUP
  input  logic [SLOT_W-1:0]             lookup_slot,
  output logic [PAGE_W-1:0]             lookup_page,
  output logic [LINES-1:0]              lookup_mask
);

  // INPUT REGISTERS
  logic                    close_valid;
  logic [SLOT_W-1:0]       close_slot;
  logic [PAGE_W-1:0]       close_page;
  logic [LINES-1:0]        close_mask;
  logic [LANES-1:0]        done_valid;
  logic [SLOT_W-1:0]       done_slot [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      done_valid <= '0;
    end else begin
      close_valid <= pg_close_valid;
      done_valid <= dr_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    close_slot <= pg_close_slot;
    close_page <= pg_close_page;
    close_mask <= pg_close_mask;
    for (int l = 0; l < LANES; l++) begin
      done_slot[l] <= dr_done_slot[l*SLOT_W +: SLOT_W];
    end
  end

  // LOWEST SET LINE
  // Eight groups of eight, so no priority chain is longer than eight.
  function automatic logic [LINES-1:0] lowest_of(input logic [LINES-1:0] lines);
    logic [7:0]       group_any;
    logic [7:0]       group_first;
    logic             group_seen;
    logic             line_seen;
    logic [LINES-1:0] result;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |lines[8*g +: 8];
    end
    group_seen = 1'b0;
    for (int g = 0; g < 8; g++) begin
      group_first[g] = group_any[g] && !group_seen;
      group_seen = group_seen || group_any[g];
    end
    for (int g = 0; g < 8; g++) begin
      line_seen = 1'b0;
      for (int b = 0; b < 8; b++) begin
        result[8*g + b] = lines[8*g + b] && !line_seen && group_first[g];
        line_seen = line_seen || lines[8*g + b];
      end
    end
    return result;
  endfunction

  // AT MOST ONE LINE SET
  // A balanced tree of (any, more than one) pairs.
  function automatic logic one_or_none(input logic [LINES-1:0] lines);
    logic [LINES-1:0] any;
    logic [LINES-1:0] many;
    any = lines;
    many = '0;
    for (int width = 1; width < LINES; width = width * 2) begin
      for (int i = 0; i + width < LINES; i = i + 2 * width) begin
        many[i] = many[i] || many[i + width] || (any[i] && any[i + width]);
        any[i] = any[i] || any[i + width];
      end
    end
    return !many[0];
  endfunction

  // SLOT TABLE
  // Each slot also keeps its mask's lowest line and whether that is the only
  // one, so a slot's first request needs no search.
  logic [PAGE_W-1:0] page_table [NUM_SLOTS];
  logic [LINES-1:0]  mask_table [NUM_SLOTS];
  logic [LINES-1:0]  lowest_table [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] single_table;
  logic [LINES-1:0]  close_lowest;

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (close_valid && close_slot == s[SLOT_W-1:0]) begin
        page_table[s] <= close_page;
        mask_table[s] <= close_mask;
        lowest_table[s] <= close_lowest;
        single_table[s] <= one_or_none(close_mask);
      end
    end
  end

  assign close_lowest = lowest_of(close_mask);
  assign lookup_page = page_table[lookup_slot];
  assign lookup_mask = mask_table[lookup_slot];

  // CLOSE ORDER QUEUE
  logic [SLOT_W-1:0] queue [NUM_SLOTS];
  logic [SLOT_W-1:0] queue_read;
  logic [SLOT_W-1:0] queue_write;
  logic [SLOT_W:0]   queue_count;
  logic              queue_empty;
  logic [SLOT_W-1:0] queue_head;
  logic              queue_push;
  logic              queue_pop;

  assign queue_empty = queue_count == '0;
  assign queue_head = queue[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      if (queue_pop) begin
        queue_count <= queue_push ? queue_count : queue_count - 1'b1;
      end else begin
        queue_count <= queue_push ? queue_count + 1'b1 : queue_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= close_slot;
    end
  end

  // CURRENT SLOT
  logic              current_valid;
  logic [SLOT_W-1:0] current_slot;
  logic [LINES-1:0]  remaining;      // lines not yet requested
  logic              start;

  // FENCE DONE BITS
  logic [LANES-1:0] done_bits [NUM_SLOTS];
  logic [LANES-1:0] done_now;
  logic             clear_done;

  // The current slot's done bits are kept in a register of their own, loaded
  // with the slot, and the registered done pulses are bypassed into the start
  // check to save a cycle.
  logic [LANES-1:0] current_done;
  logic [LANES-1:0] head_done;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      done_now[l] = current_done[l] | (done_valid[l] && done_slot[l] == current_slot);
      head_done[l] = done_bits[queue_head][l] | (done_valid[l] && done_slot[l] == queue_head);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        done_bits[s] <= '0;
      end
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        for (int l = 0; l < LANES; l++) begin
          if (done_valid[l] && done_slot[l] == s[SLOT_W-1:0]) begin
            done_bits[s][l] <= 1'b1;
          end else if (clear_done && current_slot == s[SLOT_W-1:0]) begin
            done_bits[s][l] <= 1'b0;
          end
        end
      end
    end
  end

  assign start = current_valid && (&done_now);

  // LOWEST REMAINING LINE
  // The lowest line and whether it is the last are registered with the mask,
  // from the mask as it will be, so the request loop starts at flops.

  logic [LINES-1:0]  lowest;
  logic              single;
  logic [LINE_W-1:0] line;
  logic [LINES-1:0]  rest;
  logic [LINES-1:0]  rest_lowest;
  logic              rest_single;
  logic [LINES-1:0]  next_mask;
  logic [LINES-1:0]  next_lowest;
  logic              next_single;

  always_comb begin
    rest = remaining & ~lowest;
    rest_lowest = lowest_of(rest);
    rest_single = one_or_none(rest);
    next_mask = mask_table[queue_head];
    next_lowest = lowest_table[queue_head];
    next_single = single_table[queue_head];
    for (int b = 0; b < LINE_W; b++) begin
      line[b] = 1'b0;
      for (int i = 0; i < LINES; i++) begin
        if (i[b]) begin
          line[b] = line[b] | lowest[i];
        end
      end
    end
  end

  // CREDITS
  // A lane takes DRAIN_REQUESTS requests into its queue and gets one back
  // when the line's response starts. The order queue bounds the lines in
  // flight over every lane.
  logic [3:0]       credit [LANES];
  logic [3:0]       credit_next [LANES];
  logic [LANES-1:0] credit_ready;
  logic             lane_ready;
  logic [5:0]       in_flight;
  logic [5:0]       in_flight_next;
  logic             order_room;
  logic             issue;
  logic             last_issue;
  logic             advance;

  always_comb begin
    lane_ready = 1'b0;
    for (int i = 0; i < LINES; i++) begin
      lane_ready = lane_ready | (lowest[i] & (credit_ready[i % LANES] | request_return[i % LANES]));
    end
  end

  assign issue = start && lane_ready && order_room;
  assign last_issue = issue && single;
  assign clear_done = last_issue;
  assign advance = !current_valid || last_issue;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (issue && line[1:0] == l[1:0]) begin
        credit_next[l] = request_return[l] ? credit[l] : credit[l] - 4'd1;
      end else begin
        credit_next[l] = request_return[l] ? credit[l] + 4'd1 : credit[l];
      end
    end
    in_flight_next = in_flight + {5'd0, issue} - {5'd0, line_left};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        credit[l] <= 4'(DRAIN_REQUESTS);
      end
      credit_ready <= '1;
      in_flight <= '0;
      order_room <= 1'b1;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        credit[l] <= credit_next[l];
        credit_ready[l] <= credit_next[l] != 4'd0;
      end
      in_flight <= in_flight_next;
      order_room <= in_flight_next != 6'(DRAIN_ORDER);
    end
  end

  // SLOT SEQUENCING
  // The next slot is loaded in the cycle of the previous slot's last request,
  // so its first request can follow in the next cycle.
  // Close events always pass through the queue, which keeps the request loop
  // off the queue write path. A slot closed while nothing drains waits one
  // extra cycle, well within the lanes' fence time.
  assign queue_pop = advance && !queue_empty;
  assign queue_push = close_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_slot <= '0;
      remaining <= '0;
      lowest <= '0;
      single <= 1'b0;
      current_done <= '0;
    end else if (advance) begin
      current_valid <= !queue_empty;
      if (!queue_empty) begin
        current_slot <= queue_head;
        current_done <= head_done;
        remaining <= next_mask;
        lowest <= next_lowest;
        single <= next_single;
      end
    end else begin
      current_done <= done_now;
      if (issue) begin
        remaining <= rest;
        lowest <= rest_lowest;
        single <= rest_single;
      end
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_req_valid <= '0;
      order_push <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        dr_req_valid[l] <= issue && line[1:0] == l[1:0];
      end
      order_push <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      dr_req_slot[l*SLOT_W +: SLOT_W] <= current_slot;
      dr_req_line[l*LANE_LINE_W +: LANE_LINE_W] <= line[LINE_W-1:2];
    end
    order_line <= line;
    order_slot <= current_slot;
    order_last <= single;
  end

endmodule
