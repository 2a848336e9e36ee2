// Blend stage P6: gathers the passes of a pixel and writes it back in canonical form.
module rop_recompress #(
  parameter int LANES = 2,
  parameter int HELD = 2,
  parameter int SOURCES = HELD + LANES + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // PASS IN P5
  input  logic                  valid,
  input  logic                  last_pass,
  input  logic [1:0]            pass,
  input  logic [32*LANES-1:0]   lane_result,
  input  logic [9:0]            id,
  input  logic [127:0]          old_color,
  input  logic [4*SOURCES-1:0]  sample_source,

  // P6 REGISTERS
  output logic                  p6_valid,
  output logic [9:0]            p6_id,
  output logic [127:0]          p6_word,
  output logic [7:0]            p6_mask
);

  // HELD COLORS
  // Colors of the earlier passes wait here for the last one, which follows in
  // the next clock.
  logic [31:0] held [HELD > 0 ? HELD : 1];

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      for (int r = 0; r < HELD; r++) begin
        if (valid && !last_pass && 32'(pass) * LANES + j == r) begin
          held[r] <= lane_result[32*j +: 32];
        end
      end
    end
  end

  // NEW SAMPLE COLORS
  logic [31:0] source_color [SOURCES];
  logic [31:0] sample_color [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < SOURCES; i++) begin
        if (i < HELD) begin
          source_color[i] = held[i < HELD ? i : 0];
        end else if (i < HELD + LANES) begin
          source_color[i] = lane_result[32*(i - HELD) +: 32];
        end else begin
          source_color[i] = old_color[32*s +: 32];
        end
      end
      sample_color[s] = '0;
      for (int i = 0; i < SOURCES; i++) begin
        sample_color[s] = sample_color[s] | (source_color[i] & {32{sample_source[SOURCES*s + i]}});
      end
    end
  end

  // CANONICAL INDICES
  // A sample opens a new index unless an earlier sample has its color. Equal
  // colors get equal indices, so any earlier match gives the right index.
  logic [1:0] new_index [4];
  logic [3:0] opens;
  logic [2:0] used;

  always_comb begin
    new_index[0] = '0;
    opens = 4'b0001;
    used = 3'd1;
    for (int s = 1; s < 4; s++) begin
      new_index[s] = used[1:0];
      opens[s] = 1'b1;
      for (int t = s - 1; t >= 0; t--) begin
        if (sample_color[s] == sample_color[t]) begin
          new_index[s] = new_index[t];
          opens[s] = 1'b0;
        end
      end
      used = used + 3'(opens[s]);
    end
  end

  // NEW PIXEL WORD
  // Slot k holds the color of the sample that opened index k, and stays zero
  // when no sample did.
  logic [127:0] new_word;
  logic [7:0]   new_mask;

  always_comb begin
    new_word = '0;
    for (int k = 0; k < 4; k++) begin
      for (int s = k; s < 4; s++) begin
        if (opens[s] && new_index[s] == 2'(k)) begin
          new_word[32*k +: 32] = sample_color[s];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      new_mask[2*s +: 2] = new_index[s];
    end
  end

  // P6 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
    end else begin
      p6_valid <= valid && last_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (valid && last_pass) begin
      p6_id <= id;
      p6_word <= new_word;
      p6_mask <= new_mask;
    end
  end

endmodule
