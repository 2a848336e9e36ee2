// Register port, reg_clk side: request capture, the request crossing and the read-data capture.
module rop_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,           // reg_rst_n after its reg_clk synchronizer

  // PINS
  input  logic        rp_req,
  input  logic        rp_write,
  input  logic [11:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  // CORE
  output logic        request,         // to the core through its synchronizer
  output logic        write,
  output logic [11:0] address,
  output logic [31:0] write_data,
  input  logic        core_ack,
  input  logic [31:0] core_read_data
);

  logic captured;
  logic ack_seen;
  logic idle;

  // The address, write flag and data are taken one edge before the request is
  // raised, and held until the handshake is over, so the core may sample them
  // at any time while it sees the request.
  assign idle = ~captured & ~request & ~rp_ack & ~ack_seen;

  always_ff @(posedge reg_clk) begin
    if (idle && rp_req) begin
      write <= rp_write;
      address <= rp_addr;
      write_data <= rp_wdata;
    end
  end

  // HANDSHAKE
  rop_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (rst_n),
    .async_in (core_ack),
    .sync_out (ack_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
      request <= 1'b0;
      rp_ack <= 1'b0;
    end else begin
      if (idle && rp_req) begin
        captured <= 1'b1;
      end else if (rp_ack && !rp_req) begin
        captured <= 1'b0;
      end

      if (captured && !request && !rp_ack) begin
        request <= 1'b1;
      end else if (rp_ack && !rp_req) begin
        request <= 1'b0;
      end

      if (request && ack_seen && !rp_ack) begin
        rp_ack <= 1'b1;
      end else if (!request && !ack_seen) begin
        rp_ack <= 1'b0;
      end
    end
  end

  // READ DATA
  // The core holds its read data steady from before it raises the acknowledge.
  always_ff @(posedge reg_clk) begin
    if (request && ack_seen && !rp_ack) begin
      rp_rdata <= core_read_data;
    end
  end

endmodule
