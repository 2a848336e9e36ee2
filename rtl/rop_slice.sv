// Marettimo-ROP hardened slice: tag and order, queue, issue, banks, blend pipeline, fill and evict.
module rop_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         qd_valid,
  input  logic [175:0] qd_quad,
  output logic         sts_qcredit,
  output logic         fq_valid,
  output logic [25:0]  fq_tile,
  output logic [5:0]   fq_line,
  input  logic         fd_valid,
  input  logic [5:0]   fd_line,
  input  logic [3:0]   fd_beat,
  input  logic [255:0] fd_data,
  output logic         ev_valid,
  output logic [25:0]  ev_tile,
  output logic [3:0]   ev_beat,
  output logic [255:0] ev_data,
  input  logic         ev_credit,
  input  logic         ev_done,
  input  logic         bs_valid,
  input  logic [3:0]   bs_index,
  input  logic         bs_word,
  input  logic [31:0]  bs_data,
  input  logic         ctl_wake,
  input  logic         ctl_cmd_valid,
  input  logic [1:0]   ctl_cmd,
  output logic         sts_idle,
  output logic         sts_cmd_done
);

  logic reset_q;
  logic slice_rst_n;
  logic gate_enable;
  logic gated_clk;
  logic busy;

  logic         candidate_valid;
  logic [175:0] candidate_quad;
  logic         next_quad_valid;
  logic [5:0]   next_quad_index;
  logic         take;
  logic         input_busy;

  logic         split_ready;
  logic         split_load;
  logic [175:0] split_quad;
  logic [5:0]   split_line;
  logic         release_valid;
  logic [5:0]   release_line;
  logic         miss_busy;
  logic         miss_start;
  logic [5:0]   miss_line;
  logic [25:0]  miss_tile;
  logic         victim_dirty;
  logic [25:0]  victim_tile;
  logic         walk_clear;
  logic         walk_flush;
  logic         walk_done;
  logic         evict_ready;
  logic         flush_evict;
  logic [5:0]   flush_line;
  logic [25:0]  flush_tile;
  logic         tag_busy;

  logic         pop;
  logic         head_valid;
  logic [31:0]  head_color;
  logic [3:0]   head_coverage;
  logic [3:0]   head_pixel;
  logic [5:0]   head_line;
  logic [3:0]   head_state;
  logic         next_valid;
  logic [5:0]   next_line;
  logic [3:0]   next_pixel;
  logic         queue_busy;

  logic [3:0]   local_valid;
  logic [39:0]  local_id;
  logic [3:0]   stage_valid;
  logic [39:0]  stage_id;
  logic         p2_room;
  logic         fill_open;
  logic [5:0]   fill_line;
  logic         fill_stall;
  logic         fill_closed;
  logic [3:0]   bank_write_next;
  logic         evict_want;
  logic [5:0]   evict_line;
  logic [3:0]   evict_beat;
  logic         evict_word;
  logic         evict_grant;
  logic [3:0]   bank_read;
  logic [7:0]   bank_read_address;
  logic         mask_read;
  logic [6:0]   mask_read_address;
  logic [7:0]   mask_read_bytes;
  logic [511:0] bank_read_data;
  logic [63:0]  mask_read_data;
  logic         bank_busy;

  logic         p2_valid;
  logic         p2_ready;
  logic [31:0]  p2_color;
  logic [3:0]   p2_coverage;
  logic [9:0]   p2_id;
  logic [127:0] p2_word;
  logic [7:0]   p2_mask;
  logic [63:0]  p2_state;
  logic         p6_valid;
  logic [9:0]   p6_id;
  logic [127:0] p6_word;
  logic [7:0]   p6_mask;

  logic [3:0]   state_index;
  logic [63:0]  state_entry;
  logic         state_busy;
  logic         fill_evict_busy;

  // CLOCK ENTRY AND RESET
  // The reset register and the gate enable run on the ungated clock. The
  // enable is forced on through reset so that every gated flop sees it. The
  // input valids are ORed in beside ctl_wake, so that a transfer sampled in
  // the clock where wake falls still finds the gate open one clock later.
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign slice_rst_n = test_mode ? rst_n : reset_q;

  always_ff @(posedge clk) begin
    gate_enable <= ~slice_rst_n | ctl_wake | qd_valid | fd_valid | bs_valid | ctl_cmd_valid | ev_credit | ev_done | busy;
  end

  rop_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // QUAD INPUT
  rop_quad_input u_quad_input (
    .clk             (gated_clk),
    .rst_n           (slice_rst_n),
    .qd_valid        (qd_valid),
    .qd_quad         (qd_quad),
    .take            (take),
    .candidate_valid (candidate_valid),
    .candidate_quad  (candidate_quad),
    .next_valid      (next_quad_valid),
    .next_index      (next_quad_index),
    .busy            (input_busy)
  );

  // TAG AND ORDER
  rop_tag_order u_tag_order (
    .clk             (gated_clk),
    .rst_n           (slice_rst_n),
    .candidate_valid (candidate_valid),
    .candidate_quad  (candidate_quad),
    .next_valid      (next_quad_valid),
    .next_index      (next_quad_index),
    .take            (take),
    .split_ready     (split_ready),
    .split_load      (split_load),
    .split_quad      (split_quad),
    .split_line      (split_line),
    .release_valid   (release_valid),
    .release_line    (release_line),
    .miss_busy       (miss_busy),
    .miss_start      (miss_start),
    .miss_line       (miss_line),
    .miss_tile       (miss_tile),
    .victim_dirty    (victim_dirty),
    .victim_tile     (victim_tile),
    .walk_clear      (walk_clear),
    .walk_flush      (walk_flush),
    .walk_done       (walk_done),
    .evict_ready     (evict_ready),
    .flush_evict     (flush_evict),
    .flush_line      (flush_line),
    .flush_tile      (flush_tile),
    .sts_qcredit     (sts_qcredit),
    .busy            (tag_busy)
  );

  // FRAGMENT QUEUE
  rop_fragment_queue u_fragment_queue (
    .clk           (gated_clk),
    .rst_n         (slice_rst_n),
    .quad_load     (split_load),
    .quad          (split_quad),
    .quad_line     (split_line),
    .split_ready   (split_ready),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_color    (head_color),
    .head_coverage (head_coverage),
    .head_pixel    (head_pixel),
    .head_line     (head_line),
    .head_state    (head_state),
    .next_valid    (next_valid),
    .next_line     (next_line),
    .next_pixel    (next_pixel),
    .busy          (queue_busy)
  );

  // ISSUE
  rop_issue u_issue (
    .clk               (gated_clk),
    .rst_n             (slice_rst_n),
    .head_valid        (head_valid),
    .head_line         (head_line),
    .head_pixel        (head_pixel),
    .next_valid        (next_valid),
    .next_line         (next_line),
    .next_pixel        (next_pixel),
    .pop               (pop),
    .local_valid       (local_valid),
    .local_id          (local_id),
    .stage_valid       (stage_valid),
    .stage_id          (stage_id),
    .p2_room           (p2_room),
    .miss_busy         (miss_busy),
    .fill_line         (fill_line),
    .fill_stall        (fill_stall),
    .bank_write_next   (bank_write_next),
    .evict_want        (evict_want),
    .evict_line        (evict_line),
    .evict_beat        (evict_beat),
    .evict_word        (evict_word),
    .evict_grant       (evict_grant),
    .bank_read         (bank_read),
    .bank_read_address (bank_read_address),
    .mask_read         (mask_read),
    .mask_read_address (mask_read_address),
    .mask_read_bytes   (mask_read_bytes)
  );

  // BANK INTERFACE
  rop_bank_interface u_bank_interface (
    .clk               (gated_clk),
    .rst_n             (slice_rst_n),
    .issue             (pop),
    .issue_color       (head_color),
    .issue_coverage    (head_coverage),
    .issue_pixel       (head_pixel),
    .issue_line        (head_line),
    .issue_state       (head_state),
    .bank_read         (bank_read),
    .bank_read_address (bank_read_address),
    .mask_read         (mask_read),
    .mask_read_address (mask_read_address),
    .mask_read_bytes   (mask_read_bytes),
    .p2_room           (p2_room),
    .bank_write_next   (bank_write_next),
    .fill_stall        (fill_stall),
    .local_valid       (local_valid),
    .local_id          (local_id),
    .p2_valid          (p2_valid),
    .p2_ready          (p2_ready),
    .p2_color          (p2_color),
    .p2_coverage       (p2_coverage),
    .p2_id             (p2_id),
    .p2_word           (p2_word),
    .p2_mask           (p2_mask),
    .p2_state          (p2_state),
    .p6_valid          (p6_valid),
    .p6_id             (p6_id),
    .p6_word           (p6_word),
    .p6_mask           (p6_mask),
    .state_index       (state_index),
    .state_entry       (state_entry),
    .release_valid     (release_valid),
    .release_line      (release_line),
    .fd_valid          (fd_valid),
    .fd_line           (fd_line),
    .fd_beat           (fd_beat),
    .fd_data           (fd_data),
    .fill_open         (fill_open),
    .fill_line         (fill_line),
    .fill_closed       (fill_closed),
    .bank_read_data    (bank_read_data),
    .mask_read_data    (mask_read_data),
    .busy              (bank_busy)
  );

  // BLEND PIPELINE
  rop_blend_pipe u_blend_pipe (
    .clk         (gated_clk),
    .rst_n       (slice_rst_n),
    .p2_valid    (p2_valid),
    .p2_ready    (p2_ready),
    .p2_color    (p2_color),
    .p2_coverage (p2_coverage),
    .p2_id       (p2_id),
    .p2_word     (p2_word),
    .p2_mask     (p2_mask),
    .p2_state    (p2_state),
    .stage_valid (stage_valid),
    .stage_id    (stage_id),
    .p6_valid    (p6_valid),
    .p6_id       (p6_id),
    .p6_word     (p6_word),
    .p6_mask     (p6_mask)
  );

  // FILL AND EVICT
  rop_fill_evict u_fill_evict (
    .clk            (gated_clk),
    .rst_n          (slice_rst_n),
    .miss_start     (miss_start),
    .miss_line      (miss_line),
    .miss_tile      (miss_tile),
    .victim_dirty   (victim_dirty),
    .victim_tile    (victim_tile),
    .miss_busy      (miss_busy),
    .fill_open      (fill_open),
    .fill_line      (fill_line),
    .fill_closed    (fill_closed),
    .walk_clear     (walk_clear),
    .walk_flush     (walk_flush),
    .walk_done      (walk_done),
    .flush_evict    (flush_evict),
    .flush_line     (flush_line),
    .flush_tile     (flush_tile),
    .evict_ready    (evict_ready),
    .evict_want     (evict_want),
    .evict_line     (evict_line),
    .evict_beat     (evict_beat),
    .evict_word     (evict_word),
    .evict_grant    (evict_grant),
    .bank_read_data (bank_read_data),
    .mask_read_data (mask_read_data),
    .fq_valid       (fq_valid),
    .fq_tile        (fq_tile),
    .fq_line        (fq_line),
    .ev_valid       (ev_valid),
    .ev_tile        (ev_tile),
    .ev_beat        (ev_beat),
    .ev_data        (ev_data),
    .ev_credit      (ev_credit),
    .ev_done        (ev_done),
    .ctl_cmd_valid  (ctl_cmd_valid),
    .ctl_cmd        (ctl_cmd),
    .sts_cmd_done   (sts_cmd_done),
    .busy           (fill_evict_busy)
  );

  // BLEND-STATE COPY
  rop_state_copy u_state_copy (
    .clk        (gated_clk),
    .rst_n      (slice_rst_n),
    .bs_valid   (bs_valid),
    .bs_index   (bs_index),
    .bs_word    (bs_word),
    .bs_data    (bs_data),
    .read_index (state_index),
    .read_entry (state_entry),
    .busy       (state_busy)
  );

  // STATUS
  assign busy = input_busy | tag_busy | queue_busy | bank_busy | (stage_valid != 4'd0) | p6_valid | fill_evict_busy | state_busy;

  always_ff @(posedge gated_clk) begin
    if (!slice_rst_n) sts_idle <= 1'b0;
    else sts_idle <= ~busy;
  end

  assign scan_out = 4'd0;

endmodule
