// Written by hand: a lane of three cells, two of them SLVT, in a top with one parser and four lanes.
module dmr_lane(a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule

module dmr_parser(a, y);
  input a;
  output y;
  BUFx2_ASAP7_75t_R u_buf (.A(a), .Y(y));
endmodule

module cribyn_dmr(a, y);
  input a;
  output y;
  wire [4:0] n;
  BUFx2_ASAP7_75t_R u_buf (.A(a), .Y(n[0]));
  dmr_parser u_parser (.a(n[0]), .y(n[1]));
  dmr_lane u_lane0 (.a(n[1]), .y(n[2]));
  dmr_lane u_lane1 (.a(n[2]), .y(n[3]));
  dmr_lane u_lane2 (.a(n[3]), .y(n[4]));
  dmr_lane u_lane3 (.a(n[4]), .y(y));
endmodule
