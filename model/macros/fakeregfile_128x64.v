// Simulation model of fakeregfile_128x64: one synchronous read port, one bit-masked write port.
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [6:0]  raddr_in,
  input             ren_in,
  input      [63:0] wdata_in,
  input      [6:0]  waddr_in,
  input             wen_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             wclk
);

  reg [63:0] mem [0:127];
  integer    word;

  initial begin
    for (word = 0; word < 128; word = word + 1) mem[word] = {$urandom, $urandom};
    rdata_out = {$urandom, $urandom};
  end

  always @(posedge wclk) begin
    if (wen_in) mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read of the word being written at the same edge returns the stored
  // bits where the mask is clear and random bits where it is set. This
  // assumes that rclk and wclk are one net.
  always @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) rdata_out <= (mem[raddr_in] & ~wmask_in) | ({$urandom, $urandom} & wmask_in);
    else if (ren_in) rdata_out <= mem[raddr_in];
  end

endmodule
