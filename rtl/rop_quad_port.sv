// Quad input port: a two-entry buffer of pin registers with a registered ready.
module rop_quad_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,

  // PINS
  input  logic         sx_valid,
  output logic         sx_ready,
  input  logic [175:0] sx_quad,

  // DISTRIBUTOR
  input  logic         pop,
  input  logic         other_pop,
  input  logic [1:0]   ahead_init,     // quads of the other port ahead of one taken at this edge
  output logic         push,
  output logic [1:0]   count,
  output logic         head_valid,
  output logic [175:0] head_quad,
  output logic [1:0]   head_ahead,
  output logic [2:0]   head_slice,
  output logic         head_covered,
  output logic [2:0]   second_slice,   // the entry behind the head, held when count is 2
  output logic         second_covered,
  output logic [7:0]   wake
);

  logic [175:0] entry_quad [2];
  logic [1:0]   entry_ahead [2];
  logic [1:0]   entry_covered;
  logic         head;
  logic         head_data;           // copy of head for the wide read
  logic         tail;
  logic [1:0]   count_next;
  logic         ready_next;
  logic [2:0]   incoming_slice;
  logic [2:0]   entry_slice [2];
  logic [1:0]   entry_valid;

  assign push = sx_valid & sx_ready;
  assign tail = head ^ count[0];
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // READY
  assign ready_next = rst_n & port_open & (count_next <= 2'd1);

  always_ff @(posedge clk) begin
    sx_ready <= ready_next;
  end

  // OCCUPANCY
  // The wide read of the head quad has its own copy of the head pointer, so
  // that the issue decision does not wait for the buffers of its select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
      head_data <= 1'b0;
    end else begin
      count <= count_next;
      if (pop) begin
        head <= ~head;
        head_data <= ~head_data;
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push && tail == i[0]) begin
        entry_quad[i] <= sx_quad;
        entry_covered[i] <= |sx_quad[143:128];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push && tail == i[0]) begin
        entry_ahead[i] <= ahead_init;
      end else if (other_pop && entry_ahead[i] != 2'd0) begin
        entry_ahead[i] <= entry_ahead[i] - 2'd1;
      end
    end
  end

  assign head_valid = count != 2'd0;
  assign head_quad = entry_quad[head_data];
  assign head_ahead = entry_ahead[head];
  assign head_covered = entry_covered[head];
  assign second_covered = entry_covered[~head];

  // WAKE
  // The slice is {tile_y[0], tile_x[1:0]}, which is {qy[1], qx[2:1]} of the quad.
  assign incoming_slice = {sx_quad[159], sx_quad[146:145]};
  assign entry_slice[0] = {entry_quad[0][159], entry_quad[0][146:145]};
  assign entry_slice[1] = {entry_quad[1][159], entry_quad[1][146:145]};
  assign head_slice = entry_slice[head];
  assign second_slice = entry_slice[~head];
  assign entry_valid[0] = count[1] | (count[0] & ~head);
  assign entry_valid[1] = count[1] | (count[0] & head);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      wake[s] = (push & incoming_slice == s[2:0])
              | (entry_valid[0] & entry_slice[0] == s[2:0])
              | (entry_valid[1] & entry_slice[1] == s[2:0]);
    end
  end

endmodule
