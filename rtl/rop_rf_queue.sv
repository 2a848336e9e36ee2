// Fragment-queue register file: 32x46 with one read and one write port.
module rop_rf_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}})
  );

  // ONE ACCESS PER WORD
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && read && write_address == read_address)) else $error("queue: a read meets a write of the same entry");
    end
  end

endmodule
