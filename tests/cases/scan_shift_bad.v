// Two scan chains; the second runs through flops behind a clock gate whose test pin is tied low.
module rop_slice (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire n0, n1, n2, n3, n4, low, gated_clk;

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(n0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(n0), .SE(scan_en), .SI(n0), .QN(n1));
  INVx2_ASAP7_75t_R i0 (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(n1), .SE(scan_en), .SI(n2), .QN(scan_out[0]));

  TIELOx1_ASAP7_75t_R t0 (.L(low));
  ICGx2_ASAP7_75t_R g0 (.CLK(clk), .ENA(n0), .SE(low), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R f3 (.CLK(gated_clk), .D(n1), .SE(scan_en), .SI(scan_in[1]), .QN(n3));
  SDFHx1_ASAP7_75t_R f4 (.CLK(gated_clk), .D(n3), .SE(scan_en), .SI(n3), .QN(n4));
  BUFx2_ASAP7_75t_R b0 (.A(n4), .Y(scan_out[1]));
endmodule
