// Stand-in top of eight stand-in slices, for the checks that read both levels.
module rop_top (clk, a, y);
  input clk;
  input [7:0] a;
  output [7:0] y;

  rop_slice u_slice_0 (.clk(clk), .d(a[0]), .q(y[0]));
  rop_slice u_slice_1 (.clk(clk), .d(a[1]), .q(y[1]));
  rop_slice u_slice_2 (.clk(clk), .d(a[2]), .q(y[2]));
  rop_slice u_slice_3 (.clk(clk), .d(a[3]), .q(y[3]));
  rop_slice u_slice_4 (.clk(clk), .d(a[4]), .q(y[4]));
  rop_slice u_slice_5 (.clk(clk), .d(a[5]), .q(y[5]));
  rop_slice u_slice_6 (.clk(clk), .d(a[6]), .q(y[6]));
  rop_slice u_slice_7 (.clk(clk), .d(a[7]), .q(y[7]));
endmodule
