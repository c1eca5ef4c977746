// Three of five cells are SLVT, so the SLVT share check must fail on this netlist
module over_limit (input a, input b, output y);
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u5 (.A(n4), .Y(y));
endmodule
