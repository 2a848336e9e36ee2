// One blend lane: blends one touched color of a pixel with the source color.
module rop_blend_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,        // P3 deals a color to this lane
  input  logic [31:0]  source,
  input  logic [31:0]  source_p4,   // the same color, held in P4
  input  logic [127:0] word,
  input  logic [1:0]   index,
  input  logic [63:0]  state,
  output logic [31:0]  result       // blended color, read in P5
);

  // STATE FIELDS
  logic       blend_enable;
  logic [3:0] color_source_factor;
  logic [3:0] color_destination_factor;
  logic [3:0] alpha_source_factor;
  logic [3:0] alpha_destination_factor;
  logic [3:0] color_equation;
  logic [3:0] alpha_equation;
  logic [3:0] write_mask;
  logic [31:0] constant;

  assign blend_enable = state[0];
  assign color_source_factor = state[4:1];
  assign color_destination_factor = state[8:5];
  assign alpha_source_factor = state[12:9];
  assign alpha_destination_factor = state[16:13];
  assign color_equation = state[20:17];
  assign alpha_equation = state[24:21];
  assign write_mask = state[28:25];
  assign constant = state[63:32];

  // DESTINATION COLOR
  logic [31:0] destination;
  logic [7:0]  saturate;

  assign destination = word[32*index +: 32];
  assign saturate = (source[31:24] < 8'd255 - destination[31:24]) ? source[31:24] : 8'd255 - destination[31:24];

  // LANE VALID IN P4
  logic loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= load;
    end
  end

  // CHANNELS
  logic [7:0] alpha_product;
  logic [7:0] channel_product [4];   // v0 of each channel, of which the alpha one is m(S.a, D.a)

  for (genvar c = 0; c < 4; c++) begin : g_channel
    rop_blend_channel #(
      .ALPHA (c == 3)
    ) u_channel (
      .clk                (clk),
      .load_operands      (load),
      .load_products      (loaded),
      .source_p4          (source_p4[8*c +: 8]),
      .source             (source[8*c +: 8]),
      .destination        (destination[8*c +: 8]),
      .source_alpha       (source[31:24]),
      .destination_alpha  (destination[31:24]),
      .constant           (constant[8*c +: 8]),
      .constant_alpha     (constant[31:24]),
      .saturate           (saturate),
      .source_factor      ((c == 3) ? alpha_source_factor : color_source_factor),
      .destination_factor ((c == 3) ? alpha_destination_factor : color_destination_factor),
      .equation           ((c == 3) ? alpha_equation : color_equation),
      .blend_enable       (blend_enable),
      .write_enable       (write_mask[c]),
      .advanced           (color_equation[3]),
      .alpha_product_in   (alpha_product),
      .alpha_product      (channel_product[c]),
      .result             (result[8*c +: 8])
    );
  end

  assign alpha_product = channel_product[3];

endmodule
