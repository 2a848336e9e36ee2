// P1 issue: scoreboard, line and slot checks, and the bank and mask reads of the next clock.
module rop_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [5:0]  head_line,
  input  logic [3:0]  head_pixel,
  input  logic        next_valid,
  input  logic [5:0]  next_line,
  input  logic [3:0]  next_pixel,
  output logic        pop,
  input  logic [3:0]  local_valid,      // P2 side, P2, P2 skid, P7
  input  logic [39:0] local_id,
  input  logic [3:0]  stage_valid,      // P3 to P6
  input  logic [39:0] stage_id,
  input  logic        p2_room,
  input  logic        miss_busy,
  input  logic [5:0]  fill_line,
  input  logic        fill_stall,
  input  logic [3:0]  bank_write_next,
  input  logic        evict_want,
  input  logic [5:0]  evict_line,
  input  logic [3:0]  evict_beat,
  input  logic        evict_word,
  output logic        evict_grant,
  output logic [3:0]  bank_read,
  output logic [7:0]  bank_read_address,
  output logic        mask_read,
  output logic [6:0]  mask_read_address,
  output logic [7:0]  mask_read_bytes
);

  logic       armed;
  logic [9:0] armed_id;
  logic [9:0] head_id;
  logic       in_flight;
  logic       head_ready;
  logic       next_ready;
  logic [1:0] next_bank;
  logic [3:0] evict_banks;
  logic       evict_mask;
  logic       pixel_arm;

  // SCOREBOARD
  // The head waits while any pixel from P2 to P7 has its id. A pixel in P7
  // writes at the same edge as the head would read, so it counts too.
  assign head_id = {head_line, head_pixel};

  always_comb begin
    in_flight = 1'b0;
    for (int stage = 0; stage < 4; stage++) begin
      if (local_valid[stage] && local_id[10 * stage +: 10] == head_id) in_flight = 1'b1;
      if (stage_valid[stage] && stage_id[10 * stage +: 10] == head_id) in_flight = 1'b1;
    end
  end

  // ISSUE
  // The head's reads were armed a clock ahead and happen at the edge that
  // ends this clock (t), so issue only decides whether their data are used.
  // The pixel loads P2 at t+1, P3 to P6 at t+2 to t+5 and P7 at t+6, and is
  // written at t+7. A bank is thus read and written 7 clocks apart, which
  // full quads never hit because 7 mod 4 = 3. Other patterns are held by
  // the slot check below. Q0 to the bank write takes 12 clocks.
  assign head_ready = ~(miss_busy & (fill_line == head_line));
  assign pop = head_valid & armed & (armed_id == head_id) & ~in_flight & head_ready & p2_room;

  // READ SLOTS OF THE NEXT EDGE
  // Writes from P7 and the fill buffer own their banks. An evict read takes
  // the whole slot, and otherwise the next head's reads are armed.
  assign evict_mask = evict_beat[3];
  assign evict_banks = evict_beat[1] ? 4'b1100 : 4'b0011;
  assign evict_grant = evict_want & (evict_mask | ((bank_write_next & evict_banks) == 4'd0));
  assign next_bank = {next_pixel[2], next_pixel[0]};
  assign next_ready = ~(miss_busy & (fill_line == next_line));
  assign pixel_arm = ~evict_grant & next_valid & next_ready & ~fill_stall & ~bank_write_next[next_bank];

  always_comb begin
    bank_read         = 4'd0;
    bank_read_address = {next_line, next_pixel[3], next_pixel[1]};
    mask_read         = 1'b0;
    mask_read_address = {next_line, next_pixel[3]};
    mask_read_bytes   = 8'd1 << next_pixel[2:0];
    if (evict_grant) begin
      bank_read_address = {evict_line, evict_beat[2], evict_beat[0]};
      mask_read_address = {evict_line, evict_word};
      mask_read_bytes   = 8'hFF;
      mask_read         = evict_mask;
      bank_read         = evict_mask ? 4'd0 : evict_banks;
    end else if (pixel_arm) begin
      bank_read         = 4'd1 << next_bank;
      mask_read         = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) armed <= 1'b0;
    else if (armed | pixel_arm) armed <= pixel_arm;
  end

  always_ff @(posedge clk) begin
    if (pixel_arm) armed_id <= {next_line, next_pixel};
  end

endmodule
