// The slice's copy of the 16-entry blend-state table.
module rop_state_copy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bs_valid,
  input  logic [3:0]  bs_index,
  input  logic        bs_word,
  input  logic [31:0] bs_data,
  input  logic [3:0]  read_index,
  output logic [63:0] read_entry,   // {word 1, word 0}
  output logic        busy
);

  // Word 0 resets with the write mask open. Its bits 31:29 are always zero.
  localparam logic [28:0] WORD0_RESET = 29'h1E00_0000;

  logic        write_q;
  logic [3:0]  index_q;
  logic        word_q;
  logic [31:0] data_q;
  logic [28:0] word0 [16];
  logic [31:0] word1 [16];

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) write_q <= 1'b0;
    else if (write_q | bs_valid) write_q <= bs_valid;
  end

  always_ff @(posedge clk) begin
    if (bs_valid) begin
      index_q <= bs_index;
      word_q  <= bs_word;
      data_q  <= bs_data;
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) word0[entry] <= WORD0_RESET;
      else if (write_q && !word_q && index_q == 4'(entry)) word0[entry] <= data_q[28:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) word1[entry] <= 32'd0;
      else if (write_q && word_q && index_q == 4'(entry)) word1[entry] <= data_q;
    end
  end

  assign read_entry = {word1[read_index], 3'b000, word0[read_index]};
  assign busy = write_q;

endmodule
