// Blend-state table of the top: sixteen entries of two words, read by the register port.
module rop_blend_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [3:0]  write_index,
  input  logic        write_word,
  input  logic [31:0] write_data,
  input  logic [3:0]  read_index,
  input  logic        read_word,
  output logic [31:0] read_data
);

  localparam logic [28:0] WORD0_RESET = 29'h1E00_0000;   // write mask 0xF, all else 0
  localparam logic [31:0] WORD1_RESET = 32'h0000_0000;

  // Bits [31:29] of word 0 are always zero and are not stored.
  logic [28:0] word0 [16];
  logic [31:0] word1 [16];
  logic [15:0] written0;
  logic [15:0] written1;

  // RESET
  // A reset clears only the written flags, and an entry reads its reset value
  // until it is written again. The words then need no reset term in their
  // enables and can sit behind clock gates.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (!rst_n) begin
        written0[e] <= 1'b0;
        written1[e] <= 1'b0;
      end else if (write_enable && write_index == e[3:0]) begin
        if (write_word) begin
          written1[e] <= 1'b1;
        end else begin
          written0[e] <= 1'b1;
        end
      end
    end
  end

  // WORDS
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (write_enable && !write_word && write_index == e[3:0]) begin
        word0[e] <= write_data[28:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (write_enable && write_word && write_index == e[3:0]) begin
        word1[e] <= write_data;
      end
    end
  end

  // READ
  always_comb begin
    if (read_word) begin
      read_data = written1[read_index] ? word1[read_index] : WORD1_RESET;
    end else begin
      read_data = {3'b000, written0[read_index] ? word0[read_index] : WORD0_RESET};
    end
  end

endmodule
