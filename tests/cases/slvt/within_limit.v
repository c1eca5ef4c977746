// One of four cells is SLVT, within the 35% limit
module within_limit (input a, input b, output y);
  wire n1;
  wire n2;
  wire n3;
  NAND2xp5_ASAP7_75t_R u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u4 (.A(n3), .Y(y));
endmodule
