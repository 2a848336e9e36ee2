// Simulation model of fakeram7_64x28: single port, synchronous read, one write per clock.
module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input      [5:0]  addr_in,
  input             we_in,
  input      [27:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [27:0] mem [0:63];
  integer    word;

  initial begin
    for (word = 0; word < 64; word = word + 1) mem[word] = $urandom % (1 << 28);
    rd_out = $urandom % (1 << 28);
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= $urandom % (1 << 28);
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
