// Evict arbiter: grants held beats round-robin against the L2 beat credits.
module rop_evict_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_up,

  // SPINE
  input  logic [7:0]   arrive,         // a beat entered the holding of that slice
  output logic         grant_valid,
  output logic [2:0]   grant_slice,
  input  logic         sent_valid,     // a beat leaves on the evict channel
  input  logic [2:0]   sent_slice,
  output logic         done_valid,
  output logic [2:0]   done_slice,
  input  logic         l2e_credit
);

  localparam logic [4:0] CREDITS = 5'd16;

  logic [1:0] held [8];
  logic [7:0] eligible;
  logic [4:0] credits;
  logic       credit_in;
  logic       found;
  logic [7:0] grant;

  // CREDIT INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= l2e_credit & link_up;
    end
  end

  // ROUND ROBIN
  // A beat that arrives now is eligible at once, so the loop back to the
  // slice's slot credit is one clock shorter.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      eligible[s] = (held[s] != 2'd0) | arrive[s];
    end
  end

  assign grant_valid = found & link_up & (credits != 5'd0);

  rop_round_robin u_round_robin (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (eligible),
    .advance     (grant_valid),
    .found       (found),
    .grant       (grant),
    .grant_index (grant_slice)
  );

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        held[s] <= 2'd0;
      end else if (arrive[s] != (grant_valid && grant[s])) begin
        held[s] <= arrive[s] ? held[s] + 2'd1 : held[s] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
    end else if (credit_in != grant_valid) begin
      credits <= credit_in ? credits + 5'd1 : credits - 5'd1;
    end
  end

  // SENT ORDER
  // The L2 returns beat credits in the order the beats were sent, so each
  // credit belongs to the slice at the head of this queue.
  logic [2:0] sent_order [16];
  logic [3:0] sent_head;
  logic [3:0] sent_tail;
  logic [4:0] sent_count;
  logic       sent_push;
  logic       sent_pop;

  assign sent_push = sent_valid;
  assign sent_pop = credit_in & (sent_count != 5'd0);

  always_ff @(posedge clk) begin
    if (sent_push) begin
      sent_order[sent_tail] <= sent_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_head <= 4'd0;
      sent_tail <= 4'd0;
      sent_count <= 5'd0;
    end else begin
      if (sent_push) begin
        sent_tail <= sent_tail + 4'd1;
      end
      if (sent_pop) begin
        sent_head <= sent_head + 4'd1;
      end
      if (sent_push != sent_pop) begin
        sent_count <= sent_push ? sent_count + 5'd1 : sent_count - 5'd1;
      end
    end
  end

  assign done_valid = sent_pop;
  assign done_slice = sent_order[sent_head];

endmodule
