// Simulation model of fakeregfile_32x46: one synchronous read port, one bit-masked write port.
module fakeregfile_32x46 (
  output reg [45:0] rdata_out,
  input      [4:0]  raddr_in,
  input             ren_in,
  input      [45:0] wdata_in,
  input      [4:0]  waddr_in,
  input             wen_in,
  input      [45:0] wmask_in,
  input             rclk,
  input             wclk
);

  reg [45:0] mem [0:31];
  reg [63:0] noise;
  integer    word;

  initial begin
    for (word = 0; word < 32; word = word + 1) begin
      noise = {$urandom, $urandom};
      mem[word] = noise[45:0];
    end
    noise = {$urandom, $urandom};
    rdata_out = noise[45:0];
  end

  always @(posedge wclk) begin
    if (wen_in) mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read of the word being written at the same edge returns the stored
  // bits where the mask is clear and random bits where it is set. This
  // assumes that rclk and wclk are one net.
  always @(posedge rclk) begin
    noise = {$urandom, $urandom};
    if (ren_in && wen_in && raddr_in == waddr_in) rdata_out <= (mem[raddr_in] & ~wmask_in) | (noise[45:0] & wmask_in);
    else if (ren_in) rdata_out <= mem[raddr_in];
  end

endmodule
