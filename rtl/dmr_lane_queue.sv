// Record queue of the lane, with the page-buffer fill side at its head.
module dmr_lane_queue
  import dmr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sync_n,

  // RECORD AND COMMAND FROM THE INPUT REGISTER
  input  logic                   in_record,
  input  logic [2:0]             in_code,
  input  logic [SLOT_W-1:0]      in_slot,
  input  logic [LANE_LINE_W-1:0] in_line,
  input  logic [SEQ_W-1:0]       in_seq,
  input  logic [511:0]           in_payload,
  input  logic                   in_command,
  input  logic                   in_command_code,
  input  logic [SLOT_W-1:0]      in_command_slot,

  // ENTRY FOR THE SEQUENCE TABLE
  output logic                   feed_valid,
  output logic                   feed_cmd,
  output logic [2:0]             feed_code,
  output logic [SLOT_W-1:0]      feed_slot,
  output logic [LANE_LINE_W-1:0] feed_line,
  output logic [SEQ_W-1:0]       feed_seq,
  output logic [2:0]             feed_entry,

  // DECISION FROM THE SEQUENCE TABLE
  input  logic                   decide_valid,
  input  logic [2:0]             decide_entry,
  input  logic                   decide_fence,
  input  logic                   decide_write,
  input  logic                   decide_long,

  // FILL REQUEST (always granted)
  output logic                   fill_valid,
  output logic [7:0]             fill_address,
  output logic [255:0]           fill_data,

  output logic                   credit,
  output logic                   done_valid,
  output logic [SLOT_W-1:0]      done_slot
);

  // ARRIVAL ORDER
  // A clear is queued ahead of the record of its cycle and a fence behind it.
  // A fence must follow every record of its slot, and a clear must reach the
  // sequence table before the first record of the new page.
  logic                   command_first;
  logic [1:0]             arrivals;
  logic                   first_cmd;
  logic [2:0]             first_code;
  logic [SLOT_W-1:0]      first_slot;
  logic                   second_cmd;
  logic [2:0]             second_code;
  logic [SLOT_W-1:0]      second_slot;

  assign command_first = in_command && (!in_record || (in_command_code == CMD_CLEAR[0]));
  assign arrivals = {1'b0, in_record} + {1'b0, in_command};

  assign first_cmd = command_first;
  assign first_code = command_first ? {2'b00, in_command_code} : in_code;
  assign first_slot = command_first ? in_command_slot : in_slot;
  assign second_cmd = !command_first;
  assign second_code = command_first ? in_code : {2'b00, in_command_code};
  assign second_slot = command_first ? in_slot : in_command_slot;

  // ENTRIES
  logic                   entry_cmd [LANE_QUEUE];
  logic [2:0]             entry_code [LANE_QUEUE];
  logic [SLOT_W-1:0]      entry_slot [LANE_QUEUE];
  logic [LANE_LINE_W-1:0] entry_line [LANE_QUEUE];
  logic [SEQ_W-1:0]       entry_seq [LANE_QUEUE];
  logic [511:0]           entry_payload [LANE_QUEUE];
  logic [LANE_QUEUE-1:0]  entry_fence;
  logic [LANE_QUEUE-1:0]  entry_write;
  logic [LANE_QUEUE-1:0]  entry_long;

  logic [2:0] tail;
  logic [2:0] fed;               // next entry for the sequence table
  logic [2:0] head;
  logic [3:0] waiting;           // queued, not yet given to the sequence table
  logic [3:0] ready;             // given to the table, not yet popped
  logic       second_half;       // first row of a long record written

  logic [2:0] record_entry;
  logic [2:0] command_entry;

  assign record_entry = command_first ? tail + 3'd1 : tail;
  assign command_entry = command_first ? tail : tail + 3'd1;

  // ENQUEUE
  always_ff @(posedge clk) begin
    for (int e = 0; e < LANE_QUEUE; e++) begin
      if (in_record && (record_entry == 3'(e))) begin
        entry_cmd[e] <= 1'b0;
        entry_code[e] <= in_code;
        entry_slot[e] <= in_slot;
        entry_line[e] <= in_line;
        entry_seq[e] <= in_seq;
        entry_payload[e] <= in_payload;
      end else if (in_command && (command_entry == 3'(e))) begin
        entry_cmd[e] <= 1'b1;
        entry_code[e] <= {2'b00, in_command_code};
        entry_slot[e] <= in_command_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      entry_fence[decide_entry] <= decide_fence;
      entry_write[decide_entry] <= decide_write;
      entry_long[decide_entry] <= decide_long;
    end
  end

  // FEED
  // The table takes one entry a cycle. With nothing waiting it takes the
  // first arrival straight from the input register, so a lone record loses no
  // cycle. Otherwise it takes the oldest waiting entry, which is held in its
  // own register so that no entry multiplexer sits in front of the table.
  logic                   held_valid;
  logic                   held_cmd;
  logic [2:0]             held_code;
  logic [SLOT_W-1:0]      held_slot;
  logic [LANE_LINE_W-1:0] held_line;
  logic [SEQ_W-1:0]       held_seq;
  logic [3:0]             waiting_next;
  logic [2:0]             fed_next;

  assign feed_valid = held_valid || (arrivals != 2'd0);
  assign feed_cmd = held_valid ? held_cmd : first_cmd;
  assign feed_code = held_valid ? held_code : first_code;
  assign feed_slot = held_valid ? held_slot : first_slot;
  assign feed_line = held_valid ? held_line : in_line;
  assign feed_seq = held_valid ? held_seq : in_seq;
  assign feed_entry = fed;

  assign waiting_next = waiting + {2'd0, arrivals} - {3'd0, feed_valid};
  assign fed_next = fed + {2'd0, feed_valid};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= (waiting_next != 4'd0);
    end
  end

  // The entry after the one fed now is already stored when two or more wait,
  // else it arrives in this cycle.
  always_ff @(posedge clk) begin
    if (waiting > 4'd1) begin
      held_cmd <= entry_cmd[fed_next];
      held_code <= entry_code[fed_next];
      held_slot <= entry_slot[fed_next];
      held_line <= entry_line[fed_next];
      held_seq <= entry_seq[fed_next];
    end else if (waiting == 4'd1) begin
      held_cmd <= first_cmd;
      held_code <= first_code;
      held_slot <= first_slot;
      held_line <= in_line;
      held_seq <= in_seq;
    end else begin
      held_cmd <= second_cmd;
      held_code <= second_code;
      held_slot <= second_slot;
      held_line <= in_line;
      held_seq <= in_seq;
    end
  end

  // HEAD DECISION
  // The newest entry is decided in this cycle, so a lone entry takes the decision straight from the compare.
  logic head_valid;
  logic head_fence;
  logic head_write;
  logic head_long;
  logic pop;

  always_comb begin
    head_fence = entry_fence[head];
    head_write = entry_write[head];
    head_long = entry_long[head];
    if (decide_valid && (decide_entry == head)) begin
      head_fence = decide_fence;
      head_write = decide_write;
      head_long = decide_long;
    end
  end

  assign head_valid = ready != 4'd0;

  // FILL
  assign fill_valid = head_valid && head_write;
  assign fill_address = {entry_slot[head], entry_line[head], second_half};
  assign fill_data = second_half ? entry_payload[head][511:256] : entry_payload[head][255:0];
  assign pop = head_valid && !(head_write && head_long && !second_half);

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tail <= 3'd0;
      fed <= 3'd0;
      head <= 3'd0;
      waiting <= 4'd0;
      ready <= 4'd0;
      second_half <= 1'b0;
    end else begin
      tail <= tail + {1'b0, arrivals};
      fed <= fed_next;
      if (pop) begin
        head <= head + 3'd1;
      end
      waiting <= waiting_next;
      ready <= ready + {3'd0, feed_valid} - {3'd0, pop};
      if (fill_valid) begin
        second_half <= !pop;
      end
    end
  end

  // CREDIT AND FENCE DONE
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      credit <= pop;
      done_valid <= pop && head_fence;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= entry_slot[head];
  end

  // The parser holds one credit per entry, so a full queue never sees another arrival.
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      queue_overflow: assert ((5'(waiting) + 5'(ready) + 5'(arrivals)) <= 5'(LANE_QUEUE) + 5'(pop));
    end
  end

endmodule
