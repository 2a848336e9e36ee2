// A slice whose entry gate opens only on a registered wake, never under reset, so its status flops keep X.
module rop_slice (clk, rst_n, scan_en, test_mode, scan_in, scan_out, qd_valid, qd_quad, sts_qcredit,
                  fq_valid, fq_tile, fq_line, fd_valid, fd_line, fd_beat, fd_data, ev_valid, ev_tile, ev_beat,
                  ev_data, ev_credit, ev_done, bs_valid, bs_index, bs_word, bs_data, ctl_wake, ctl_cmd_valid,
                  ctl_cmd, sts_idle, sts_cmd_done);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input qd_valid;
  input [175:0] qd_quad;
  output sts_qcredit;
  output fq_valid;
  output [25:0] fq_tile;
  output [5:0] fq_line;
  input fd_valid;
  input [5:0] fd_line;
  input [3:0] fd_beat;
  input [255:0] fd_data;
  output ev_valid;
  output [25:0] ev_tile;
  output [3:0] ev_beat;
  output [255:0] ev_data;
  input ev_credit;
  input ev_done;
  input bs_valid;
  input [3:0] bs_index;
  input bs_word;
  input [31:0] bs_data;
  input ctl_wake;
  input ctl_cmd_valid;
  input [1:0] ctl_cmd;
  output sts_idle;
  output sts_cmd_done;

  wire low, wake_d, wake_qn, wake_q, gated_clk, idle_d;

  TIELOx1_ASAP7_75t_R t0 (.L(low));
  assign scan_out = {low, low, low, low};
  assign fq_tile = 26'd0;
  assign fq_line = 6'd0;
  assign ev_tile = 26'd0;
  assign ev_beat = 4'd0;
  assign ev_data = 256'd0;

  AND2x2_ASAP7_75t_R a0 (.A(ctl_wake), .B(rst_n), .Y(wake_d));
  DFFHQNx1_ASAP7_75t_R f0 (.CLK(clk), .D(wake_d), .QN(wake_qn));
  INVx2_ASAP7_75t_R i0 (.A(wake_qn), .Y(wake_q));
  ICGx2_ASAP7_75t_R g0 (.CLK(clk), .ENA(wake_q), .SE(test_mode), .GCLK(gated_clk));

  INVx2_ASAP7_75t_R i1 (.A(rst_n), .Y(idle_d));
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(gated_clk), .D(idle_d), .QN(sts_idle));
  DFFHQNx1_ASAP7_75t_R f2 (.CLK(gated_clk), .D(rst_n), .QN(sts_qcredit));
  DFFHQNx1_ASAP7_75t_R f3 (.CLK(clk), .D(rst_n), .QN(sts_cmd_done));
  DFFHQNx1_ASAP7_75t_R f4 (.CLK(clk), .D(rst_n), .QN(fq_valid));
  DFFHQNx1_ASAP7_75t_R f5 (.CLK(clk), .D(rst_n), .QN(ev_valid));
endmodule
