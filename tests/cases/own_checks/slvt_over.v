// =============================================================================
// slvt_over.v  Netlist with 40% SLVT cells, above the limit
// =============================================================================

module slvt_over (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;

 AND2x2_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L g3 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_L g4 (.A(n3), .Y(n4));
 DFFHQNx1_ASAP7_75t_L \state_reg[0]  (.CLK(clk), .D(n4), .QN(y));
 TAPCELL_ASAP7_75t_L tap_1 ();
endmodule
