// P0 split of a quad into covered pixels, and the fragment queue in front of issue.
module rop_fragment_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         quad_load,
  input  logic [175:0] quad,
  input  logic [5:0]   quad_line,
  output logic         split_ready,
  input  logic         pop,
  output logic         head_valid,
  output logic [31:0]  head_color,
  output logic [3:0]   head_coverage,
  output logic [3:0]   head_pixel,
  output logic [5:0]   head_line,
  output logic [3:0]   head_state,
  output logic         next_valid,     // head of the next clock, if it can be armed
  output logic [5:0]   next_line,
  output logic [3:0]   next_pixel,
  output logic         busy
);

  // Queue word: color 32, coverage 4, pixel 4, line 6. The staging entries
  // carry the 4-bit blend-state index above it.
  localparam int WORD_BITS  = 46;
  localparam int ENTRY_BITS = 50;
  localparam int STAGE_DEPTH = 5;

  logic         split_valid;
  logic [127:0] split_color;
  logic [15:0]  split_coverage;
  logic         split_x0;
  logic         split_y0;
  logic [5:0]   split_line;
  logic [3:0]   split_state;
  logic [3:0]   split_left;
  logic [3:0]   split_pick;
  logic [1:0]   split_index;
  logic [3:0]   split_rest;
  logic [ENTRY_BITS-1:0] split_entry;
  logic         emit;
  logic         emit_bypass;
  logic         emit_queue;

  logic                 p0_valid;
  logic [WORD_BITS-1:0] p0_word;
  logic [3:0]           p0_state;
  logic [5:0]           write_pointer;
  logic [5:0]           fetch_pointer;
  logic [5:0]           queue_used;
  logic                 queue_empty;
  logic                 queue_room;
  logic                 fetch;
  logic                 fetch_q;
  logic [4:0]           read_address;
  logic                 land_q;
  logic [3:0]           land_state;
  logic [WORD_BITS-1:0] read_word;
  logic [3:0]           state_index [32];

  logic [ENTRY_BITS-1:0] stage_entry [STAGE_DEPTH];
  logic [2:0]            stage_count;
  logic                  push;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [2:0]            push_slot;

  // P0 SPLIT
  // The lowest covered pixel leaves each clock. Pixels with no covered
  // sample were dropped from split_left when the quad was loaded.
  assign split_pick = split_left & (~split_left + 4'd1);
  assign split_rest = split_left & ~split_pick;
  assign split_index = {split_pick[3] | split_pick[2], split_pick[3] | split_pick[1]};
  assign split_entry = {split_state, split_color[32 * split_index +: 32], split_coverage[4 * split_index +: 4], split_y0, split_index[1], split_x0, split_index[0], split_line};

  assign queue_used = write_pointer - fetch_pointer;
  assign queue_empty = queue_used == 6'd0;
  assign queue_room = (queue_used + 6'(p0_valid)) < 6'd32;
  assign emit_bypass = split_valid & queue_empty & ~p0_valid & ~fetch_q & ~land_q & (stage_count < 3'(STAGE_DEPTH));
  assign emit_queue = split_valid & ~emit_bypass & queue_room;
  assign emit = emit_bypass | emit_queue;
  assign split_ready = ~split_valid | (emit & (split_rest == 4'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) split_valid <= 1'b0;
    else if (split_ready) split_valid <= quad_load;
  end

  always_ff @(posedge clk) begin
    if (quad_load & split_ready) begin
      split_color    <= quad[127:0];
      split_coverage <= quad[143:128];
      split_x0       <= quad[144];
      split_y0       <= quad[158];
      split_line     <= quad_line;
      split_state    <= quad[175:172];
    end
  end

  always_ff @(posedge clk) begin
    if (quad_load & split_ready) begin
      for (int pixel = 0; pixel < 4; pixel++) split_left[pixel] <= |quad[128 + 4 * pixel +: 4];
    end else if (emit) begin
      split_left <= split_rest;
    end
  end

  // QUEUE WRITE
  // Only a pixel that found room is loaded into P0, so its write always goes
  // in at the next edge.
  always_ff @(posedge clk) begin
    if (!rst_n) p0_valid <= 1'b0;
    else if (p0_valid | emit_queue) p0_valid <= emit_queue;
  end

  always_ff @(posedge clk) begin
    if (emit_queue) begin
      p0_word  <= split_entry[WORD_BITS-1:0];
      p0_state <= split_entry[ENTRY_BITS-1:WORD_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) write_pointer <= 6'd0;
    else if (p0_valid) write_pointer <= write_pointer + 6'd1;
  end

  for (genvar entry = 0; entry < 32; entry++) begin : g_state_index
    always_ff @(posedge clk) begin
      if (p0_valid && write_pointer[4:0] == 5'(entry)) state_index[entry] <= p0_state;
    end
  end

  rop_rf_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .write         (p0_valid),
    .write_address (write_pointer[4:0]),
    .write_data    (p0_word),
    .read          (fetch_q),
    .read_address  (read_address),
    .read_data     (read_word)
  );

  // QUEUE READ
  // A fetch is decided one clock before the read and lands one clock after
  // it, so room is kept in the staging entries for both.
  assign fetch = ~queue_empty & ((stage_count + 3'(fetch_q) + 3'(land_q)) < 3'(STAGE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pointer <= 6'd0;
      fetch_q       <= 1'b0;
      land_q        <= 1'b0;
    end else if (fetch | fetch_q | land_q) begin
      fetch_pointer <= fetch_pointer + 6'(fetch);
      fetch_q       <= fetch;
      land_q        <= fetch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) read_address <= fetch_pointer[4:0];
  end

  always_ff @(posedge clk) begin
    if (fetch_q) land_state <= state_index[read_address];
  end

  // STAGING ENTRIES
  // Entry 0 is the queue head. A pixel landing from the register file
  // becomes the head one clock late, because its RAM output is not used to
  // arm a read.
  assign push = land_q | emit_bypass;
  assign push_entry = land_q ? {land_state, read_word} : split_entry;
  assign push_slot = stage_count - 3'(pop);

  for (genvar entry = 0; entry < STAGE_DEPTH; entry++) begin : g_stage
    always_ff @(posedge clk) begin
      if (push && push_slot == 3'(entry)) stage_entry[entry] <= push_entry;
      else if (pop && entry < STAGE_DEPTH - 1) stage_entry[entry] <= stage_entry[(entry + 1) % STAGE_DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) stage_count <= 3'd0;
    else if (push | pop) stage_count <= stage_count + 3'(push) - 3'(pop);
  end

  assign head_valid = stage_count != 3'd0;
  assign head_state = stage_entry[0][49:46];
  assign head_color = stage_entry[0][45:14];
  assign head_coverage = stage_entry[0][13:10];
  assign head_pixel = stage_entry[0][9:6];
  assign head_line = stage_entry[0][5:0];

  // NEXT HEAD
  always_comb begin
    next_valid = 1'b0;
    next_line  = split_entry[5:0];
    next_pixel = split_entry[9:6];
    if (!pop && stage_count != 3'd0) begin
      next_valid = 1'b1;
      next_line  = stage_entry[0][5:0];
      next_pixel = stage_entry[0][9:6];
    end else if (pop && stage_count >= 3'd2) begin
      next_valid = 1'b1;
      next_line  = stage_entry[1][5:0];
      next_pixel = stage_entry[1][9:6];
    end else if (emit_bypass && push_slot == 3'd0) begin
      next_valid = 1'b1;
    end
  end

  assign busy = split_valid | p0_valid | ~queue_empty | fetch_q | land_q | head_valid;

endmodule
