module chain_top (clk, din, dout_0, dout_1);
 input clk;
 input din;
 output dout_0;
 output dout_1;

 wire launch;
 wire toggle;
 wire axil_gclk;
 wire tie_low;
 wire axil_q;
 wire lockup_q;
 wire from_0;
 wire from_1;

 DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk), .D(din), .QN(launch));
 DFFHQNx1_ASAP7_75t_R toggle_reg (.CLK(clk), .D(toggle), .QN(toggle));
 TIELOx1_ASAP7_75t_R tie_low_cell (.L(tie_low));
 ICGx1_ASAP7_75t_R axil_icg (.CLK(clk), .ENA(toggle), .SE(tie_low), .GCLK(axil_gclk));
 DFFHQNx1_ASAP7_75t_R axil_reg (.CLK(axil_gclk), .D(din), .QN(axil_q));
 DLLx1_ASAP7_75t_R lockup (.CLK(axil_gclk), .D(axil_q), .Q(lockup_q));
 chain_tile u_tile_0 (.clk(clk), .din(launch), .dout(from_0));
 chain_tile u_tile_1 (.clk(clk), .din(launch), .dout(from_1));
 DFFHQNx1_ASAP7_75t_R capture_reg_0 (.CLK(clk), .D(from_0), .QN(dout_0));
 DFFHQNx1_ASAP7_75t_R capture_reg_1 (.CLK(clk), .D(from_1), .QN(dout_1));
endmodule
