module vt_case (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_L u1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_L u2 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  INVx2_ASAP7_75t_SL u4 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L tap ();
endmodule
