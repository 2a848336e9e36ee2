// Quad distributor: sends each quad to its slice against that slice's quad credits.
module rop_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         drain,          // close both ports until released
  input  logic         wake_all,

  // PORT 0
  input  logic         port0_valid,
  input  logic [175:0] port0_quad,
  input  logic [1:0]   port0_ahead,
  input  logic [2:0]   port0_slice,
  input  logic         port0_covered,
  input  logic [2:0]   port0_second_slice,
  input  logic         port0_second_covered,
  input  logic [1:0]   port0_count,
  input  logic         port0_push,
  input  logic [7:0]   port0_wake,
  output logic         port0_pop,
  output logic [1:0]   port0_ahead_init,

  // PORT 1
  input  logic         port1_valid,
  input  logic [175:0] port1_quad,
  input  logic [1:0]   port1_ahead,
  input  logic [2:0]   port1_slice,
  input  logic         port1_covered,
  input  logic [2:0]   port1_second_slice,
  input  logic         port1_second_covered,
  input  logic [1:0]   port1_count,
  input  logic [7:0]   port1_wake,
  output logic         port1_pop,
  output logic [1:0]   port1_ahead_init,

  output logic         port_open,

  // SPINE
  output logic         bus0_valid,
  output logic [2:0]   bus0_slice,
  output logic [175:0] bus0_quad,
  output logic         bus1_valid,
  output logic [2:0]   bus1_slice,
  output logic [175:0] bus1_quad,
  input  logic [7:0]   credit_return,
  output logic [7:0]   wake,

  // STATUS
  output logic         credits_full,
  output logic         empty
);

  localparam logic [2:0] CREDITS = 3'd7;

  logic [2:0] credit [8];
  logic       blocked0;
  logic       blocked1;
  logic       go0;
  logic       go1;
  logic [7:0] credit_ok;
  logic [7:0] credit_take;
  logic [7:0] slice_full;
  logic       started;

  // ORDER
  // A head quad waits while an older quad of the other port, at its head or
  // behind it, is bound for the same slice. The ahead count tells how many
  // quads of the other port are older; between quads taken at the same edge
  // port 0 counts as older.
  assign blocked0 = ((port0_ahead != 2'd0) & port1_covered & (port1_slice == port0_slice))
                  | ((port0_ahead == 2'd2) & port1_second_covered & (port1_second_slice == port0_slice));
  assign blocked1 = ((port1_ahead != 2'd0) & port0_covered & (port0_slice == port1_slice))
                  | ((port1_ahead == 2'd2) & port0_second_covered & (port0_second_slice == port1_slice));

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_ok[s] = credit[s] != 3'd0;
    end
  end

  // ISSUE
  // Quads with no covered sample leave without a credit, since they change nothing.
  assign go0 = port0_valid & (~port0_covered | (credit_ok[port0_slice] & ~blocked0));
  assign go1 = port1_valid & (~port1_covered | (credit_ok[port1_slice] & ~blocked1));

  assign port0_pop = go0;
  assign port1_pop = go1;
  assign port0_ahead_init = port1_count - {1'b0, go1};
  assign port1_ahead_init = port0_count + {1'b0, port0_push} - {1'b0, go0};

  assign bus0_valid = go0 & port0_covered;
  assign bus0_slice = port0_slice;
  assign bus0_quad = port0_quad;
  assign bus1_valid = go1 & port1_covered;
  assign bus1_slice = port1_slice;
  assign bus1_quad = port1_quad;

  // CREDITS
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_take[s] = (bus0_valid & port0_slice == s[2:0]) | (bus1_valid & port1_slice == s[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        credit[s] <= 3'd0;
      end else if (credit_return[s] != credit_take[s]) begin
        credit[s] <= credit_return[s] ? credit[s] + 3'd1 : credit[s] - 3'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_full[s] = credit[s] == CREDITS;
    end
  end

  assign credits_full = &slice_full;

  // PORTS OPEN
  // The ports stay shut after a reset until every slice has cleared its tags
  // and returned its credits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (credits_full) begin
      started <= 1'b1;
    end
  end

  assign port_open = started & ~drain;
  assign empty = ~port0_valid & ~port1_valid;

  // WAKE
  assign wake = port0_wake | port1_wake | ~slice_full | {8{wake_all}};

endmodule
