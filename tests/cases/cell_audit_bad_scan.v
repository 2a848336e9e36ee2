// A scan chain through an SLVT scan flop, a falling-edge scan flop and a high-transparent lockup latch.
module cell_audit_bad_scan (input clk, input scan_en, input scan_in, input [3:0] d, output [3:0] q, output scan_out);
  wire lock_0, lock_1;
  SDFHx1_ASAP7_75t_SL u_flop_0 (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in), .QN(q[0]));
  DHLx1_ASAP7_75t_R u_lock_0 (.CLK(clk), .D(q[0]), .Q(lock_0));
  SDFHx2_ASAP7_75t_R u_flop_1 (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(lock_0), .QN(q[1]));
  SDFLx1_ASAP7_75t_R u_flop_2 (.CLK(clk), .D(d[2]), .SE(scan_en), .SI(q[1]), .QN(q[2]));
  DLLx1_ASAP7_75t_R u_lock_1 (.CLK(clk), .D(q[2]), .Q(lock_1));
  SDFHx1_ASAP7_75t_L u_flop_3 (.CLK(clk), .D(d[3]), .SE(scan_en), .SI(lock_1), .QN(q[3]));
  BUFx2_ASAP7_75t_R u_out (.A(q[3]), .Y(scan_out));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
