// One flop of four behind a clock gate, through a buffer and two inverters, the rest on the clock port.
module rop_slice (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output [3:0] q;

  wire gated_clk, n0, n1, n2, port_clk;

  ICGx2_ASAP7_75t_R g0 (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R b0 (.A(gated_clk), .Y(n0));
  INVx2_ASAP7_75t_R i0 (.A(n0), .Y(n1));
  INVx2_ASAP7_75t_R i1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R f0 (.CLK(n2), .D(d), .QN(q[0]));

  BUFx4_ASAP7_75t_R b1 (.A(clk), .Y(port_clk));
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(port_clk), .D(d), .QN(q[1]));
  SDFHx1_ASAP7_75t_R f2 (.CLK(port_clk), .D(d), .SE(1'b0), .SI(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R f3 (.CLK(clk), .D(d), .QN(q[3]));
endmodule
