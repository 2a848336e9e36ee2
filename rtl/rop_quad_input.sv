// Quad input register and the four-entry quad buffer in front of the tag read.
module rop_quad_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         qd_valid,
  input  logic [175:0] qd_quad,
  input  logic         take,            // the candidate moves into Q1 at this edge
  output logic         candidate_valid,
  output logic [175:0] candidate_quad,
  output logic         next_valid,      // candidate of the next clock
  output logic [5:0]   next_index,
  output logic         busy
);

  logic         q0_valid;
  logic [175:0] q0_quad;
  logic [175:0] buffer_quad [4];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic         buffer_empty;
  logic         take_buffer;
  logic         take_input;
  logic         push;
  logic         buffer_room;
  logic [2:0]   remaining;

  function automatic logic [5:0] tag_index(input logic [175:0] quad);
    return {quad[162:160], quad[149:147]};
  endfunction

  // QUAD BUFFER
  // Q0 goes straight into Q1 when the buffer is empty, and holds its quad
  // while the buffer is full, since it is one of the seven credited places.
  assign buffer_empty = count == 3'd0;
  assign take_buffer = take & ~buffer_empty;
  assign take_input = take & buffer_empty;
  assign remaining = count - 3'(take_buffer);
  assign buffer_room = remaining != 3'd4;
  assign push = q0_valid & ~take_input & buffer_room;

  // Q0
  always_ff @(posedge clk) begin
    if (!rst_n) q0_valid <= 1'b0;
    else if (q0_valid | qd_valid) q0_valid <= qd_valid | (q0_valid & ~take_input & ~push);
  end

  always_ff @(posedge clk) begin
    if (qd_valid) q0_quad <= qd_quad;
  end

  always_ff @(posedge clk) begin
    if (rst_n && qd_valid) begin
      assert (!q0_valid || take_input || push) else $error("quad input: a quad arrived without a credit");
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else if (push | take_buffer) begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + 2'(take_buffer);
      count         <= count + 3'(push) - 3'(take_buffer);
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (push && write_pointer == 2'(entry)) buffer_quad[entry] <= q0_quad;
    end
  end

  assign candidate_valid = ~buffer_empty | q0_valid;
  assign candidate_quad = buffer_empty ? q0_quad : buffer_quad[read_pointer];

  // NEXT CANDIDATE
  // Its index goes into the tag port register one clock ahead of the read.
  always_comb begin
    next_valid = qd_valid;
    next_index = tag_index(qd_quad);
    if (remaining != 3'd0) begin
      next_valid = 1'b1;
      next_index = tag_index(buffer_quad[read_pointer + 2'(take_buffer)]);
    end else if (push) begin
      next_valid = 1'b1;
      next_index = tag_index(q0_quad);
    end
  end

  assign busy = q0_valid | ~buffer_empty;

endmodule
