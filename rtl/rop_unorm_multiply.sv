// Product of two unorm8 values, rounded to the nearest unorm8.
module rop_unorm_multiply (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // The /255 rounding is folded into the partial products, since
  // (t + (t >> 8)) >> 8 with t = a*b + 128 equals (a*b*257 + 32896) >> 16.
  // Every row therefore enters the tree twice, eight places apart, and a
  // separate rounding adder after the multiply is avoided.
  logic [23:0] total;

  always_comb begin
    total = 24'd32896;
    for (int i = 0; i < 8; i++) begin
      total = total + (24'(a & {8{b[i]}}) << i);
      total = total + (24'(a & {8{b[i]}}) << (i + 8));
    end
  end

  assign product = total[23:16];

endmodule
