// Simulation model of fakeram_256x128: single port, synchronous read, one write per clock.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];
  integer     word;

  initial begin
    for (word = 0; word < 256; word = word + 1) mem[word] = {$urandom, $urandom, $urandom, $urandom};
    rd_out = {$urandom, $urandom, $urandom, $urandom};
  end

  // The output is scrambled by a write, so that no reader can lean on it
  // holding the last read.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
