// Stand-in slice of one register, for the checks that read both levels.
module rop_slice (clk, d, q);
  input clk;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .QN(q));
endmodule
