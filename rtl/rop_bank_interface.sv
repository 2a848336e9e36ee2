// Bank and mask ports with the P2 and P7 registers beside them, and the fill buffer.
module rop_bank_interface (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue,
  input  logic [31:0]  issue_color,
  input  logic [3:0]   issue_coverage,
  input  logic [3:0]   issue_pixel,
  input  logic [5:0]   issue_line,
  input  logic [3:0]   issue_state,
  input  logic [3:0]   bank_read,
  input  logic [7:0]   bank_read_address,
  input  logic         mask_read,
  input  logic [6:0]   mask_read_address,
  input  logic [7:0]   mask_read_bytes,
  output logic         p2_room,
  output logic [3:0]   bank_write_next,
  output logic         fill_stall,
  output logic [3:0]   local_valid,
  output logic [39:0]  local_id,
  output logic         p2_valid,
  input  logic         p2_ready,
  output logic [31:0]  p2_color,
  output logic [3:0]   p2_coverage,
  output logic [9:0]   p2_id,
  output logic [127:0] p2_word,
  output logic [7:0]   p2_mask,
  output logic [63:0]  p2_state,
  input  logic         p6_valid,
  input  logic [9:0]   p6_id,
  input  logic [127:0] p6_word,
  input  logic [7:0]   p6_mask,
  output logic [3:0]   state_index,
  input  logic [63:0]  state_entry,
  output logic         release_valid,
  output logic [5:0]   release_line,
  input  logic         fd_valid,
  input  logic [5:0]   fd_line,
  input  logic [3:0]   fd_beat,
  input  logic [255:0] fd_data,
  input  logic         fill_open,
  input  logic [5:0]   fill_line,
  output logic         fill_closed,
  output logic [511:0] bank_read_data,
  output logic [63:0]  mask_read_data,
  output logic         busy
);

  logic [127:0] bank_data [4];

  logic         side_valid;
  logic [31:0]  side_color;
  logic [3:0]   side_coverage;
  logic [9:0]   side_id;
  logic [3:0]   side_state;
  logic [127:0] side_word [2];
  logic [7:0]   side_mask;

  logic         skid_valid;
  logic [31:0]  skid_color;
  logic [3:0]   skid_coverage;
  logic [9:0]   skid_id;
  logic [3:0]   skid_state;
  logic [127:0] skid_word [2];
  logic [7:0]   skid_mask;

  logic         p2_taken;
  logic         p2_free;
  logic         p2_kept;
  logic [60:0]  p2_state_bits;
  logic [127:0] p2_pair_word [2];
  logic         load_from_skid;
  logic         load_from_side;
  logic         skid_load;
  logic [1:0]   p2_after;

  logic         p7_valid;
  logic [9:0]   p7_id;
  logic [3:0]   p7_write;
  logic [7:0]   p7_bank_address;

  logic         fd_valid_q;
  logic [5:0]   fd_line_q;
  logic [3:0]   fd_beat_q;
  logic [255:0] fd_data_q;
  logic         fill_accept;
  logic [255:0] fill_beat [8];
  logic [63:0]  fill_mask [2];
  logic [8:0]   beat_received;
  logic [7:0]   beat_pending;
  logic [1:0]   mask_pending;
  logic [7:0]   beat_ready;
  logic [7:0]   beat_pick;
  logic [2:0]   beat_index;
  logic         fill_beat_write;
  logic         fill_mask_write;
  logic         fill_mask_index;
  logic [3:0]   fill_write;
  logic         fill_closed_q;

  // BANKS
  // Pixel p sits in bank {p[2], p[0]} at {line, p[3], p[1]}. Fill beat b
  // writes banks {b[1], 0} and {b[1], 1} at {line, b[2], b[0]}.
  assign p7_bank_address = {p6_id[9:4], p6_id[3], p6_id[1]};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign p7_write[bank] = p6_valid & ({p6_id[2], p6_id[0]} == 2'(bank));
    assign fill_write[bank] = fill_beat_write & (beat_index[1] == bank[1]);

    rop_ram_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .p7_write     (p7_write[bank]),
      .p7_address   (p7_bank_address),
      .p7_data      (p6_word),
      .fill_write   (fill_write[bank]),
      .fill_address ({fill_line, beat_index[2], beat_index[0]}),
      .fill_data    (fill_beat[beat_index][128 * (bank % 2) +: 128]),
      .read         (bank_read[bank]),
      .read_address (bank_read_address),
      .read_data    (bank_data[bank])
    );

    assign bank_read_data[128 * bank +: 128] = bank_data[bank];
  end

  assign bank_write_next = p7_write | fill_write;

  // MASK
  rop_rf_mask u_mask (
    .clk              (clk),
    .rst_n            (rst_n),
    .p7_write         (p6_valid),
    .p7_address       (p6_id[9:3]),
    .p7_byte_enable   (8'd1 << p6_id[2:0]),
    .p7_data          ({8{p6_mask}}),
    .fill_write       (fill_mask_write),
    .fill_address     ({fill_line, fill_mask_index}),
    .fill_data        (fill_mask[fill_mask_index]),
    .read             (mask_read),
    .read_address     (mask_read_address),
    .read_byte_enable (mask_read_bytes),
    .read_data        (mask_read_data)
  );

  // P2 SIDE
  // The pixel waits here while its bank and mask words come out of the RAMs.
  always_ff @(posedge clk) begin
    if (!rst_n) side_valid <= 1'b0;
    else if (side_valid | issue) side_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      side_color    <= issue_color;
      side_coverage <= issue_coverage;
      side_id       <= {issue_line, issue_pixel};
      side_state    <= issue_state;
    end
  end

  // Each pair picks its word by y[0] in its own channel, and the pair
  // registers below stay there too. The choice between the pairs by x[0] is
  // made at the far end, in front of P3, so every read bit crosses the band
  // over the inner banks once, with a clock of its own.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair_word
    assign side_word[pair] = side_id[2] ? bank_data[2 + pair] : bank_data[pair];
  end

  assign side_mask = mask_read_data[{side_id[2:0], 3'b000} +: 8];

  // P2 REGISTERS AND SKID
  // The RAM data must be taken at the edge after the read. When P3 holds a
  // pixel of many colors, the arriving pixel goes to the skid entry, and
  // issue stops until two entries can never be needed at once.
  assign p2_taken = p2_valid & p2_ready;
  assign p2_free = ~p2_valid | p2_taken;
  assign load_from_skid = p2_free & skid_valid;
  assign load_from_side = p2_free & ~skid_valid & side_valid;
  assign skid_load = side_valid & ~load_from_side;
  assign p2_kept = p2_valid & ~p2_taken;
  assign p2_after = 2'(p2_kept) + 2'(skid_valid) + 2'(side_valid);
  assign p2_room = p2_after <= 2'd1;
  assign state_index = skid_valid ? skid_state : side_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (p2_valid | skid_valid | side_valid) begin
      p2_valid   <= load_from_skid | load_from_side | p2_kept;
      skid_valid <= skid_load | (skid_valid & ~load_from_skid);
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_skid) begin
      p2_color      <= skid_color;
      p2_coverage   <= skid_coverage;
      p2_id         <= skid_id;
      p2_mask       <= skid_mask;
      p2_state_bits <= {state_entry[63:32], state_entry[28:0]};
    end else if (load_from_side) begin
      p2_color      <= side_color;
      p2_coverage   <= side_coverage;
      p2_id         <= side_id;
      p2_mask       <= side_mask;
      p2_state_bits <= {state_entry[63:32], state_entry[28:0]};
    end
  end

  // P2 WORDS BY PAIR
  // Only the pixel's own pair loads, since the other half is never read.
  for (genvar pair = 0; pair < 2; pair++) begin : g_p2_pair
    always_ff @(posedge clk) begin
      if (load_from_skid & (skid_id[0] == pair[0])) begin
        p2_pair_word[pair] <= skid_word[pair];
      end else if (load_from_side & (side_id[0] == pair[0])) begin
        p2_pair_word[pair] <= side_word[pair];
      end
    end
  end

  assign p2_word = p2_id[0] ? p2_pair_word[1] : p2_pair_word[0];

  // Bits 31:29 of word 0 are always zero, so they get no register.
  assign p2_state = {p2_state_bits[60:29], 3'b000, p2_state_bits[28:0]};

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_color    <= side_color;
      skid_coverage <= side_coverage;
      skid_id       <= side_id;
      skid_state    <= side_state;
      skid_word     <= side_word;
      skid_mask     <= side_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && skid_load) begin
      assert (!skid_valid || load_from_skid) else $error("P2: skid entry overrun");
    end
  end

  // P7
  // The write itself sits in the bank and mask port registers. These copies
  // feed the scoreboard and release the line's reference at the write edge.
  always_ff @(posedge clk) begin
    if (!rst_n) p7_valid <= 1'b0;
    else if (p7_valid | p6_valid) p7_valid <= p6_valid;
  end

  always_ff @(posedge clk) begin
    if (p6_valid) p7_id <= p6_id;
  end

  assign release_valid = p7_valid;
  assign release_line = p7_id[9:4];
  assign local_valid = {p7_valid, skid_valid, p2_valid, side_valid};
  assign local_id = {p7_id, skid_id, p2_id, side_id};

  // FILL INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) fd_valid_q <= 1'b0;
    else if (fd_valid_q | fd_valid) fd_valid_q <= fd_valid;
  end

  always_ff @(posedge clk) begin
    if (fd_valid) begin
      fd_line_q <= fd_line;
      fd_beat_q <= fd_beat;
      fd_data_q <= fd_data;
    end
  end

  // Beats for no open fill or for another line are dropped.
  assign fill_accept = fd_valid_q & fill_open & (fd_line_q == fill_line) & (fd_beat_q <= 4'd8);

  // FILL BUFFER
  // Entries are indexed by beat number, with beat 8 kept as its two mask
  // words, so a whole tile fits however long P7 takes to drain.
  for (genvar beat = 0; beat < 8; beat++) begin : g_fill_beat
    always_ff @(posedge clk) begin
      if (fill_accept && fd_beat_q == 4'(beat)) fill_beat[beat] <= fd_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept && fd_beat_q == 4'd8) begin
      fill_mask[0] <= fd_data_q[63:0];
      fill_mask[1] <= fd_data_q[191:128];
    end
  end

  // FILL WRITES
  // P7 has the first claim on every write port. A pixel beat goes in when
  // P7 leaves both banks of its row alone, a mask word when P7 is idle.
  for (genvar beat = 0; beat < 8; beat++) begin : g_beat_ready
    assign beat_ready[beat] = beat_pending[beat] & ~(p6_valid & (p6_id[2] == beat[1]));
  end

  assign beat_pick = beat_ready & (~beat_ready + 8'd1);
  assign fill_beat_write = beat_ready != 8'd0;
  assign fill_mask_write = (mask_pending != 2'd0) & ~p6_valid;
  assign fill_mask_index = ~mask_pending[0];

  always_comb begin
    beat_index = 3'd0;
    for (int beat = 0; beat < 8; beat++) begin
      if (beat_pick[beat]) beat_index = 3'(beat);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_received <= 9'd0;
      beat_pending  <= 8'd0;
      mask_pending  <= 2'd0;
      fill_closed_q <= 1'b0;
    end else if (fill_accept | fill_beat_write | fill_mask_write | fill_closed_q | (beat_received == 9'h1FF)) begin
      for (int beat = 0; beat < 8; beat++) begin
        if (fill_accept && fd_beat_q == 4'(beat)) beat_pending[beat] <= 1'b1;
        else if (beat_pick[beat]) beat_pending[beat] <= 1'b0;
      end
      for (int word = 0; word < 2; word++) begin
        if (fill_accept && fd_beat_q == 4'd8) mask_pending[word] <= 1'b1;
        else if (fill_mask_write && fill_mask_index == 1'(word)) mask_pending[word] <= 1'b0;
      end
      if (fill_accept) beat_received[fd_beat_q] <= 1'b1;
      else if (fill_closed_q) beat_received <= 9'd0;
      fill_closed_q <= (beat_received == 9'h1FF) & (beat_pending == 8'd0) & (mask_pending == 2'd0) & ~fill_closed_q;
    end
  end

  assign fill_closed = fill_closed_q;
  assign fill_stall = fd_valid_q | (beat_pending != 8'd0) | (mask_pending != 2'd0);

  assign busy = side_valid | p2_valid | skid_valid | p7_valid | fd_valid_q | (beat_received != 9'd0) | fill_closed_q;

endmodule
