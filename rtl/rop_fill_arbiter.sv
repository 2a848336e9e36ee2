// Fill-request arbiter: records each slice's open fill and sends requests round-robin.
module rop_fill_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            link_up,

  // SPINE
  input  logic            request_valid,
  input  logic [2:0]      request_slice,
  input  logic [25:0]     request_tile,
  input  logic [5:0]      request_line,

  // OPEN FILLS
  input  logic [7:0]      fill_close,
  output logic [7:0]      fill_open,
  output logic [7:0][5:0] fill_line,

  // L2 FILL REQUESTS
  output logic            l2f_req_valid,
  output logic [25:0]     l2f_req_tile,
  output logic [8:0]      l2f_req_id,
  input  logic            l2f_req_credit
);

  localparam logic [3:0] CREDITS = 4'd8;

  logic [25:0] tile [8];
  logic [7:0]  waiting;
  logic [3:0]  credits;
  logic        credit_in;
  logic        found;
  logic [7:0]  grant;
  logic [2:0]  pick;
  logic        send;
  logic [7:0]  arrived;
  logic [25:0] grant_tile;
  logic [5:0]  grant_line;

  // CREDIT INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= l2f_req_credit & link_up;
    end
  end

  // OPEN FILLS
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      arrived[s] = request_valid & (request_slice == s[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        fill_open[s] <= 1'b0;
      end else if (arrived[s]) begin
        fill_open[s] <= 1'b1;
      end else if (fill_close[s]) begin
        fill_open[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (arrived[s]) begin
        tile[s] <= request_tile;
        fill_line[s] <= request_line;
      end
    end
  end

  // ROUND ROBIN
  assign send = found & link_up & (credits != 4'd0);

  rop_round_robin u_round_robin (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (waiting),
    .advance     (send),
    .found       (found),
    .grant       (grant),
    .grant_index (pick)
  );

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        waiting[s] <= 1'b0;
      end else if (arrived[s]) begin
        waiting[s] <= 1'b1;
      end else if (send && grant[s]) begin
        waiting[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
    end else if (credit_in != send) begin
      credits <= credit_in ? credits + 4'd1 : credits - 4'd1;
    end
  end

  // OUTPUT REGISTERS
  always_comb begin
    grant_tile = 26'd0;
    grant_line = 6'd0;
    for (int s = 0; s < 8; s++) begin
      grant_tile = grant_tile | (tile[s] & {26{grant[s]}});
      grant_line = grant_line | (fill_line[s] & {6{grant[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2f_req_valid <= 1'b0;
    end else begin
      l2f_req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      l2f_req_tile <= grant_tile;
      l2f_req_id <= {pick, grant_line};
    end
  end

endmodule
