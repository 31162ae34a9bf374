// ----------------------------------------------------------------------------
// bad_flavours.v  netlist with 40% SLVT cells through a repeated module
// ----------------------------------------------------------------------------

module lane (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(y));
endmodule

module vouzela_fw (clk, d, q);
 input clk;
 input [1:0] d;
 output [1:0] q;
 wire [1:0] y;
 wire \lane_out[0] ;

 lane \u_lane[0]  (.a(d[0]), .b(d[1]), .y(\lane_out[0] ));
 lane \u_lane[1]  (.a(d[1]), .b(d[0]), .y(y[1]));
 DFFHQNx1_ASAP7_75t_R \q_reg[0]  (.CLK(clk), .D(\lane_out[0] ), .QN(q[0]));
 DFFHQNx1_ASAP7_75t_R \q_reg[1]  (.CLK(clk), .D(y[1]), .QN(q[1]));
 INVx1_ASAP7_75t_L u_spare (.A(clk), .Y());
 BUFx2_ASAP7_75t_R u_keep (.A(d[0]), .Y());
 TAPCELL_ASAP7_75t_R tap_0 ();
 FILLER_ASAP7_75t_R fill_0 ();
endmodule
