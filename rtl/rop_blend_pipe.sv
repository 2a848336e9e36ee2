// Blend pipeline of a slice, stages P3 to P6.
module rop_blend_pipe #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  // P2 REGISTERS
  input  logic         p2_valid,
  output logic         p2_ready,
  input  logic [31:0]  p2_color,
  input  logic [3:0]   p2_coverage,
  input  logic [9:0]   p2_id,
  input  logic [127:0] p2_word,
  input  logic [7:0]   p2_mask,
  input  logic [63:0]  p2_state,

  // SCOREBOARD
  output logic [3:0]   stage_valid,
  output logic [39:0]  stage_id,

  // P6 REGISTERS
  output logic         p6_valid,
  output logic [9:0]   p6_id,
  output logic [127:0] p6_word,
  output logic [7:0]   p6_mask
);

  // Colors of all passes but the last are held until the last one reaches
  // P6. Every such pass fills all lanes, so at most LANES * (passes - 1).
  localparam int PASSES = (4 + LANES - 1) / LANES;
  localparam int HELD = LANES * (PASSES - 1);
  localparam int SOURCES = HELD + LANES + 1;

  // P3 DECOMPRESS
  logic                   p3_valid;
  logic [31:0]            p3_color;
  logic [9:0]             p3_id;
  logic [127:0]           p3_word;
  logic [63:0]            p3_state;
  logic [1:0]             p3_pass;
  logic                   p3_last_pass;
  logic [LANES-1:0]       p3_lane_active;
  logic [2*LANES-1:0]     p3_lane_index;
  logic [127:0]           p3_old_color;
  logic [4*SOURCES-1:0]   p3_sample_source;

  rop_decompress #(
    .LANES   (LANES),
    .HELD    (HELD),
    .SOURCES (SOURCES)
  ) u_decompress (
    .clk           (clk),
    .rst_n         (rst_n),
    .p2_valid      (p2_valid),
    .p2_ready      (p2_ready),
    .p2_color      (p2_color),
    .p2_coverage   (p2_coverage),
    .p2_id         (p2_id),
    .p2_word       (p2_word),
    .p2_mask       (p2_mask),
    .p2_state      (p2_state),
    .valid         (p3_valid),
    .color         (p3_color),
    .id            (p3_id),
    .word          (p3_word),
    .state         (p3_state),
    .pass          (p3_pass),
    .last_pass     (p3_last_pass),
    .lane_active   (p3_lane_active),
    .lane_index    (p3_lane_index),
    .old_color     (p3_old_color),
    .sample_source (p3_sample_source)
  );

  // PIXEL ALONGSIDE THE LANES
  // Every pass carries the old colors and sources, and P6 uses those of the
  // last one.
  logic                   p4_valid;
  logic [31:0]            p4_color;
  logic [9:0]             p4_id;
  logic [127:0]           p4_old_color;
  logic [4*SOURCES-1:0]   p4_sample_source;
  logic [1:0]             p4_pass;
  logic                   p4_last_pass;

  logic                   p5_valid;
  logic [9:0]             p5_id;
  logic [127:0]           p5_old_color;
  logic [4*SOURCES-1:0]   p5_sample_source;
  logic [1:0]             p5_pass;
  logic                   p5_last_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p3_valid) begin
      p4_color <= p3_color;
      p4_id <= p3_id;
      p4_old_color <= p3_old_color;
      p4_sample_source <= p3_sample_source;
      p4_pass <= p3_pass;
      p4_last_pass <= p3_last_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (p4_valid) begin
      p5_id <= p4_id;
      p5_old_color <= p4_old_color;
      p5_sample_source <= p4_sample_source;
      p5_pass <= p4_pass;
      p5_last_pass <= p4_last_pass;
    end
  end

  // LANES, P4 AND P5
  logic [32*LANES-1:0] lane_result;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    rop_blend_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .load      (p3_lane_active[j]),
      .source    (p3_color),
      .source_p4 (p4_color),
      .word      (p3_word),
      .index     (p3_lane_index[2*j +: 2]),
      .state     (p3_state),
      .result    (lane_result[32*j +: 32])
    );
  end

  // P6 RECOMPRESS
  rop_recompress #(
    .LANES   (LANES),
    .HELD    (HELD),
    .SOURCES (SOURCES)
  ) u_recompress (
    .clk           (clk),
    .rst_n         (rst_n),
    .valid         (p5_valid),
    .last_pass     (p5_last_pass),
    .pass          (p5_pass),
    .lane_result   (lane_result),
    .id            (p5_id),
    .old_color     (p5_old_color),
    .sample_source (p5_sample_source),
    .p6_valid      (p6_valid),
    .p6_id         (p6_id),
    .p6_word       (p6_word),
    .p6_mask       (p6_mask)
  );

  // STAGES IN FLIGHT
  assign stage_valid = {p6_valid, p5_valid, p4_valid, p3_valid};
  assign stage_id = {p6_id, p5_id, p4_id, p3_id};

endmodule
