// Written for the SLVT share check: three of five cells are SLVT, so the check must fail.
module slvt_heavy (input a, output y);
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_2 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_3 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_SL u_4 (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
