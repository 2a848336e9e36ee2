// Idle window of rop_top for power: both clocks running, no quads, no L2 traffic, no register access.
`timescale 1ns/1ps

module idle_power_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam int  CORE_RESET_CLOCKS = 24;
  localparam int  REG_RESET_CYCLES = 4;

  real window_start_ns;
  real window_ns;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CLOCKS) @(posedge clk);
    rst_n <= 1'b1;
  end

  // DESIGN
  wire [35:0]  scan_out;
  wire         sx0_ready;
  wire         sx1_ready;
  wire         l2f_req_valid;
  wire [25:0]  l2f_req_tile;
  wire [8:0]   l2f_req_id;
  wire         l2e_valid;
  wire [25:0]  l2e_tile;
  wire [3:0]   l2e_beat;
  wire [255:0] l2e_data;
  wire         l2f_link_up;
  wire         l2e_link_up;
  wire         rp_ack;
  wire [31:0]  rp_rdata;

  rop_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out),
    .sx0_valid      (1'b0),
    .sx0_ready      (sx0_ready),
    .sx0_quad       (176'd0),
    .sx1_valid      (1'b0),
    .sx1_ready      (sx1_ready),
    .sx1_quad       (176'd0),
    .l2f_req_valid  (l2f_req_valid),
    .l2f_req_tile   (l2f_req_tile),
    .l2f_req_id     (l2f_req_id),
    .l2f_req_credit (1'b0),
    .l2f_rsp_valid  (1'b0),
    .l2f_rsp_id     (9'd0),
    .l2f_rsp_beat   (4'd0),
    .l2f_rsp_data   (256'd0),
    .l2e_valid      (l2e_valid),
    .l2e_tile       (l2e_tile),
    .l2e_beat       (l2e_beat),
    .l2e_data       (l2e_data),
    .l2e_credit     (1'b0),
    .l2f_link_up    (l2f_link_up),
    .l2e_link_up    (l2e_link_up),
    .rp_req         (1'b0),
    .rp_write       (1'b0),
    .rp_addr        (12'd0),
    .rp_wdata       (32'd0),
    .rp_ack         (rp_ack),
    .rp_rdata       (rp_rdata)
  );

  // WINDOW
  // The simulator records activity from window_start_ns, so the block must be
  // out of reset and ready by then, and the run ends with the window.
  initial begin
    if (!$value$plusargs("window_start_ns=%f", window_start_ns) || !$value$plusargs("window_ns=%f", window_ns)) begin
      $display("FAIL");
      $fatal(1, "window_start_ns and window_ns must be given");
    end
    #(window_start_ns);
    if (sx0_ready !== 1'b1 || sx1_ready !== 1'b1 || l2f_link_up !== 1'b1 || l2e_link_up !== 1'b1) begin
      $display("FAIL");
      $fatal(1, "not ready at %.1f ns: sx0_ready %b, sx1_ready %b, l2f_link_up %b, l2e_link_up %b",
             $realtime, sx0_ready, sx1_ready, l2f_link_up, l2e_link_up);
    end
    #(window_ns);
    if ($isunknown({sx0_ready, sx1_ready, l2f_req_valid, l2e_valid, rp_ack})) begin
      $display("FAIL");
      $fatal(1, "a control output is unknown at the end of the idle window");
    end
    $display("idle window %.1f ns to %.1f ns", window_start_ns, $realtime);
    $display("PASS");
    $finish;
  end

endmodule
