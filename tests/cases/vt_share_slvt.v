module slvt_heavy (input a, output y);
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_third (.A(n2), .Y(y));
  FILLERxp5_ASAP7_75t_L u_fill ();
endmodule
