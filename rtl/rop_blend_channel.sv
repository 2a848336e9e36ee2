// One channel of a blend lane, from operand choice in P3 to the clamped result after P5.
module rop_blend_channel #(
  parameter bit ALPHA = 1'b0
) (
  input  logic       clk,
  input  logic       load_operands,
  input  logic       load_products,
  input  logic [7:0] source_p4,           // S.c in P4, held once for all lanes

  // P3 OPERANDS
  input  logic [7:0] source,
  input  logic [7:0] destination,
  input  logic [7:0] source_alpha,
  input  logic [7:0] destination_alpha,
  input  logic [7:0] constant,
  input  logic [7:0] constant_alpha,
  input  logic [7:0] saturate,            // min(S.a, 255 - D.a)
  input  logic [3:0] source_factor,
  input  logic [3:0] destination_factor,
  input  logic [3:0] equation,
  input  logic       blend_enable,
  input  logic       write_enable,
  input  logic       advanced,

  // P5
  input  logic [7:0] alpha_product_in,    // m(S.a, D.a), from the alpha channel
  output logic [7:0] alpha_product,
  output logic [7:0] result
);

  // Every equation is reduced to sat(base +- u0 +- u1 +- {1,2}*w + {0, m(S.a, D.a)})
  // with u0 = m(S.c, .), u1 = m(D.c, .), base = S.c + D.c and w one of v0,
  // min(u0, u1) or max(u0, u1). Because m(a, 255 - b) = a - m(a, b) for every
  // pair, X = base - m(S.c, D.a) - m(D.c, S.a), so darken, lighten and
  // difference need only those two products and no channel needs more than three.
  localparam logic [3:0] F_ZERO = 4'd0;
  localparam logic [3:0] F_ONE = 4'd1;
  localparam logic [3:0] F_SOURCE_ALPHA = 4'd6;
  localparam logic [3:0] F_DESTINATION_ALPHA = 4'd8;

  localparam logic [1:0] W_NONE = 2'd0;
  localparam logic [1:0] W_V0 = 2'd1;
  localparam logic [1:0] W_MIN = 2'd2;
  localparam logic [1:0] W_MAX = 2'd3;

  // Codes 2 to 13 come in pairs of a value and its complement, and 1 is the
  // complement of 0. The pick from S and K alone is the same in every lane,
  // so synthesis can share it between them.
  function automatic logic [7:0] factor_value(
    input logic [3:0] code,
    input logic [7:0] source_value,
    input logic [7:0] destination_value,
    input logic [7:0] source_alpha_value,
    input logic [7:0] destination_alpha_value,
    input logic [7:0] constant_value,
    input logic [7:0] constant_alpha_value,
    input logic [7:0] saturate_value
  );
    logic [7:0] picked;
    case (code[3:1])
      3'd0: picked = 8'd0;
      3'd1: picked = source_value;
      3'd2: picked = destination_value;
      3'd3: picked = source_alpha_value;
      3'd4: picked = destination_alpha_value;
      3'd5: picked = constant_value;
      3'd6: picked = constant_alpha_value;
      default: picked = code[0] ? 8'd0 : saturate_value;
    endcase
    factor_value = (code[0] && code != 4'd15) ? ~picked : picked;
  endfunction

  // P3 EQUATION DECODE
  logic [3:0] code_u0;
  logic [3:0] code_u1;
  logic       use_base;
  logic [1:0] mode_u0;      // {in sum, negated}
  logic [1:0] mode_u1;
  logic [1:0] select_w;
  logic       double_w;
  logic       negate_w;
  logic       add_alpha;
  logic       excess_v0;    // v0 = m(pos(D.a - D.c), pos(S.a - S.c))
  logic       lower_branch;

  // overlay tests the destination, hard light the source
  always_comb begin
    if (equation == 4'd10) begin
      lower_branch = {destination, 1'b0} <= {1'b0, destination_alpha};
    end else begin
      lower_branch = {source, 1'b0} <= {1'b0, source_alpha};
    end
  end

  always_comb begin
    code_u0 = source_factor;
    code_u1 = destination_factor;
    use_base = 1'b0;
    mode_u0 = 2'b10;
    mode_u1 = 2'b10;
    select_w = W_NONE;
    double_w = 1'b0;
    negate_w = 1'b0;
    add_alpha = 1'b0;
    excess_v0 = 1'b0;

    if (!write_enable) begin
      // the alpha u0 still carries m(S.a, D.a) for the color channels
      code_u0 = ALPHA ? F_DESTINATION_ALPHA : F_ZERO;
      code_u1 = F_ONE;
      mode_u0 = 2'b00;
    end else if (!blend_enable) begin
      code_u0 = F_ONE;
      code_u1 = F_ZERO;
    end else if (advanced && ALPHA) begin
      code_u0 = F_DESTINATION_ALPHA;
      use_base = 1'b1;
      mode_u0 = 2'b11;
      mode_u1 = 2'b00;
    end else if (advanced) begin
      code_u0 = F_DESTINATION_ALPHA;
      code_u1 = F_SOURCE_ALPHA;
      use_base = 1'b1;
      mode_u0 = 2'b11;
      mode_u1 = 2'b11;
      case (equation)
        4'd8: begin
          select_w = W_V0;
        end
        4'd9: begin
          mode_u0 = 2'b00;
          mode_u1 = 2'b00;
          select_w = W_V0;
          negate_w = 1'b1;
        end
        4'd10, 4'd13: begin
          select_w = W_V0;
          double_w = 1'b1;
          if (!lower_branch) begin
            negate_w = 1'b1;
            add_alpha = 1'b1;
            excess_v0 = 1'b1;
          end
        end
        4'd11: begin
          mode_u0 = 2'b00;
          mode_u1 = 2'b00;
          select_w = W_MAX;
          negate_w = 1'b1;
        end
        4'd12: begin
          mode_u0 = 2'b00;
          mode_u1 = 2'b00;
          select_w = W_MIN;
          negate_w = 1'b1;
        end
        4'd14: begin
          mode_u0 = 2'b00;
          mode_u1 = 2'b00;
          select_w = W_MIN;
          double_w = 1'b1;
          negate_w = 1'b1;
        end
        default: begin
          mode_u0 = 2'b00;
          mode_u1 = 2'b00;
          select_w = W_V0;
          double_w = 1'b1;
          negate_w = 1'b1;
        end
      endcase
    end else begin
      // codes 5 to 15 of a standard equation add
      case (equation)
        4'd1: begin
          mode_u1 = 2'b11;
        end
        4'd2: begin
          mode_u0 = 2'b11;
        end
        4'd3, 4'd4: begin
          code_u0 = F_ONE;
          code_u1 = F_ONE;
          mode_u0 = 2'b00;
          mode_u1 = 2'b00;
          select_w = (equation == 4'd3) ? W_MIN : W_MAX;
        end
        default: begin
        end
      endcase
    end
  end

  // P3 OPERANDS
  logic [7:0] factor_u0;
  logic [7:0] factor_u1;

  assign factor_u0 = factor_value(code_u0, source, destination, source_alpha, destination_alpha,
                                  constant, constant_alpha, ALPHA ? 8'd255 : saturate);
  assign factor_u1 = factor_value(code_u1, source, destination, source_alpha, destination_alpha,
                                  constant, constant_alpha, ALPHA ? 8'd255 : saturate);

  // P4 OPERAND REGISTERS
  logic [7:0] destination_q;
  logic [7:0] factor_u0_q;
  logic [7:0] factor_u1_q;
  logic       use_base_q;
  logic [8:0] control_q;

  always_ff @(posedge clk) begin
    if (load_operands) begin
      destination_q <= destination;
      factor_u0_q <= factor_u0;
      factor_u1_q <= factor_u1;
      use_base_q <= use_base;
      control_q <= {mode_u0, mode_u1, select_w, double_w, negate_w, add_alpha};
    end
  end

  // P4 PRODUCTS
  logic [7:0] product_u0;
  logic [7:0] product_u1;
  logic [7:0] product_v0;
  logic [8:0] base;

  rop_unorm_multiply u_multiply_u0 (
    .a       (source_p4),
    .b       (factor_u0_q),
    .product (product_u0)
  );

  rop_unorm_multiply u_multiply_u1 (
    .a       (destination_q),
    .b       (factor_u1_q),
    .product (product_u1)
  );

  assign base = use_base_q ? {1'b0, source_p4} + {1'b0, destination_q} : 9'd0;

  // THIRD PRODUCT
  // Only the color channels have one, P or the overlay term.
  if (ALPHA) begin : g_alpha_v0
    assign product_v0 = 8'd0;
  end else begin : g_color_v0
    logic [7:0] destination_excess;   // pos(D.a - D.c)
    logic [7:0] source_excess;        // pos(S.a - S.c)
    logic [7:0] operand_v0;
    logic [7:0] factor_v0;
    logic [7:0] operand_v0_q;
    logic [7:0] factor_v0_q;

    assign destination_excess = (destination_alpha > destination) ? destination_alpha - destination : 8'd0;
    assign source_excess = (source_alpha > source) ? source_alpha - source : 8'd0;
    assign operand_v0 = excess_v0 ? destination_excess : source;
    assign factor_v0 = excess_v0 ? source_excess : destination;

    always_ff @(posedge clk) begin
      if (load_operands) begin
        operand_v0_q <= operand_v0;
        factor_v0_q <= factor_v0;
      end
    end

    rop_unorm_multiply u_multiply_v0 (
      .a       (operand_v0_q),
      .b       (factor_v0_q),
      .product (product_v0)
    );
  end

  // P5 PRODUCT REGISTERS
  logic [7:0] product_u0_q;
  logic [7:0] product_u1_q;
  logic [7:0] product_v0_q;
  logic [8:0] base_q;
  logic [8:0] control_p5_q;

  always_ff @(posedge clk) begin
    if (load_products) begin
      product_u0_q <= product_u0;
      product_u1_q <= product_u1;
      product_v0_q <= product_v0;
      base_q <= base;
      control_p5_q <= control_q;
    end
  end

  assign alpha_product = product_u0_q;

  // P5 SUM AND CLAMP
  logic [1:0]         mode_u0_q;
  logic [1:0]         mode_u1_q;
  logic [1:0]         select_w_q;
  logic               double_w_q;
  logic               negate_w_q;
  logic               add_alpha_q;
  logic [7:0]         chosen_w;
  logic signed [11:0] term_u0;
  logic signed [11:0] term_u1;
  logic signed [11:0] term_w;
  logic signed [11:0] term_alpha;
  logic signed [11:0] total;

  assign {mode_u0_q, mode_u1_q, select_w_q, double_w_q, negate_w_q, add_alpha_q} = control_p5_q;

  always_comb begin
    case (select_w_q)
      W_V0: chosen_w = product_v0_q;
      W_MIN: chosen_w = (product_u0_q < product_u1_q) ? product_u0_q : product_u1_q;
      W_MAX: chosen_w = (product_u0_q < product_u1_q) ? product_u1_q : product_u0_q;
      default: chosen_w = 8'd0;
    endcase
  end

  always_comb begin
    term_u0 = mode_u0_q[1] ? $signed({4'd0, product_u0_q}) : 12'sd0;
    if (mode_u0_q[0]) begin
      term_u0 = -term_u0;
    end
    term_u1 = mode_u1_q[1] ? $signed({4'd0, product_u1_q}) : 12'sd0;
    if (mode_u1_q[0]) begin
      term_u1 = -term_u1;
    end
    term_w = double_w_q ? $signed({3'd0, chosen_w, 1'b0}) : $signed({4'd0, chosen_w});
    if (negate_w_q) begin
      term_w = -term_w;
    end
    term_alpha = add_alpha_q ? $signed({4'd0, alpha_product_in}) : 12'sd0;
    total = $signed({3'd0, base_q}) + term_u0 + term_u1 + term_w + term_alpha;
  end

  always_comb begin
    if (total < 0) begin
      result = 8'd0;
    end else if (total > 12'sd255) begin
      result = 8'd255;
    end else begin
      result = total[7:0];
    end
  end

endmodule
