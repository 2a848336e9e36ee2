// Quad port driver: presents queued quads and holds each until the port takes it.
module rop_quad_driver (
  input  logic         clk,
  input  logic         enable,  // low stops new quads, a presented one stays
  input  logic         ready,
  output logic         valid,
  output logic [175:0] quad
);

  logic [175:0] queue_quad[$];
  int           queue_gap[$];  // idle clocks before the quad is presented

  initial begin
    valid = 1'b0;
    quad = '0;
  end

  function automatic void push(logic [175:0] next_quad, int gap);
    queue_quad.push_back(next_quad);
    queue_gap.push_back(gap);
  endfunction

  function automatic int pending();
    return queue_quad.size();
  endfunction

  function automatic bit idle();
    return queue_quad.size() == 0 && !valid;
  endfunction

  function automatic bit holds_state(int entry);
    foreach (queue_quad[position]) begin
      if (queue_quad[position][175:172] == 4'(entry)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // PRESENT AND HOLD
  always @(posedge clk) begin
    logic busy;
    busy = valid;
    if (valid && ready) begin
      busy = 1'b0;
      void'(queue_quad.pop_front());
      void'(queue_gap.pop_front());
    end
    if (!busy) begin
      valid <= 1'b0;
      if (queue_quad.size() > 0 && enable) begin
        if (queue_gap[0] > 0) begin
          queue_gap[0] = queue_gap[0] - 1;
        end else begin
          valid <= 1'b1;
          quad <= queue_quad[0];
        end
      end
    end
  end

endmodule
