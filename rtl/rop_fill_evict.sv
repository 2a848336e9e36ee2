// Fill requests, evict beats against slot credits, and the flush and invalidate commands.
module rop_fill_evict (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         miss_start,
  input  logic [5:0]   miss_line,
  input  logic [25:0]  miss_tile,
  input  logic         victim_dirty,
  input  logic [25:0]  victim_tile,
  output logic         miss_busy,
  output logic         fill_open,
  output logic [5:0]   fill_line,
  input  logic         fill_closed,
  output logic         walk_clear,
  output logic         walk_flush,
  input  logic         walk_done,
  input  logic         flush_evict,
  input  logic [5:0]   flush_line,
  input  logic [25:0]  flush_tile,
  output logic         evict_ready,
  output logic         evict_want,
  output logic [5:0]   evict_line,
  output logic [3:0]   evict_beat,
  output logic         evict_word,
  input  logic         evict_grant,
  input  logic [511:0] bank_read_data,
  input  logic [63:0]  mask_read_data,
  output logic         fq_valid,
  output logic [25:0]  fq_tile,
  output logic [5:0]   fq_line,
  output logic         ev_valid,
  output logic [25:0]  ev_tile,
  output logic [3:0]   ev_beat,
  output logic [255:0] ev_data,
  input  logic         ev_credit,
  input  logic         ev_done,
  input  logic         ctl_cmd_valid,
  input  logic [1:0]   ctl_cmd,
  output logic         sts_cmd_done,
  output logic         busy
);

  typedef enum logic [1:0] {
    MISS_IDLE,
    MISS_EVICT,
    MISS_REQUEST,
    MISS_FILL
  } miss_state_t;

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_FLUSH,
    COMMAND_DRAIN,
    COMMAND_CLEAR
  } command_state_t;

  miss_state_t    miss_state;
  command_state_t command_state;
  logic [25:0]    fill_tile;
  logic           ev_credit_q;
  logic           ev_done_q;
  logic           command_valid_q;
  logic [1:0]     command_q;
  logic           invalidate_after;

  logic           evict_active;
  logic [25:0]    evict_tile;
  logic           evict_start;
  logic           evict_idle;
  logic           read_first;
  logic           read_last;
  logic           read_pending;
  logic [3:0]     read_beat;
  logic           read_word;
  logic           capture;
  logic [3:0]     capture_beat;
  logic           capture_word;
  logic           send;
  logic [1:0]     slot_credits;
  logic [5:0]     done_pending;
  logic           evicts_settled;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_credit_q     <= 1'b0;
      ev_done_q       <= 1'b0;
      command_valid_q <= 1'b0;
    end else if (ev_credit_q | ev_done_q | command_valid_q | ev_credit | ev_done | ctl_cmd_valid) begin
      ev_credit_q     <= ev_credit;
      ev_done_q       <= ev_done;
      command_valid_q <= ctl_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_cmd_valid) command_q <= ctl_cmd;
  end

  // EVICT READS
  // Beat b of a tile reads pixel words 2b and 2b+1 from the two banks of row
  // b[1], and beat 8 reads the two mask words in two slots. Each beat takes
  // its slot credit when its first read is granted.
  assign evict_start = (miss_start & victim_dirty) | flush_evict;
  assign evict_want = evict_active & ((evict_beat[3] & evict_word) | (slot_credits != 2'd0));
  assign read_first = evict_grant & ~(evict_beat[3] & evict_word);
  assign read_last = evict_grant & evict_beat[3] & evict_word;

  always_ff @(posedge clk) begin
    if (!rst_n) evict_active <= 1'b0;
    else if (evict_start | read_last) evict_active <= evict_start;
  end

  always_ff @(posedge clk) begin
    if (evict_start) begin
      evict_line <= flush_evict ? flush_line : miss_line;
      evict_tile <= flush_evict ? flush_tile : victim_tile;
      evict_beat <= 4'd0;
      evict_word <= 1'b0;
    end else if (evict_grant) begin
      if (evict_beat[3]) evict_word <= 1'b1;
      else evict_beat <= evict_beat + 4'd1;
    end
  end

  // The read happens at the edge after the grant, and its data are taken
  // at the edge after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      capture      <= 1'b0;
    end else if (read_pending | capture | evict_grant) begin
      read_pending <= evict_grant;
      capture      <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_grant) begin
      read_beat <= evict_beat;
      read_word <= evict_word;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      capture_beat <= read_beat;
      capture_word <= read_word;
    end
  end

  assign evict_idle = ~evict_active & ~read_pending & ~capture;
  assign evict_ready = evict_idle;

  // EVICT BEATS
  assign send = capture & (~capture_beat[3] | capture_word);

  always_ff @(posedge clk) begin
    if (!rst_n) ev_valid <= 1'b0;
    else if (ev_valid | send) ev_valid <= send;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      if (!capture_beat[3]) ev_data <= {bank_read_data[128 * {capture_beat[1], 1'b1} +: 128], bank_read_data[128 * {capture_beat[1], 1'b0} +: 128]};
      else if (!capture_word) ev_data[127:0] <= {64'd0, mask_read_data};
      else ev_data[255:128] <= {64'd0, mask_read_data};
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      ev_tile <= evict_tile;
      ev_beat <= capture_beat;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_credits <= 2'd2;
      done_pending <= 6'd0;
    end else if (read_first | ev_credit_q | send | ev_done_q) begin
      slot_credits <= slot_credits - 2'(read_first) + 2'(ev_credit_q);
      done_pending <= done_pending + 6'(send) - 6'(ev_done_q);
    end
  end

  assign evicts_settled = evict_idle & (done_pending == 6'd0) & ~ev_valid;

  // MISSES
  // A dirty victim goes out first, and the fill request waits until every
  // beat of the slice has its ev_done, so it never overtakes the write-back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_state <= MISS_IDLE;
      fq_valid   <= 1'b0;
    end else begin
      fq_valid <= miss_state == MISS_REQUEST;
      case (miss_state)
        MISS_IDLE: if (miss_start) miss_state <= victim_dirty ? MISS_EVICT : MISS_REQUEST;
        MISS_EVICT: if (evicts_settled) miss_state <= MISS_REQUEST;
        MISS_REQUEST: miss_state <= MISS_FILL;
        default: if (fill_closed) miss_state <= MISS_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (miss_start) begin
      fill_line <= miss_line;
      fill_tile <= miss_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_state == MISS_REQUEST) begin
      fq_tile <= fill_tile;
      fq_line <= fill_line;
    end
  end

  assign miss_busy = miss_state != MISS_IDLE;
  assign fill_open = miss_state == MISS_FILL;

  // COMMANDS
  // Flush then invalidate when both bits are set, with one sts_cmd_done at
  // the end. A flush ends once every slot credit and ev_done is back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      walk_clear    <= 1'b0;
      walk_flush    <= 1'b0;
      sts_cmd_done  <= 1'b0;
    end else begin
      walk_clear   <= 1'b0;
      walk_flush   <= 1'b0;
      sts_cmd_done <= 1'b0;
      case (command_state)
        COMMAND_IDLE: begin
          if (command_valid_q && command_q[0]) begin
            command_state <= COMMAND_FLUSH;
            walk_flush    <= 1'b1;
          end else if (command_valid_q && command_q[1]) begin
            command_state <= COMMAND_CLEAR;
            walk_clear    <= 1'b1;
          end else if (command_valid_q) begin
            sts_cmd_done  <= 1'b1;
          end
        end
        COMMAND_FLUSH: if (walk_done) command_state <= COMMAND_DRAIN;
        COMMAND_DRAIN: begin
          if (evicts_settled && slot_credits == 2'd2 && !ev_credit_q) begin
            command_state <= invalidate_after ? COMMAND_CLEAR : COMMAND_IDLE;
            walk_clear    <= invalidate_after;
            sts_cmd_done  <= ~invalidate_after;
          end
        end
        default: begin
          if (walk_done) begin
            command_state <= COMMAND_IDLE;
            sts_cmd_done  <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (command_state == COMMAND_IDLE && command_valid_q) invalidate_after <= command_q[1];
  end

  assign busy = miss_busy | ~evict_idle | ev_valid | fq_valid | (done_pending != 6'd0) | (slot_credits != 2'd2)
              | (command_state != COMMAND_IDLE) | command_valid_q | sts_cmd_done | walk_clear | walk_flush
              | ev_credit_q | ev_done_q;

endmodule
