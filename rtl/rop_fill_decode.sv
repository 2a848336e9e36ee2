// Fill-beat decode: matches each beat from the L2 against the slice's open fill.
module rop_fill_decode (
  // BEAT HELD AT THE PINS
  input  logic            beat_loaded,
  input  logic [2:0]      beat_slice,
  input  logic [5:0]      beat_line,
  input  logic [3:0]      beat_number,

  // OPEN FILLS
  input  logic [7:0]      fill_open,
  input  logic [7:0][5:0] fill_line,
  output logic [7:0]      fill_close,

  output logic            beat_match,
  output logic            beat_dropped
);

  localparam logic [3:0] LAST_BEAT = 4'd8;

  assign beat_match = fill_open[beat_slice] & (fill_line[beat_slice] == beat_line);
  assign beat_dropped = beat_loaded & ~beat_match;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      fill_close[s] = beat_loaded & beat_match & (beat_slice == s[2:0]) & (beat_number == LAST_BEAT);
    end
  end

endmodule
