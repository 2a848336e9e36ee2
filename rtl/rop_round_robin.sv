// Round-robin choice of one of eight requests, starting after the last grant.
module rop_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] request,
  input  logic       advance,          // the choice is taken at this edge
  output logic       found,
  output logic [7:0] grant,            // one-hot
  output logic [2:0] grant_index
);

  logic [7:0] last_mask;               // ones above the last grant
  logic [7:0] next_mask;
  logic [7:0] masked;
  logic [7:0] candidates;

  // The lowest request under the mask wins, else the lowest of all.
  assign masked = request & last_mask;
  assign candidates = (masked != 8'h00) ? masked : request;
  assign grant = candidates & (~candidates + 8'h01);
  assign found = request != 8'h00;

  always_comb begin
    grant_index = 3'd0;
    for (int s = 0; s < 8; s++) begin
      if (grant[s]) begin
        grant_index = s[2:0];
      end
    end
  end

  assign next_mask = ~((grant << 1) - 8'h01);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_mask <= 8'hFF;
    end else if (advance && found) begin
      last_mask <= next_mask;
    end
  end

endmodule
