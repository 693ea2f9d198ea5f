// Eight-beat prefetch buffer and the four-beat extract window in front of the boundary loop.
module dmr_parser_window (
  input  logic          clk,
  input  logic          rst_sync_n,

  // BEATS FROM THE FIFO
  input  logic          beat_valid,
  input  logic [255:0]  beat_data,
  input  logic          beat_last,
  output logic          fetch_enable,

  // LOOP
  input  logic          hold,
  input  logic [1:0]    pop,
  output logic [2:0]    beats,
  output logic [3:0]    window_last,
  output logic [1023:0] window_data,
  output logic [299:0]  window_inner,
  output logic [83:0]   window_tail,
  output logic [83:0]   window_head,
  output logic [191:0]  head_class,
  output logic          empty
);

  localparam int COUNT_W = 117;

  function automatic logic [5:0] decode_class(input logic [7:0] code);
    logic [5:0] one_hot;
    for (int j = 0; j < 6; j++) begin
      one_hot[j] = (code == 8'(j));
    end
    return one_hot;
  endfunction

  function automatic logic [191:0] decode_beat(input logic [255:0] data);
    logic [191:0] classes;
    for (int b = 0; b < 32; b++) begin
      classes[6*b +: 6] = decode_class(data[8*b +: 8]);
    end
    return classes;
  endfunction

  // WINDOW AND PREFETCH STATE
  logic [255:0]         window_beat [4];
  logic [COUNT_W-1:0]   window_count [4];
  logic [3:0]           window_last_q;
  logic [2:0]           valid_beats;
  logic [255:0]         prefetch_beat [8];
  logic [COUNT_W-1:0]   prefetch_count [8];
  logic [7:0]           prefetch_last;
  logic [2:0]           read_pointer;
  logic [2:0]           write_pointer;
  logic [3:0]           prefetch_beats;
  logic [191:0]         head_class_q;

  // INCOMING BEAT
  logic [COUNT_W-1:0]   incoming_count;

  dmr_parser_maskcount u_count (
    .data  (beat_data),
    .inner (incoming_count[74:0]),
    .tail  (incoming_count[95:75]),
    .head  (incoming_count[116:96])
  );

  // QUEUE VIEW
  // Position j of the queue is window beat j, then the prefetch in order. Every beat passes the prefetch
  // register, so the register file's output never reaches the window in the cycle it is read.
  // While the window is not full the prefetch holds at most one beat.
  logic [255:0]       queue_beat [7];
  logic [COUNT_W-1:0] queue_count [7];
  logic [6:0]         queue_last;
  logic [191:0]       queue_class [4];
  logic [255:0]       read_beat [3];
  logic [COUNT_W-1:0] read_count [3];
  logic [2:0]         read_last;
  logic [191:0]       read_class;
  logic [3:0]         shift;  // one-hot, beats leaving the window
  logic [2:0]         valid_next;
  logic [3:0]         prefetch_next;
  logic [2:0]         read_next;

  // The pop and the hold settle late, so every register below is formed for
  // each shift from registered state and the shift selects at the end.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      shift[k] = hold ? (k == 0) : (pop == 2'(k));
    end
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      read_beat[j] = prefetch_beat[read_pointer + 3'(j)];
      read_count[j] = prefetch_count[read_pointer + 3'(j)];
      read_last[j] = prefetch_last[read_pointer + 3'(j)];
    end
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < valid_beats) begin
        queue_beat[j] = window_beat[j];
        queue_count[j] = window_count[j];
        queue_last[j] = window_last_q[j];
      end else begin
        queue_beat[j] = read_beat[0];
        queue_count[j] = read_count[0];
        queue_last[j] = read_last[0];
      end
    end
    for (int j = 0; j < 3; j++) begin
      queue_beat[4+j] = read_beat[j];
      queue_count[4+j] = read_count[j];
      queue_last[4+j] = read_last[j];
    end
  end

  // CLASSES OF THE NEXT HEAD BEAT
  always_comb begin
    read_class = decode_beat(read_beat[0]);
    queue_class[0] = (valid_beats == 3'd0) ? read_class : head_class_q;
    for (int j = 1; j < 4; j++) begin
      queue_class[j] = (3'(j) < valid_beats) ? decode_beat(window_beat[j]) : read_class;
    end
  end

  // OCCUPANCY
  always_comb begin
    valid_next = '0;
    prefetch_next = '0;
    read_next = '0;
    for (int k = 0; k < 4; k++) begin
      logic [3:0] total;
      logic [2:0] valid_after;
      logic [3:0] moved;
      total = {1'b0, valid_beats} + prefetch_beats - 4'(k);
      valid_after = (total > 4'd4) ? 3'd4 : total[2:0];
      moved = {1'b0, valid_after} - ({1'b0, valid_beats} - 4'(k));
      valid_next |= valid_after & {3{shift[k]}};
      prefetch_next |= (prefetch_beats - moved + {3'd0, beat_valid}) & {4{shift[k]}};
      read_next |= (read_pointer + moved[2:0]) & {3{shift[k]}};
    end
  end

  // WINDOW REGISTERS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [255:0]       beat;
      logic [COUNT_W-1:0] count;
      logic               last;
      beat = '0;
      count = '0;
      last = 1'b0;
      for (int k = 0; k < 4; k++) begin
        beat |= queue_beat[i + k] & {256{shift[k]}};
        count |= queue_count[i + k] & {COUNT_W{shift[k]}};
        last |= queue_last[i + k] & shift[k];
      end
      window_beat[i] <= beat;
      window_count[i] <= count;
      window_last_q[i] <= last;
    end
    head_class_q <= (queue_class[0] & {192{shift[0]}}) | (queue_class[1] & {192{shift[1]}})
                  | (queue_class[2] & {192{shift[2]}}) | (queue_class[3] & {192{shift[3]}});
  end

  // PREFETCH REGISTERS
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      prefetch_beat[write_pointer] <= beat_data;
      prefetch_count[write_pointer] <= incoming_count;
      prefetch_last[write_pointer] <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_beats <= 3'd0;
      prefetch_beats <= 4'd0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
    end else begin
      valid_beats <= valid_next;
      prefetch_beats <= prefetch_next;
      read_pointer <= read_next;
      if (beat_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
    end
  end

  // OUTPUTS
  assign beats = valid_beats;
  assign head_class = head_class_q;
  assign empty = (valid_beats == 3'd0) && (prefetch_beats == 4'd0) && !beat_valid;
  assign fetch_enable = ({1'b0, valid_beats} + prefetch_beats + {3'd0, beat_valid}) <= 4'd11;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window_data[256*i +: 256] = window_beat[i];
      window_inner[75*i +: 75] = window_count[i][74:0];
      window_tail[21*i +: 21] = window_count[i][95:75];
      window_head[21*i +: 21] = window_count[i][116:96];
      window_last[i] = window_last_q[i] && (3'(i) < valid_beats);
    end
  end

endmodule
