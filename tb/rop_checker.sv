// Port monitor: feeds accepted quads to the reference and checks the reset and handshake rules.
module rop_checker
  import rop_ref_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         reg_clk,
  input logic         reg_rst_n,

  input logic         sx0_valid,
  input logic         sx0_ready,
  input logic [175:0] sx0_quad,
  input logic         sx1_valid,
  input logic         sx1_ready,
  input logic [175:0] sx1_quad,

  input logic         l2f_link_up,
  input logic         l2e_link_up,

  input logic         rp_req,
  input logic         rp_ack
);

  localparam int READY_FALL = 3;     // edges that sample rst_n low before both ports close
  localparam int READY_QUIET = 64;   // clocks after the reset pin rises with both ports still closed
  localparam int READY_OPEN = 101;   // clocks after the reset pin rises by which the ports open
  localparam int LINK_FALL = 3;      // edges that sample rst_n low before both links are low
  localparam int LINK_RISE_MIN = 3;
  localparam int LINK_RISE_MAX = 200;

  bit     armed = 1'b0;              // set by the bench once the power-up reset has acted
  longint samples_accepted = 0;
  longint quads_accepted = 0;        // quads with a covered sample

  // TABLE WRITE WATCH
  // While armed, a quad taken by a port that has closed since the request rose is
  // taken after the ports reopened, so it blends with the value being written.
  bit          watch_armed = 1'b0;
  logic [11:0] watch_address;
  logic [31:0] watch_data;
  bit          watch_closed[2];

  function automatic void watch_table(logic [11:0] address, logic [31:0] data);
    watch_armed = 1'b1;
    watch_address = address;
    watch_data = data;
    watch_closed[0] = 1'b0;
    watch_closed[1] = 1'b0;
  endfunction

  // ACCEPTED QUADS
  function automatic void take(int port, logic [175:0] bits);
    quad_t quad;
    quad = quad_t'(bits);
    if (watch_armed && watch_closed[port]) begin
      ref_register_write(watch_address, watch_data);
      watch_armed = 1'b0;
    end
    samples_accepted += $countones(quad.coverage);
    quads_accepted += longint'(quad.coverage != '0);
    ref_quad(quad);
  endfunction

  always @(posedge clk) begin
    if (sx0_valid && sx0_ready) take(0, sx0_quad);
    if (sx1_valid && sx1_ready) take(1, sx1_quad);
    if (watch_armed && rp_req) begin
      if (!sx0_ready) watch_closed[0] = 1'b1;
      if (!sx1_ready) watch_closed[1] = 1'b1;
    end
  end

  // CORE RESET AT THE PORTS
  int  low_edges = 0;                // edges in a row that sampled rst_n low
  int  high_edges = 0;               // edges since rst_n was last sampled low
  bit  seen_reset = 1'b0;
  bit  opened = 1'b0;                // a port was ready since the reset

  // A register access in progress may hold the ports closed for its drain.
  always @(posedge clk) begin
    if (armed && seen_reset) begin
      if (low_edges >= READY_FALL || (low_edges == 0 && high_edges <= READY_QUIET)) begin
        if (sx0_ready || sx1_ready)
          rop_tb_pkg::error($sformatf("quad port ready %0d clocks into or after a core reset", low_edges > 0 ? low_edges : high_edges));
      end
      if (sx0_ready || sx1_ready) opened = 1'b1;
      if (low_edges == 0 && high_edges == READY_OPEN + 1 && !opened && !rp_req && !rp_ack)
        rop_tb_pkg::error($sformatf("quad ports still closed %0d clocks after a core reset", READY_OPEN));
      if ((low_edges >= LINK_FALL || (low_edges == 0 && high_edges <= LINK_RISE_MIN)) && (l2f_link_up || l2e_link_up))
        rop_tb_pkg::error("L2 link up during a core reset");
      if (low_edges == 0 && high_edges > LINK_RISE_MAX && (!l2f_link_up || !l2e_link_up))
        rop_tb_pkg::error($sformatf("L2 link down %0d clocks after the core reset", high_edges));
    end
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      seen_reset = 1'b1;
      opened = 1'b0;
    end else begin
      low_edges = 0;
      high_edges++;
    end
  end

  // REGISTER HANDSHAKE
  bit req_before;
  bit ack_before;
  int acks_for_request;

  always @(posedge reg_clk) begin
    if (armed && reg_rst_n) begin
      if (rp_req && !req_before) acks_for_request = 0;
      if (rp_ack && !ack_before) begin
        acks_for_request++;
        if (!rp_req) rop_tb_pkg::error("rp_ack rose with no request");
        if (acks_for_request > 1) rop_tb_pkg::error("rp_ack answered one request twice");
      end
      if (!rp_ack && ack_before && rp_req) rop_tb_pkg::error("rp_ack fell while the request was still high");
    end
    if (!reg_rst_n) acks_for_request = 0;
    req_before = rp_req;
    ack_before = rp_ack;
  end

endmodule
