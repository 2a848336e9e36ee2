// Tag lookup and compare, line reference counts, and the tag walks for reset, flush and invalidate.
module rop_tag_order (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         candidate_valid,
  input  logic [175:0] candidate_quad,
  input  logic         next_valid,
  input  logic [5:0]   next_index,
  output logic         take,
  input  logic         split_ready,
  output logic         split_load,
  output logic [175:0] split_quad,
  output logic [5:0]   split_line,
  input  logic         release_valid,
  input  logic [5:0]   release_line,
  input  logic         miss_busy,
  output logic         miss_start,
  output logic [5:0]   miss_line,
  output logic [25:0]  miss_tile,
  output logic         victim_dirty,
  output logic [25:0]  victim_tile,
  input  logic         walk_clear,
  input  logic         walk_flush,
  output logic         walk_done,
  input  logic         evict_ready,
  output logic         flush_evict,
  output logic [5:0]   flush_line,
  output logic [25:0]  flush_tile,
  output logic         sts_qcredit,
  output logic         busy
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_CLEAR,
    WALK_READ,
    WALK_WAIT,
    WALK_CAPTURE,
    WALK_DECIDE
  } walk_state_t;

  typedef enum logic [1:0] {
    TAG_FRESH,
    TAG_HELD,
    TAG_NEEDED
  } tag_status_t;

  // Tag word: valid, dirty, tile
  localparam int VALID = 27;
  localparam int DIRTY = 26;

  function automatic logic [5:0] tag_index(input logic [175:0] quad);
    return {quad[162:160], quad[149:147]};
  endfunction

  function automatic logic [25:0] quad_tile(input logic [175:0] quad);
    return {quad[171:159], quad[157:145]};
  endfunction

  function automatic logic [3:0] covered_pixels(input logic [175:0] quad);
    logic [3:0] covered;
    for (int pixel = 0; pixel < 4; pixel++) covered[pixel] = |quad[128 + 4 * pixel +: 4];
    return covered;
  endfunction

  logic        port_enable;
  logic        port_write;
  logic [5:0]  port_address;
  logic [27:0] port_data;
  logic        port_enable_next;
  logic        port_write_next;
  logic [5:0]  port_address_next;
  logic [27:0] port_data_next;
  logic [27:0] tag_read_data;

  logic         q1_valid;
  tag_status_t  q1_status;
  logic [175:0] q1_quad;
  logic [27:0]  q1_held;
  logic [5:0]   q1_index;
  logic [27:0]  q1_committed;
  logic [27:0]  q1_tag;
  logic         q1_ready;
  logic         q1_move;
  logic         q1_reread;
  logic         candidate_armed;

  logic         q2_valid;
  logic [175:0] q2_quad;
  logic [27:0]  q2_tag;
  logic [5:0]   q2_line;
  logic [25:0]  q2_tile;
  logic [3:0]   q2_covered;
  logic         q2_any;
  logic         q2_hit;
  logic         q2_replace;
  logic         q2_leave;
  logic         tag_write;

  logic [5:0]  refcount [64];
  logic [2:0]  covered_count;
  logic [5:0]  increment_value;
  logic [5:0]  release_value;

  walk_state_t walk_state;
  logic [5:0]  walk_index;
  logic [27:0] walk_word;
  logic        walk_after_reset;
  logic        walk_dirty;
  logic        walk_last;
  logic        walk_step;
  logic        walk_done_q;
  logic        walk_skip;
  logic [63:0] line_dirty;
  logic        reset_credits;
  logic [3:0]  credit_pending;
  logic        credit_emit;

  // TAG RAM
  rop_ram_tag u_tag (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data),
    .read_data  (tag_read_data)
  );

  // Q2 COMPARE AND REPLACEMENT
  // A miss replaces its line only when no pixel of the line is in flight and
  // no other miss is open, so no line is ever filling or evicting then.
  assign q2_line = tag_index(q2_quad);
  assign q2_tile = quad_tile(q2_quad);
  assign q2_covered = covered_pixels(q2_quad);
  assign q2_any = |q2_covered;
  assign q2_hit = q2_tag[VALID] & (q2_tag[25:0] == q2_tile);
  assign q2_replace = ~miss_busy & (refcount[q2_line] == 6'd0);
  assign split_load = q2_valid & q2_any & split_ready & (q2_hit | q2_replace);
  assign q2_leave = split_load | (q2_valid & ~q2_any);
  assign tag_write = split_load & ~(q2_hit & q2_tag[DIRTY]);

  assign split_quad = q2_quad;
  assign split_line = q2_line;
  assign miss_start = split_load & ~q2_hit;
  assign miss_line = q2_line;
  assign miss_tile = q2_tile;
  assign victim_dirty = q2_tag[VALID] & q2_tag[DIRTY];
  assign victim_tile = q2_tag[25:0];

  // Q1 TAG DATA
  // Writes that committed after the read of a Q1 quad are applied here,
  // oldest first: the one in the port register, then the decision of Q2.
  assign q1_index = tag_index(q1_quad);
  assign q1_ready = q1_valid & (q1_status != TAG_NEEDED);
  assign q1_move = q1_ready & (~q2_valid | q2_leave);
  assign q1_reread = port_enable & ~port_write & (port_address == q1_index);
  assign candidate_armed = port_enable & ~port_write & (port_address == tag_index(candidate_quad));
  assign take = candidate_valid & (walk_state == WALK_IDLE) & (~q1_valid | q1_move);
  assign q1_committed = (port_enable & port_write & (port_address == q1_index)) ? port_data : ((q1_status == TAG_FRESH) ? tag_read_data : q1_held);
  assign q1_tag = (split_load & (q2_line == q1_index)) ? {2'b11, q2_tile} : q1_committed;

  always_ff @(posedge clk) begin
    if (!rst_n) q1_valid <= 1'b0;
    else if (take | q1_move) q1_valid <= take;
  end

  always_ff @(posedge clk) begin
    if (take) q1_status <= candidate_armed ? TAG_FRESH : TAG_NEEDED;
    else if (q1_ready) q1_status <= TAG_HELD;
    else if (q1_valid & q1_reread) q1_status <= TAG_FRESH;
  end

  always_ff @(posedge clk) begin
    if (take) q1_quad <= candidate_quad;
  end

  always_ff @(posedge clk) begin
    if (q1_ready & ~q1_move) q1_held <= q1_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) q2_valid <= 1'b0;
    else if (q1_move | q2_leave) q2_valid <= q1_move;
  end

  always_ff @(posedge clk) begin
    if (q1_move) begin
      q2_quad <= q1_quad;
      q2_tag  <= q1_tag;
    end
  end

  // TAG PORT
  // Walks run only while no quad is held, so their order against the quad
  // accesses does not matter.
  assign walk_dirty = walk_word[VALID] & walk_word[DIRTY];
  assign flush_evict = (walk_state == WALK_DECIDE) & walk_dirty & evict_ready;
  assign flush_line = walk_index;
  assign flush_tile = walk_word[25:0];

  always_comb begin
    port_enable_next  = 1'b0;
    port_write_next   = 1'b0;
    port_address_next = next_index;
    port_data_next    = {2'b11, q2_tile};
    if (walk_state == WALK_CLEAR) begin
      port_enable_next  = 1'b1;
      port_write_next   = 1'b1;
      port_address_next = walk_index;
      port_data_next    = 28'd0;
    end else if (flush_evict) begin
      port_enable_next  = 1'b1;
      port_write_next   = 1'b1;
      port_address_next = walk_index;
      port_data_next    = {2'b10, walk_word[25:0]};
    end else if (walk_state == WALK_READ && line_dirty[walk_index]) begin
      port_enable_next  = 1'b1;
      port_address_next = walk_index;
    end else if (tag_write) begin
      port_enable_next  = 1'b1;
      port_write_next   = 1'b1;
      port_address_next = q2_line;
    end else if (q1_valid && q1_status == TAG_NEEDED) begin
      port_enable_next  = 1'b1;
      port_address_next = q1_index;
    end else if (next_valid) begin
      port_enable_next  = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
    end else if (port_enable | port_enable_next) begin
      port_enable <= port_enable_next;
      port_write  <= port_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_enable_next) begin
      port_address <= port_address_next;
      port_data    <= port_data_next;
    end
  end

  // TAG WALKS
  // After reset and for invalidate every word is written invalid, one a
  // clock. A flush reads each word and hands each dirty line to the evict
  // engine, then writes it back clean.
  assign walk_last = walk_index == 6'd63;
  assign walk_skip = (walk_state == WALK_READ) & ~line_dirty[walk_index];
  assign walk_step = (walk_state == WALK_CLEAR) | walk_skip | ((walk_state == WALK_DECIDE) & (~walk_dirty | evict_ready));
  assign reset_credits = walk_step & walk_last & walk_after_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state       <= WALK_CLEAR;
      walk_index       <= 6'd0;
      walk_after_reset <= 1'b1;
      walk_done_q      <= 1'b0;
    end else begin
      walk_done_q <= walk_step & walk_last & ~walk_after_reset;
      case (walk_state)
        WALK_IDLE: begin
          walk_index <= 6'd0;
          if (walk_clear) begin
            walk_state       <= WALK_CLEAR;
            walk_after_reset <= 1'b0;
          end else if (walk_flush) begin
            walk_state       <= WALK_READ;
            walk_after_reset <= 1'b0;
          end
        end
        WALK_READ: begin
          if (walk_skip) begin
            walk_index <= walk_index + 6'd1;
            if (walk_last) walk_state <= WALK_IDLE;
          end else begin
            walk_state <= WALK_WAIT;
          end
        end
        WALK_WAIT: walk_state <= WALK_CAPTURE;
        WALK_CAPTURE: walk_state <= WALK_DECIDE;
        default: begin
          if (walk_step) begin
            walk_index <= walk_index + 6'd1;
            if (walk_last) walk_state <= WALK_IDLE;
            else if (walk_state == WALK_DECIDE) walk_state <= WALK_READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walk_state == WALK_CAPTURE) walk_word <= tag_read_data;
  end

  assign walk_done = walk_done_q;

  // DIRTY LINES
  // A copy of each tag's dirty bit, set by every quad tag write and cleared
  // by the walks, so a flush reads only the tags of dirty lines.
  for (genvar line = 0; line < 64; line++) begin : g_line_dirty
    always_ff @(posedge clk) begin
      if (!rst_n) line_dirty[line] <= 1'b0;
      else if (port_enable_next && port_write_next && port_address_next == 6'(line)) line_dirty[line] <= port_data_next[DIRTY];
    end
  end

  // REFERENCE COUNTS
  // Up by the covered pixels of a quad as it enters P0, down by one as each
  // pixel's P7 write goes to the banks. At most 50 pixels of one line fit
  // between P0 and P7, so six bits are enough.
  assign covered_count = 3'(q2_covered[0]) + 3'(q2_covered[1]) + 3'(q2_covered[2]) + 3'(q2_covered[3]);
  assign increment_value = refcount[q2_line] + 6'(covered_count) - 6'(release_valid & (release_line == q2_line));
  assign release_value = refcount[release_line] - 6'd1;

  for (genvar line = 0; line < 64; line++) begin : g_refcount
    always_ff @(posedge clk) begin
      if (!rst_n) refcount[line] <= 6'd0;
      else if (split_load && q2_line == 6'(line)) refcount[line] <= increment_value;
      else if (release_valid && release_line == 6'(line)) refcount[line] <= release_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && release_valid) begin
      assert (refcount[release_line] != 6'd0) else $error("tag: release of a line with no pixel in flight");
    end
  end

  // QUAD CREDITS
  // The seven reset credits go out one a clock after the clear walk, and a
  // quad that leaves Q2 meanwhile queues its credit behind them.
  assign credit_emit = (credit_pending != 4'd0) | q2_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= 4'd0;
      sts_qcredit    <= 1'b0;
    end else if (credit_emit | reset_credits | sts_qcredit) begin
      credit_pending <= credit_pending + 4'(q2_leave) + (reset_credits ? 4'd7 : 4'd0) - 4'(credit_emit);
      sts_qcredit    <= credit_emit;
    end
  end

  assign busy = q1_valid | q2_valid | (walk_state != WALK_IDLE) | (credit_pending != 4'd0) | sts_qcredit | port_enable | walk_done_q;

endmodule
