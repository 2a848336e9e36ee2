// Blend stage P3: takes a pixel from P2 and deals its touched colors to the lanes.
module rop_decompress #(
  parameter int LANES = 2,
  parameter int HELD = 2,
  parameter int SOURCES = HELD + LANES + 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // P2 REGISTERS
  input  logic                   p2_valid,
  output logic                   p2_ready,
  input  logic [31:0]            p2_color,
  input  logic [3:0]             p2_coverage,
  input  logic [9:0]             p2_id,
  input  logic [127:0]           p2_word,
  input  logic [7:0]             p2_mask,
  input  logic [63:0]            p2_state,

  // PIXEL IN P3
  output logic                   valid,
  output logic [31:0]            color,
  output logic [9:0]             id,
  output logic [127:0]           word,
  output logic [63:0]            state,
  output logic [1:0]             pass,
  output logic                   last_pass,
  output logic [LANES-1:0]       lane_active,
  output logic [2*LANES-1:0]     lane_index,

  // SAMPLES FOR P6
  output logic [127:0]           old_color,       // stored color of each sample
  output logic [4*SOURCES-1:0]   sample_source    // one-hot: held ranks, lanes of the last pass, old color
);

  // TOUCHED COLORS OF THE INCOMING PIXEL
  logic [3:0] touched_in;
  logic [2:0] count_in;

  always_comb begin
    touched_in = '0;
    for (int s = 0; s < 4; s++) begin
      if (p2_coverage[s]) begin
        touched_in[p2_mask[2*s +: 2]] = 1'b1;
      end
    end
  end

  always_comb begin
    count_in = '0;
    for (int c = 0; c < 4; c++) begin
      count_in = count_in + 3'(touched_in[c]);
    end
  end

  // PASS CONTROL
  // p2_ready is itself a register, so that the long return path to P2 and
  // P1 starts at a flop. It falls for every pass but the last.
  logic       more;
  logic       accept;
  logic [3:0] coverage;
  logic [7:0] mask;
  logic [3:0] touched;
  logic [2:0] count;

  assign more = !p2_ready;
  assign accept = p2_valid && p2_ready;
  assign last_pass = p2_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      p2_ready <= 1'b1;
    end else if (more) begin
      p2_ready <= (32'(pass) + 2) * LANES >= 32'(count);
    end else begin
      valid <= p2_valid;
      p2_ready <= !(p2_valid && 32'(count_in) > LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (more) begin
      pass <= pass + 2'd1;
    end else if (accept) begin
      pass <= '0;
    end
  end

  // PIXEL REGISTERS
  always_ff @(posedge clk) begin
    if (accept) begin
      color <= p2_color;
      coverage <= p2_coverage;
      id <= p2_id;
      word <= p2_word;
      mask <= p2_mask;
      state <= p2_state;
      touched <= touched_in;
      count <= count_in;
    end
  end

  // RANKS OF THE TOUCHED COLORS
  logic [1:0] slot_rank [4];

  always_comb begin
    slot_rank[0] = '0;
    for (int c = 1; c < 4; c++) begin
      slot_rank[c] = slot_rank[c-1] + 2'(touched[c-1]);
    end
  end

  // LANE ASSIGNMENT
  // Lane j of pass p takes the color of rank p*LANES + j.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_active[j] = valid && (32'(pass) * LANES + j < 32'(count));
      lane_index[2*j +: 2] = '0;
      for (int c = 0; c < 4; c++) begin
        if (touched[c] && 32'(slot_rank[c]) == 32'(pass) * LANES + j) begin
          lane_index[2*j +: 2] = 2'(c);
        end
      end
    end
  end

  // SAMPLE SOURCES
  // Ranks below the first one of the last pass are held in P6, the others
  // come straight from the lanes.
  int last_base;

  always_comb begin
    last_base = (count == 3'd0) ? 0 : ((32'(count) - 1) / LANES) * LANES;
    for (int s = 0; s < 4; s++) begin
      old_color[32*s +: 32] = word[32*mask[2*s +: 2] +: 32];
      sample_source[SOURCES*s +: SOURCES] = '0;
      if (!coverage[s]) begin
        sample_source[SOURCES*s + SOURCES - 1] = 1'b1;
      end else if (32'(slot_rank[mask[2*s +: 2]]) < last_base) begin
        sample_source[SOURCES*s + 32'(slot_rank[mask[2*s +: 2]])] = 1'b1;
      end else begin
        sample_source[SOURCES*s + HELD + 32'(slot_rank[mask[2*s +: 2]]) - last_base] = 1'b1;
      end
    end
  end

endmodule
