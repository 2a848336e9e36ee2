// Cells that the approved list removes, an unknown macro and an SLVT share over 35%.
module cell_audit_bad_leaf (input a, input b, input clk, output q);
  wire n1;
  NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  DFFLQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .QN(q));
endmodule

module cell_audit_bad (input a, input b, input clk, output [1:0] q, output y);
  wire n2, n3, gclk;
  cell_audit_bad_leaf u_leaf_0 (.a(a), .b(b), .clk(clk), .q(q[0]));
  cell_audit_bad_leaf u_leaf_1 (.a(b), .b(a), .clk(clk), .q(q[1]));
  ICGx1_ASAP7_75t_SL u_gate (.CLK(clk), .ENA(a), .SE(1'b0), .GCLK(gclk));
  INVx2_ASAP7_75t_SL u_inv (.A(a), .Y(n2));
  NAND2x1_ASAP7_75t_SL u_nand (.A(n2), .B(b), .Y(n3));
  INVx2_ASAP7_75t_R u_out (.A(n3), .Y(y));
  fakerom_64x8 u_rom (.clk(gclk));
endmodule
