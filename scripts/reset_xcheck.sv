// Four-state reset of each level from all X with its clock gates closed, then a watch on its control outputs.
`timescale 1ns/1ps

module reset_xcheck_rop_top;

  localparam real CLK_PERIOD = 1.111;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam int  CORE_RESET_CLOCKS = 24;
  localparam int  REG_RESET_CYCLES = 4;
  localparam int  WATCH_CLOCKS = 200;

  // CLOCKS AND RESETS
  // Both clocks start high, so that a closed gate stays closed until its
  // enable is first sampled.
  logic clk = 1'b1;
  logic reg_clk = 1'b1;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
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

  // WATCH
  localparam int OUTPUTS = 7;
  localparam string NAMES [OUTPUTS] = '{"sx0_ready", "sx1_ready", "l2f_req_valid", "l2e_valid",
                                        "l2f_link_up", "l2e_link_up", "rp_ack"};
  wire [OUTPUTS-1:0] control = {rp_ack, l2e_link_up, l2f_link_up, l2e_valid, l2f_req_valid, sx1_ready, sx0_ready};
  bit  watching = 1'b0;
  int  unknown [OUTPUTS];
  real first_seen [OUTPUTS];

  // Every output is sampled before each edge of either clock.
  always @(negedge clk or negedge reg_clk) begin
    if (watching) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) first_seen[index] = $realtime;
          unknown[index]++;
        end
      end
    end
  end

  int    failing;
  string view;

  initial begin
    if (!$value$plusargs("view=%s", view)) view = "netlist";
    repeat (CORE_RESET_CLOCKS) @(posedge clk);
    rst_n <= 1'b1;
    wait (reg_rst_n === 1'b1);
    @(posedge clk);
    watching = 1'b1;
    repeat (WATCH_CLOCKS) @(posedge clk);
    watching = 1'b0;

    failing = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("%s unknown in %0d samples, first at %.3f ns", NAMES[index], unknown[index], first_seen[index]);
        failing++;
      end
    end
    $display("FIGURE xreset_unknown_outputs_%s %0d", view, failing);
    if (failing == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("%0d control outputs of rop_top unknown after reset", failing);
    end
    $finish;
  end

endmodule

module reset_xcheck_rop_slice;

  localparam real CLK_PERIOD = 1.111;
  localparam int  CORE_RESET_CLOCKS = 24;
  localparam int  WATCH_CLOCKS = 200;

  // CLOCK AND RESET
  // The clock starts high, so that a closed gate stays closed until its enable
  // is first sampled. No wake is sent, as at power-up.
  logic clk = 1'b1;
  logic rst_n = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // DESIGN
  wire [3:0]   scan_out;
  wire         sts_qcredit;
  wire         fq_valid;
  wire [25:0]  fq_tile;
  wire [5:0]   fq_line;
  wire         ev_valid;
  wire [25:0]  ev_tile;
  wire [3:0]   ev_beat;
  wire [255:0] ev_data;
  wire         sts_idle;
  wire         sts_cmd_done;

  rop_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .qd_valid      (1'b0),
    .qd_quad       (176'd0),
    .sts_qcredit   (sts_qcredit),
    .fq_valid      (fq_valid),
    .fq_tile       (fq_tile),
    .fq_line       (fq_line),
    .fd_valid      (1'b0),
    .fd_line       (6'd0),
    .fd_beat       (4'd0),
    .fd_data       (256'd0),
    .ev_valid      (ev_valid),
    .ev_tile       (ev_tile),
    .ev_beat       (ev_beat),
    .ev_data       (ev_data),
    .ev_credit     (1'b0),
    .ev_done       (1'b0),
    .bs_valid      (1'b0),
    .bs_index      (4'd0),
    .bs_word       (1'b0),
    .bs_data       (32'd0),
    .ctl_wake      (1'b0),
    .ctl_cmd_valid (1'b0),
    .ctl_cmd       (2'd0),
    .sts_idle      (sts_idle),
    .sts_cmd_done  (sts_cmd_done)
  );

  // WATCH
  localparam int OUTPUTS = 5;
  localparam string NAMES [OUTPUTS] = '{"sts_qcredit", "sts_idle", "sts_cmd_done", "fq_valid", "ev_valid"};
  wire [OUTPUTS-1:0] control = {ev_valid, fq_valid, sts_cmd_done, sts_idle, sts_qcredit};
  bit  watching = 1'b0;
  int  unknown [OUTPUTS];
  real first_seen [OUTPUTS];

  always @(negedge clk) begin
    if (watching) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) first_seen[index] = $realtime;
          unknown[index]++;
        end
      end
    end
  end

  int    failing;
  string view;

  initial begin
    if (!$value$plusargs("view=%s", view)) view = "netlist";
    repeat (CORE_RESET_CLOCKS) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    watching = 1'b1;
    repeat (WATCH_CLOCKS) @(posedge clk);
    watching = 1'b0;

    failing = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("%s unknown in %0d samples, first at %.3f ns", NAMES[index], unknown[index], first_seen[index]);
        failing++;
      end
    end
    $display("FIGURE xreset_unknown_outputs_%s %0d", view, failing);
    if (failing == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("%0d control outputs of rop_slice unknown after reset", failing);
    end
    $finish;
  end

endmodule
