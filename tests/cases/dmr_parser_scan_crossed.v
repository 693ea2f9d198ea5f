// Written by hand: four chains of three scan flops, where the second flop of chain 2 takes its scan input from chain 1.
module dmr_parser(clk, rst_n, in_valid, in_ready, in_data, in_last, rec_valid, rec_data, rec_line, rec_slot,
    rec_seq, rec_cmd_valid, rec_cmd_code, rec_cmd_slot, rec_credit, pg_close_valid, pg_close_slot, pg_close_page, pg_close_mask, pg_free_valid,
    pg_free_slot, csr_flush, csr_idle_limit, csr_frame, csr_frame_stale, csr_frame_malformed, scan_mode, scan_en,
    scan_in, scan_out);
  input clk;
  input rst_n;
  input in_valid;
  output in_ready;
  input [255:0] in_data;
  input in_last;
  output [3:0] rec_valid;
  output [519:0] rec_data;
  output [5:0] rec_line;
  output [2:0] rec_slot;
  output [9:0] rec_seq;
  output rec_cmd_valid;
  output rec_cmd_code;
  output [2:0] rec_cmd_slot;
  input [3:0] rec_credit;
  output pg_close_valid;
  output [2:0] pg_close_slot;
  output [47:0] pg_close_page;
  output [63:0] pg_close_mask;
  input pg_free_valid;
  input [2:0] pg_free_slot;
  input csr_flush;
  input [15:0] csr_idle_limit;
  output csr_frame;
  output csr_frame_stale;
  output csr_frame_malformed;
  input scan_mode;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire zero;
  wire [2:0] q0;
  wire [2:0] q1;
  wire [2:0] q2;
  wire [2:0] q3;
  TIELOx1_ASAP7_75t_R u_tie (.L(zero));
  SDFHx1_ASAP7_75t_R u_flop0_0 (.QN(q0[0]), .D(zero), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R u_flop0_1 (.QN(q0[1]), .D(zero), .SE(scan_en), .SI(q0[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R u_flop0_2 (.QN(q0[2]), .D(zero), .SE(scan_en), .SI(q0[1]), .CLK(clk));
  BUFx2_ASAP7_75t_R u_out0 (.A(q0[2]), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R u_flop1_0 (.QN(q1[0]), .D(zero), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
  SDFHx1_ASAP7_75t_R u_flop1_1 (.QN(q1[1]), .D(zero), .SE(scan_en), .SI(q1[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R u_flop1_2 (.QN(q1[2]), .D(zero), .SE(scan_en), .SI(q1[1]), .CLK(clk));
  BUFx2_ASAP7_75t_R u_out1 (.A(q1[2]), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_R u_flop2_0 (.QN(q2[0]), .D(zero), .SE(scan_en), .SI(scan_in[2]), .CLK(clk));
  SDFHx1_ASAP7_75t_R u_flop2_1 (.QN(q2[1]), .D(zero), .SE(scan_en), .SI(q1[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R u_flop2_2 (.QN(q2[2]), .D(zero), .SE(scan_en), .SI(q2[1]), .CLK(clk));
  BUFx2_ASAP7_75t_R u_out2 (.A(q2[2]), .Y(scan_out[2]));
  SDFHx1_ASAP7_75t_R u_flop3_0 (.QN(q3[0]), .D(zero), .SE(scan_en), .SI(scan_in[3]), .CLK(clk));
  SDFHx1_ASAP7_75t_R u_flop3_1 (.QN(q3[1]), .D(zero), .SE(scan_en), .SI(q3[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R u_flop3_2 (.QN(q3[2]), .D(zero), .SE(scan_en), .SI(q3[1]), .CLK(clk));
  BUFx2_ASAP7_75t_R u_out3 (.A(q3[2]), .Y(scan_out[3]));
endmodule
