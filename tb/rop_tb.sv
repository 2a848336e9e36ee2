// Self-checking testbench of rop_top against the reference model.
module rop_tb;
  import rop_ref_pkg::*;
  import rop_tb_pkg::*;

  localparam int CORE_RESET_CLOCKS = 24;
  localparam int LINK_FALL_CLOCKS = 3;    // edges that sample rst_n low before both links are down
  localparam int REG_RESET_CYCLES = 4;
  localparam int WATCHDOG_CLOCKS = 400000;
  localparam real RESET_DELAY = 0.1;  // ns after the edge, so that the next edge is the first to sample it

  localparam int GEN_OFF = 0;
  localparam int GEN_RANDOM = 1;
  localparam int GEN_TILES = 2;
  localparam int GEN_NEW_TILES = 3;
  localparam int GEN_PAIRS = 4;

  localparam int ACKED = 0;

  // CLOCKS
  real  clk_period = 1.111;
  real  reg_period = 10.0;
  real  reg_phase;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  // Halves are rounded to the picosecond so that the period is exact.
  initial begin
    real high_time;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.111;
    high_time = real'(int'(clk_period * 500.0 - 0.5)) / 1000.0;
    forever begin
      #(clk_period - high_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  initial begin
    int seed_value;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    reg_phase = 0.5 + real'(mix64(64'(seed_value))  % 64'd9000) / 1000.0;
    #(reg_phase);
    forever begin
      #(reg_period / 2.0) reg_clk = 1'b1;
      #(reg_period / 2.0) reg_clk = 1'b0;
    end
  end

  always @(posedge clk) cycle++;

  // DESIGN
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [35:0]  scan_out;
  logic         sx0_valid;
  logic         sx0_ready;
  logic [175:0] sx0_quad;
  logic         sx1_valid;
  logic         sx1_ready;
  logic [175:0] sx1_quad;
  logic         l2f_req_valid;
  logic [25:0]  l2f_req_tile;
  logic [8:0]   l2f_req_id;
  logic         l2f_req_credit;
  logic         l2f_rsp_valid;
  logic [8:0]   l2f_rsp_id;
  logic [3:0]   l2f_rsp_beat;
  logic [255:0] l2f_rsp_data;
  logic         l2e_valid;
  logic [25:0]  l2e_tile;
  logic [3:0]   l2e_beat;
  logic [255:0] l2e_data;
  logic         l2e_credit;
  logic         l2f_link_up;
  logic         l2e_link_up;
  logic         rp_req;
  logic         rp_write;
  logic [11:0]  rp_addr;
  logic [31:0]  rp_wdata;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic         drivers_enable = 1'b1;

  rop_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out),
    .sx0_valid      (sx0_valid),
    .sx0_ready      (sx0_ready),
    .sx0_quad       (sx0_quad),
    .sx1_valid      (sx1_valid),
    .sx1_ready      (sx1_ready),
    .sx1_quad       (sx1_quad),
    .l2f_req_valid  (l2f_req_valid),
    .l2f_req_tile   (l2f_req_tile),
    .l2f_req_id     (l2f_req_id),
    .l2f_req_credit (l2f_req_credit),
    .l2f_rsp_valid  (l2f_rsp_valid),
    .l2f_rsp_id     (l2f_rsp_id),
    .l2f_rsp_beat   (l2f_rsp_beat),
    .l2f_rsp_data   (l2f_rsp_data),
    .l2e_valid      (l2e_valid),
    .l2e_tile       (l2e_tile),
    .l2e_beat       (l2e_beat),
    .l2e_data       (l2e_data),
    .l2e_credit     (l2e_credit),
    .l2f_link_up    (l2f_link_up),
    .l2e_link_up    (l2e_link_up),
    .rp_req         (rp_req),
    .rp_write       (rp_write),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_ack         (rp_ack),
    .rp_rdata       (rp_rdata)
  );

  // BENCH UNITS
  rop_quad_driver u_sx0 (
    .clk    (clk),
    .enable (drivers_enable),
    .ready  (sx0_ready),
    .valid  (sx0_valid),
    .quad   (sx0_quad)
  );

  rop_quad_driver u_sx1 (
    .clk    (clk),
    .enable (drivers_enable),
    .ready  (sx1_ready),
    .valid  (sx1_valid),
    .quad   (sx1_quad)
  );

  rop_reg_driver u_reg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rp_req    (rp_req),
    .rp_write  (rp_write),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_ack    (rp_ack),
    .rp_rdata  (rp_rdata)
  );

  rop_l2_model u_l2 (
    .clk            (clk),
    .l2f_link_up    (l2f_link_up),
    .l2e_link_up    (l2e_link_up),
    .l2f_req_valid  (l2f_req_valid),
    .l2f_req_tile   (l2f_req_tile),
    .l2f_req_id     (l2f_req_id),
    .l2f_req_credit (l2f_req_credit),
    .l2f_rsp_valid  (l2f_rsp_valid),
    .l2f_rsp_id     (l2f_rsp_id),
    .l2f_rsp_beat   (l2f_rsp_beat),
    .l2f_rsp_data   (l2f_rsp_data),
    .l2e_valid      (l2e_valid),
    .l2e_tile       (l2e_tile),
    .l2e_beat       (l2e_beat),
    .l2e_data       (l2e_data),
    .l2e_credit     (l2e_credit)
  );

  rop_checker u_checker (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .sx0_valid   (sx0_valid),
    .sx0_ready   (sx0_ready),
    .sx0_quad    (sx0_quad),
    .sx1_valid   (sx1_valid),
    .sx1_ready   (sx1_ready),
    .sx1_quad    (sx1_quad),
    .l2f_link_up (l2f_link_up),
    .l2e_link_up (l2e_link_up),
    .rp_req      (rp_req),
    .rp_ack      (rp_ack)
  );

  // END OF RUN
  string test_name;
  int    seed;

  task automatic finish_run();
    if (errors == 0) begin
      $display("quads %0d, pixels %0d, fills %0d, evicts %0d, fill beats %0d, evict beats %0d, clocks %0d",
               quads_applied, pixels_applied, fills_predicted, evicts_predicted, u_l2.fill_beats, u_l2.evict_beats, cycle);
      $display("pixels reading 1, 2, 3 and 4 colors: %0d %0d %0d %0d", pixels_by_colors[1], pixels_by_colors[2],
               pixels_by_colors[3], pixels_by_colors[4]);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    repeat (WATCHDOG_CLOCKS) @(posedge clk);
    error($sformatf("watchdog: test %s still running after %0d clocks", test_name, WATCHDOG_CLOCKS));
    finish_run();
  end

  always @(posedge clk) begin
    if (errors >= ERROR_LIMIT) finish_run();
  end

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // STIMULUS
  int           generator = GEN_OFF;
  int           generator_depth = 4;
  logic [15:0]  states_allowed = 16'hFFFF;
  logic [15:0]  states_blocked = '0;
  logic [25:0]  pool[$];
  int           empty_percent = 2;
  int           partial_percent = 40;
  int           uncovered_percent = 10;
  int           gap_percent = 30;
  int           gap_max = 3;
  int           repeat_percent = 40;
  int           quadrant_fixed = -1;
  logic [25:0]  last_tile[2];
  logic [25:0]  tile_list[$];
  int           tile_next[2];
  int           tile_state;
  logic [3:0]   tile_coverage = 4'hF;
  int           new_tile_base;

  function automatic logic [31:0] random_color();
    int choice;
    logic [31:0] color;
    choice = random_range(0, 99);
    if (choice < 20) begin
      case (random_range(0, 7))
        0: color = 32'h0000_0000;
        1: color = 32'hFFFF_FFFF;
        2: color = 32'h8080_8080;
        3: color = 32'hFF00_0000;
        4: color = 32'h00FF_FFFF;
        5: color = 32'h7F40_2010;
        6: color = 32'h8000_0000;
        default: color = 32'h0101_0101;
      endcase
    end else if (choice < 80) begin
      int alpha;
      alpha = random_range(0, 255);
      color[31:24] = 8'(alpha);
      for (int c = 0; c < 3; c++) color[8*c +: 8] = 8'((random_range(0, 255) * (alpha + 1)) >> 8);
    end else begin
      color = random_word();
    end
    return color;
  endfunction

  function automatic logic [3:0] random_coverage();
    if (random_percent(uncovered_percent)) return 4'h0;
    if (random_percent(partial_percent)) return 4'(random_range(1, 14));
    return 4'hF;
  endfunction

  function automatic int random_state_entry();
    logic [15:0] open;
    int entry;
    open = states_allowed & ~states_blocked;
    if (open == '0) return -1;
    do entry = random_range(0, 15); while (!open[entry]);
    return entry;
  endfunction

  function automatic quad_t random_quad(logic [25:0] tile, int quadrant, int entry, logic [3:0] coverage, bit random_cover);
    logic [3:0][31:0] color;
    logic [3:0][3:0] pixel_coverage;
    logic [31:0] common;
    bit same_color;
    common = random_color();
    same_color = random_percent(30);
    for (int pixel = 0; pixel < 4; pixel++) begin
      color[pixel] = same_color ? common : random_color();
      pixel_coverage[pixel] = random_cover ? random_coverage() : coverage;
    end
    if (random_cover && random_percent(empty_percent)) pixel_coverage = '0;
    return make_quad(tile, quadrant, color, pixel_coverage, entry);
  endfunction

  function automatic int random_gap();
    return random_percent(gap_percent) ? random_range(1, gap_max) : 0;
  endfunction

  function automatic logic [25:0] new_tile(int number);
    return make_tile(number % SLICES, (number / SLICES) % 16, new_tile_base + number / (SLICES * 16));
  endfunction

  function automatic void push(int port, quad_t quad, int gap);
    if (port == 0) u_sx0.push(quad, gap);
    else u_sx1.push(quad, gap);
  endfunction

  function automatic int pending(int port);
    return port == 0 ? u_sx0.pending() : u_sx1.pending();
  endfunction

  function automatic logic [8:0] tile_id(logic [25:0] tile);
    return {3'(tile_slice(tile)), 6'(tile_index(tile))};
  endfunction

  // A quad that covers every sample of one pixel, at place {y[1:0], x[1:0]} of its tile.
  function automatic quad_t one_pixel_quad(logic [25:0] tile, int place, int entry, logic [31:0] color);
    logic [3:0][31:0] colors;
    logic [3:0][3:0] coverage;
    int pixel;
    pixel = {place[2], place[0]};
    colors = '0;
    coverage = '0;
    colors[pixel] = color;
    coverage[pixel] = 4'hF;
    return make_quad(tile, {place[3], place[1]}, colors, coverage, entry);
  endfunction

  // A tile's four quads go back to back to one port, and the ports take alternate tiles.
  function automatic void push_tile(int port, logic [25:0] tile);
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      push(port, random_quad(tile, quadrant, tile_state, tile_coverage, 1'b0), 0);
    end
  endfunction

  function automatic void generate_quads(int port);
    int entry;
    logic [25:0] tile;
    case (generator)
      GEN_RANDOM: begin
        entry = random_state_entry();
        if (entry < 0 || pool.size() == 0) return;
        if (random_percent(repeat_percent)) tile = last_tile[port];
        else tile = pool[random_range(0, pool.size() - 1)];
        last_tile[port] = tile;
        push(port, random_quad(tile, quadrant_fixed >= 0 ? quadrant_fixed : random_range(0, 3), entry, 4'hF, 1'b1), random_gap());
      end
      GEN_TILES: begin
        push_tile(port, tile_list[tile_next[port]]);
        tile_next[port] = (tile_next[port] + 2) % tile_list.size();
      end
      GEN_NEW_TILES: begin
        push_tile(port, new_tile(tile_next[port]));
        tile_next[port] += 2;
      end
      default: ;
    endcase
  endfunction

  // Pairs aimed at one pixel, presented together or with one port held one clock.
  function automatic void generate_pair();
    logic [25:0] tile;
    int quadrant;
    int burst;
    int held;
    int entry;
    if (!u_sx0.idle() || !u_sx1.idle() || pool.size() == 0) return;
    tile = pool[random_range(0, pool.size() - 1)];
    burst = random_range(0, 5);
    for (int count = 0; count < burst; count++) begin
      for (int port = 0; port < 2; port++) begin
        entry = random_state_entry();
        if (entry >= 0) push(port, random_quad(tile, random_range(0, 3), entry, 4'hF, 1'b1), 0);
      end
    end
    quadrant = random_range(0, 3);
    held = random_range(-1, 1);
    for (int port = 0; port < 2; port++) begin
      entry = random_state_entry();
      if (entry >= 0) push(port, random_quad(tile, quadrant, entry, 4'hF, 1'b1), port == held ? 1 : 0);
    end
  endfunction

  always @(posedge clk) begin
    if (generator == GEN_PAIRS) begin
      generate_pair();
    end else if (generator != GEN_OFF) begin
      for (int port = 0; port < 2; port++) begin
        int guard;
        guard = 0;
        while (pending(port) < generator_depth && guard < 8) begin
          generate_quads(port);
          guard++;
        end
      end
    end
  end

  task automatic wait_drivers_idle();
    int waited;
    waited = 0;
    while (!(u_sx0.idle() && u_sx1.idle()) && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 50000) error("quads not taken within 50000 clocks");
  endtask

  task automatic stop_traffic();
    generator = GEN_OFF;
    wait_drivers_idle();
  endtask

  task automatic wait_fills_done();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 100 && waited < 50000) begin
      @(posedge clk);
      waited++;
      if (u_l2.open_fills() == 0 && !l2f_req_valid) quiet++;
      else quiet = 0;
    end
    if (waited >= 50000) error("fills still open after 50000 clocks");
  endtask

  // REGISTER ACCESS
  bit          access_active = 1'b0;
  bit          access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [31:0] read_data;
  int          access_outcome;
  int          stray_base = 0;
  bit          state_unknown[STATES][2];
  logic [31:0] state_candidate[STATES][2][2];

  bit          access_at_edge;

  // One process carries out every access, because the simulator copies a task into
  // each place that calls it, and the bench calls this one from many places.
  task automatic access(bit write, logic [11:0] address, logic [31:0] data, bit at_edge = 1'b0);
    access_write = write;
    access_address = address;
    access_data = data;
    access_at_edge = at_edge;
    access_active = 1'b1;
    wait (!access_active);
  endtask

  initial begin
    forever begin
      wait (access_active);
      u_reg.access(access_write, access_address, access_data, access_at_edge);
      access_outcome = u_reg.last_outcome;
      read_data = u_reg.last_rdata;
      if (access_outcome == ACKED && access_write) ref_register_write(access_address, access_data);
      access_active = 1'b0;
    end
  end

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    access(1'b1, address, data);
    if (access_outcome != ACKED)
      error($sformatf("write of %08h to %03h not acknowledged (outcome %0d)", data, address, access_outcome));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    access(1'b0, address, '0);
    if (access_outcome != ACKED) error($sformatf("read of %03h not acknowledged (outcome %0d)", address, access_outcome));
    else if ((read_data & mask) !== (expected & mask))
      error($sformatf("read of %03h gave %08h, expected %08h under mask %08h", address, read_data, expected, mask));
  endtask

  function automatic logic [11:0] state_address(int entry, int word);
    return ADDR_STATE + 12'(8 * entry + 4 * word);
  endfunction

  task automatic check_state(int entry);
    for (int word = 0; word < 2; word++) begin
      check_register(state_address(entry, word), ref_register_read(state_address(entry, word)));
    end
  endtask

  function automatic logic [31:0] dropped_expected();
    longint count;
    count = u_l2.stray_beats - stray_base;
    return count > 65535 ? 32'd65535 : 32'(count);
  endfunction

  task automatic check_idle_registers();
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_STATUS, 32'h0000_000C);
    check_register(ADDR_DROPPED, dropped_expected());
    check_register(ADDR_COMMAND, 32'h0);
  endtask

  // Quads that use the entry wait until both words are written, since the ports close
  // for the write and the order against quads already queued at the ports is not fixed.
  task automatic write_state(int entry, logic [31:0] word0, logic [31:0] word1);
    int waited;
    states_blocked[entry] = 1'b1;
    waited = 0;
    while ((u_sx0.holds_state(entry) || u_sx1.holds_state(entry)) && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
    write_register(state_address(entry, 0), word0);
    write_register(state_address(entry, 1), word1);
    states_blocked[entry] = 1'b0;
  endtask

  function automatic logic [31:0] state_word(int source_color, int destination_color, int source_alpha,
                                             int destination_alpha, int color_equation, int alpha_equation);
    return {3'd0, 4'hF, 4'(alpha_equation), 4'(color_equation), 4'(destination_alpha), 4'(source_alpha),
            4'(destination_color), 4'(source_color), 1'b1};
  endfunction

  function automatic logic [31:0] random_state_word(int advanced_percent);
    logic [31:0] word;
    word = random_word();
    word[0] = random_percent(85);
    if (word[20] && !random_percent(advanced_percent * 2)) word[20] = 1'b0;
    if (random_percent(60)) word[28:25] = 4'hF;
    return word;
  endfunction

  task automatic write_random_states(int advanced_percent);
    for (int entry = 0; entry < STATES; entry++) begin
      write_state(entry, random_state_word(advanced_percent), random_word());
    end
  endtask

  // A flush or invalidate stops the ports first, so that the model sees the command
  // after every quad accepted before it and ahead of the beats that it causes.
  task automatic command(logic [1:0] bits);
    drivers_enable = 1'b0;
    while (sx0_valid || sx1_valid) @(posedge clk);
    ref_command(bits);
    write_register(ADDR_COMMAND, {30'd0, bits});
    drivers_enable = 1'b1;
  endtask

  // A word whose write was cut by a reset may hold either candidate.
  task automatic resolve_states();
    for (int entry = 0; entry < STATES; entry++) begin
      for (int word = 0; word < 2; word++) begin
        if (state_unknown[entry][word]) begin
          access(1'b0, state_address(entry, word), '0);
          if (access_outcome != ACKED) begin
            error($sformatf("read of blend-state %0d word %0d not acknowledged", entry, word));
          end else if (read_data !== state_candidate[entry][word][0] && read_data !== state_candidate[entry][word][1]) begin
            error($sformatf("blend-state %0d word %0d reads %08h after a cut write, expected %08h or %08h", entry, word,
                            read_data, state_candidate[entry][word][0], state_candidate[entry][word][1]));
          end else begin
            ref_register_write(state_address(entry, word), read_data);
          end
          state_unknown[entry][word] = 1'b0;
          states_blocked[entry] = 1'b0;
        end
      end
    end
  endtask

  function automatic void mark_unknown(logic [11:0] address, logic [31:0] first, logic [31:0] second);
    int entry;
    int word;
    if (!is_state_address(address)) return;
    entry = address[6:3];
    word = address[2];
    state_unknown[entry][word] = 1'b1;
    state_candidate[entry][word][0] = word == 0 ? first & STATE0_BITS : first;
    state_candidate[entry][word][1] = word == 0 ? second & STATE0_BITS : second;
    states_blocked[entry] = 1'b1;
  endfunction

  // A table write cut by a register reset may still finish in the core until STATUS[1] clears.
  task automatic wait_table_done();
    int polls;
    polls = 0;
    do begin
      access(1'b0, ADDR_STATUS, '0);
      polls++;
    end while (access_outcome == ACKED && read_data[1] && polls < 200);
    if (access_outcome != ACKED || read_data[1]) error("STATUS[1] still set after a register reset");
  endtask

  // RESETS

  // A table write still waiting for its acknowledge is applied after the reset. One
  // already acknowledged at the pin may be cleared by the reset, so either value is allowed.
  task automatic core_reset(int length = CORE_RESET_CLOCKS);
    bit caught;
    bit answered;
    logic [11:0] address;
    logic [31:0] data;
    @(posedge clk);
    caught = access_active && access_write && !rp_ack;
    answered = access_active && access_write && rp_ack;
    address = access_address;
    data = access_data;
    #(RESET_DELAY);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(RESET_DELAY);
    rst_n = 1'b1;
    ref_core_reset();
    stray_base = int'(u_l2.stray_beats);
    for (int entry = 0; entry < STATES; entry++) begin
      for (int word = 0; word < 2; word++) begin
        if (state_unknown[entry][word]) mark_unknown(state_address(entry, word), word == 0 ? STATE0_RESET : STATE1_RESET,
                                                     state_candidate[entry][word][1]);
      end
    end
    if (caught) ref_register_write(address, data);
    if (answered) mark_unknown(address, is_state_address(address) && address[2] ? STATE1_RESET : STATE0_RESET, data);
  endtask

  task automatic register_reset();
    @(posedge reg_clk);
    #(RESET_DELAY);
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(RESET_DELAY);
    reg_rst_n = 1'b1;
  endtask

  // The design's own assertions count from the first core reset on. Before it, the
  // slices' state and their reset synchronizers hold power-up values (random in the
  // gate-level runs), and the slices' assertions, gated by the synchronized reset,
  // would judge that state.
  initial $assertoff(0, dut);

  task automatic power_up();
    ref_power_up();
    stray_base = 0;
    foreach (state_unknown[entry, word]) state_unknown[entry][word] = 1'b0;
    fork
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(RESET_DELAY);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (LINK_FALL_CLOCKS + 1) @(posedge clk);
        u_l2.armed = 1'b1;
        repeat (CORE_RESET_CLOCKS - LINK_FALL_CLOCKS - 1) @(posedge clk);
        #(RESET_DELAY);
        rst_n = 1'b1;
      end
    join
    $asserton(0, dut);
    u_checker.armed = 1'b1;
  endtask

  // END OF TEST
  // Flush, then every evicted tile and the whole L2 store must match the model.
  task automatic final_checks();
    int compared;
    stop_traffic();
    resolve_states();
    command(2'b01);
    if (pending_evicts() != 0)
      error($sformatf("%0d predicted evicts never arrived, first tile %07h", pending_evicts(), evict_tiles[0]));
    compared = 0;
    foreach (ref_memory[key]) begin
      if (l2_pixel(key[29:4], key[3:0]) !== ref_memory[key])
        error($sformatf("L2 tile %07h pixel %0d differs from the model", key[29:4], key[3:0]));
      compared++;
    end
    foreach (l2_store[key]) begin
      if (!ref_memory.exists(key) && l2_store[key] !== initial_pixel(key[29:4], key[3:0]))
        error($sformatf("L2 tile %07h pixel %0d written but never dirty in the model", key[29:4], key[3:0]));
    end
    $display("compared %0d pixels", compared);
    check_idle_registers();
  endtask

  task automatic check_all_states();
    for (int entry = 0; entry < STATES; entry++) check_state(entry);
  endtask

  // L2 SETTINGS
  task automatic l2_ideal();
    u_l2.latency_min = 1;
    u_l2.latency_max = 1;
    u_l2.idle_percent = 0;
    u_l2.interleave = 1'b0;
    u_l2.request_credit_delay_max = 0;
    u_l2.evict_credit_delay_min = 1;
    u_l2.evict_credit_delay_max = 1;
  endtask

  task automatic l2_random(int latency_max, int idle_percent, int evict_delay_max);
    u_l2.latency_min = 1;
    u_l2.latency_max = latency_max;
    u_l2.idle_percent = idle_percent;
    u_l2.interleave = 1'b1;
    u_l2.request_credit_delay_max = 16;
    u_l2.evict_credit_delay_min = 1;
    u_l2.evict_credit_delay_max = evict_delay_max;
  endtask

  // Tiles on a few lines of every slice, several tags each, so that quads miss and evict.
  task automatic make_pool(int indexes, int tags, int tag_base);
    pool.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < indexes; index++) begin
        int line;
        line = (index * 23 + slice * 5) % LINES;
        for (int tag = 0; tag < tags; tag++) pool.push_back(make_tile(slice, line, tag_base + tag));
      end
    end
    last_tile[0] = pool[0];
    last_tile[1] = pool[pool.size() - 1];
  endtask

  // TEST: SUSTAINED WORKLOAD
  // Port 0 takes the tiles of even slices and port 1 those of odd slices, four quads a
  // tile back to back, so every slice gets one tile of 16 pixels every 16 clocks. The
  // burst of four fits in the slice's seven quad credits, a pixel comes back only after
  // 256 clocks, every line stays resident, and every pixel holds one color, which one
  // lane blends in one clock.
  localparam int WORKLOAD_LINES = 16;
  localparam int WORKLOAD_SETTLE = 200;
  localparam int WORKLOAD_WINDOW = 4000;

  task automatic test_workload();
    longint start_samples;
    longint start_cycle;
    longint start_requests;
    real    start_ns;
    real    rate;

    l2_ideal();
    write_state(1, state_word(1, 7, 1, 7, 0, 0), 32'h0);
    check_state(1);
    tile_list.delete();
    for (int number = 0; number < SLICES * WORKLOAD_LINES; number++) begin
      tile_list.push_back(make_tile(number % SLICES, number / SLICES, 3));
    end

    // Warm-up with blending off leaves one color in every pixel
    tile_state = 0;
    tile_coverage = 4'hF;
    for (int number = 0; number < tile_list.size(); number++) push_tile(number % 2, tile_list[number]);
    wait_drivers_idle();
    wait_fills_done();

    // Measured window
    tile_state = 1;
    tile_coverage = 4'hF;
    tile_next[0] = 0;
    tile_next[1] = 1;
    generator_depth = 16;
    generator = GEN_TILES;
    clocks(WORKLOAD_SETTLE);
    start_samples = u_checker.samples_accepted;
    start_cycle = cycle;
    start_requests = u_l2.requests;
    start_ns = $realtime;
    clocks(WORKLOAD_WINDOW);
    rate = real'(u_checker.samples_accepted - start_samples) / real'(cycle - start_cycle);
    $display("FIGURE samples_per_clock %.3f", rate);
    $display("FIGURE window_start_ns %.1f", start_ns);
    $display("FIGURE window_end_ns %.1f", $realtime);
    if (u_l2.requests != start_requests) $display("note: %0d fills inside the window", u_l2.requests - start_requests);

    // Idle with the clock running
    stop_traffic();
    clocks(300);
    $display("FIGURE idle_start_ns %.1f", $realtime);
    clocks(500);
    $display("FIGURE idle_end_ns %.1f", $realtime);
    final_checks();
  endtask

  // TEST: NEW TILES
  // Every tile is touched once, so the fill channel bounds the rate near 64 samples in nine clocks.
  task automatic test_newtiles();
    longint start_samples;
    longint start_cycle;
    l2_ideal();
    new_tile_base = 200;
    tile_state = 0;
    tile_coverage = 4'hF;
    tile_next[0] = 0;
    tile_next[1] = 1;
    generator_depth = 8;
    generator = GEN_NEW_TILES;
    clocks(400);
    start_samples = u_checker.samples_accepted;
    start_cycle = cycle;
    clocks(3000);
    $display("FIGURE new_tile_samples_per_clock %.3f",
             real'(u_checker.samples_accepted - start_samples) / real'(cycle - start_cycle));
    final_checks();
  endtask

  // TEST: ONE-PIXEL QUADS
  // One-pixel quads for one slice at a time, from port 0, over four resident tiles of
  // one color a pixel. The places cycle through the four banks, so neither the bank
  // rule nor the scoreboard holds issue, and the slice takes one quad a clock. The rate
  // is then set by the seven quad credits over the credit loop, which takes 7 clocks
  // for column 0 and two more for each column further east. It is held to that figure
  // from both sides, since a faster slice means a stage missing from its loop.
  localparam int SINGLES_SETTLE = 100;
  localparam int SINGLES_WINDOW = 1000;
  localparam int SINGLES_TILES = 4;
  localparam int QUAD_CREDITS = 7;
  localparam real SINGLES_TOLERANCE = 0.02;

  task automatic test_singles();
    logic [25:0] tiles[SINGLES_TILES];
    int bank_order[16] = '{0, 1, 4, 5, 2, 3, 6, 7, 8, 9, 12, 13, 10, 11, 14, 15};
    longint start_quads;
    longint start_cycle;
    real rate;
    real loop_rate;
    int sent;
    l2_ideal();
    tile_state = 0;
    tile_coverage = 4'hF;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int number = 0; number < SINGLES_TILES; number++) begin
        tiles[number] = make_tile(slice, 10 + number, 240);
        push_tile(number % 2, tiles[number]);
      end
      wait_drivers_idle();
      wait_fills_done();

      sent = 0;
      start_quads = 0;
      start_cycle = 0;
      while (cycle - start_cycle < SINGLES_WINDOW || start_cycle == 0) begin
        while (pending(0) < 8) begin
          push(0, one_pixel_quad(tiles[(sent / 16) % SINGLES_TILES], bank_order[sent % 16], 0, random_color()), 0);
          sent++;
        end
        @(posedge clk);
        if (sent > SINGLES_SETTLE && start_cycle == 0) begin
          start_quads = u_checker.quads_accepted;
          start_cycle = cycle;
        end
      end
      rate = real'(u_checker.quads_accepted - start_quads) / real'(cycle - start_cycle);
      loop_rate = real'(QUAD_CREDITS) / real'(QUAD_CREDITS + 2 * (slice % 4));
      if (loop_rate > 1.0) loop_rate = 1.0;
      $display("slice %0d: %.3f one-pixel quads a clock, credit loop %.3f", slice, rate, loop_rate);
      if (rate < (1.0 - SINGLES_TOLERANCE) * loop_rate || rate > (1.0 + SINGLES_TOLERANCE) * loop_rate)
        error($sformatf("slice %0d took %.3f one-pixel quads a clock where its credit loop gives %.3f",
                        slice, rate, loop_rate));
      wait_drivers_idle();
    end
    final_checks();
  endtask

  // TEST: BLEND MODES
  // Each batch rewrites all 16 entries. Every factor field takes each of its 16 codes once a
  // batch, the color equation walks all 16 codes, and the alpha equation also takes 8 to 15.
  task automatic test_modes();
    l2_random(20, 10, 10);
    empty_percent = 0;
    uncovered_percent = 15;
    partial_percent = 60;
    repeat_percent = 50;
    for (int batch = 0; batch < 4; batch++) begin
      stop_traffic();
      for (int entry = 0; entry < STATES; entry++) begin
        logic [31:0] word0;
        word0[0] = !(entry == 15 && batch % 2 == 0) && !(entry == 7 && batch == 3);
        word0[4:1] = 4'(entry + 5 * batch);
        word0[8:5] = 4'(3 * entry + batch + 7);
        word0[12:9] = 4'(5 * entry + 3 * batch + 1);
        word0[16:13] = 4'(7 * entry + batch + 11);
        case (batch)
          0: word0[20:17] = 4'(entry);
          1: word0[20:17] = 4'(entry + 8);
          2: word0[20:17] = 4'(entry % 8);
          default: word0[20:17] = 4'(random_range(0, 15));
        endcase
        word0[24:21] = 4'(3 * entry + batch);
        word0[28:25] = batch == 0 ? 4'hF : 4'(random_word());
        word0[31:29] = 3'(random_word());
        write_state(entry, word0, random_word());
      end
      if (batch == 0) check_all_states();
      else check_state(random_range(0, 15));
      make_pool(2, 1, 10 + batch);
      generator = GEN_RANDOM;
      clocks(1200);
    end
    for (int colors = 1; colors <= 4; colors++) begin
      if (pixels_by_colors[colors] == 0) error($sformatf("no pixel read %0d colors", colors));
    end
    final_checks();
  endtask

  // TEST: RANDOM TRAFFIC
  task automatic test_random();
    bit long_latency;
    long_latency = seed % 2 == 0;
    l2_random(40, long_latency ? 20 : 5, long_latency ? 40 : 12);
    if (long_latency) begin
      u_l2.latency_min = 20;
      u_l2.visible_delay_max = 30;
    end
    write_random_states(30);

    // Full-rate tile traffic in which some tiles miss, so that fill beats meet a busy pipeline
    tile_list.delete();
    for (int number = 0; number < SLICES * 17; number++) begin
      if (number % 17 == 16) tile_list.push_back(make_tile(number % SLICES, random_range(0, 15), 31));
      else tile_list.push_back(make_tile(number % SLICES, (number / 17) * 2 + number % 2, 30));
    end
    tile_state = random_range(0, 15);
    tile_coverage = 4'hF;
    tile_next[0] = 0;
    tile_next[1] = 1;
    generator_depth = 8;
    generator = GEN_TILES;
    clocks(2500);
    stop_traffic();
    generator_depth = 4;

    // Random quads with table writes and commands between them
    make_pool(4, 3, 40);
    empty_percent = 3;
    generator = GEN_RANDOM;
    for (int step = 0; step < 8; step++) begin
      clocks(random_range(600, 1400));
      case (step % 4)
        1: command(2'(random_range(1, 3)));
        3: check_register(ADDR_STATUS, 32'h0000_000C, 32'h0000_000E);
        default: write_state(random_range(0, 15), random_state_word(30), random_word());
      endcase
      if (step == 4) make_pool(3, 4, 60);
    end
    final_checks();
  endtask

  // FILL BEATS UNDER P7 WRITES
  // Five quads on one pixel hold the queue head on the scoreboard, so that six one-pixel
  // quads at place 0 of six resident tiles wait behind them and then issue back to
  // back, and P7 writes bank 0 for six clocks. The miss of a new tile comes last. The L2
  // holds that fill and one for another slice, then plays the nine beats one a clock
  // from a start swept past those writes, once in a run and once interleaved.
  localparam int SWEEP_CLOCKS = 24;
  localparam int HOLD_QUADS = 5;

  task automatic fill_under_writes();
    logic [25:0] resident[6];
    logic [25:0] held;
    logic [25:0] filled;
    logic [25:0] other;
    int slice;
    int other_slice;
    int offset;
    int waited;

    command(2'b11);
    l2_ideal();
    slice = random_range(0, SLICES - 1);
    other_slice = (slice + random_range(1, SLICES - 1)) % SLICES;
    held = make_tile(slice, 6, 160);
    for (int count = 0; count < 6; count++) begin
      resident[count] = make_tile(slice, count, 160);
      push(0, random_quad(resident[count], 0, 0, 4'hF, 1'b0), 0);
    end
    push(0, random_quad(held, 0, 0, 4'hF, 1'b0), 0);
    wait_drivers_idle();
    wait_fills_done();

    for (int step = 0; step < 2 * SWEEP_CLOCKS; step++) begin
      offset = 1 + step % SWEEP_CLOCKS;
      filled = make_tile(slice, 8 + step, 161);
      other = make_tile(other_slice, 8 + step, 161);
      u_l2.hold_responses = 1'b1;
      push(1, one_pixel_quad(other, 0, 1, random_color()), 0);
      for (int count = 0; count < HOLD_QUADS; count++) push(0, one_pixel_quad(held, 1, 1, random_color()), 0);
      for (int count = 0; count < 6; count++) push(0, one_pixel_quad(resident[count], 0, 1, random_color()), 0);
      push(0, one_pixel_quad(filled, 0, 1, random_color()), 0);

      waited = 0;
      while (!(u_l2.holds_response(tile_id(filled)) && u_l2.holds_response(tile_id(other))) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 2000) begin
        error($sformatf("fill requests of sweep step %0d never arrived", step));
      end else begin
        if (step < SWEEP_CLOCKS) begin
          u_l2.script_fill(tile_id(filled), BEATS);
          u_l2.script_fill(tile_id(other), BEATS);
        end else begin
          for (int beat = 0; beat < BEATS; beat++) begin
            u_l2.script_fill(tile_id(filled), 1);
            u_l2.script_fill(tile_id(other), 1);
          end
        end
        u_l2.script_start = u_l2.request_clock(tile_id(filled)) + offset;
        while (!u_l2.script_done()) @(posedge clk);
      end
      u_l2.hold_responses = 1'b0;
      wait_drivers_idle();
      wait_fills_done();
      command(2'b01);
    end
  endtask

  // SCOREBOARD STAGES
  // Two fragments to one pixel of a resident tile, the second sent 0 to 9 clocks after
  // the first, meet the first in every stage from P1 to P7, in every slice. In the
  // second half a pixel of four colors goes first and holds P3, so that the first
  // fragment waits beside the banks. An additive blend shows a fragment that read early.
  task automatic scoreboard_stages();
    logic [25:0] tile;
    logic [3:0][31:0] colors;
    logic [3:0][3:0] coverage;
    write_state(5, state_word(1, 1, 1, 1, 0, 0), 32'h0);
    for (int slice = 0; slice < SLICES; slice++) begin
      tile = make_tile(slice, 61, 250);
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        push(0, make_quad(tile, quadrant, {4{32'h1010_1010}}, 16'hFFFF, 0), 0);
      end
      for (int sample = 0; sample < 4; sample++) begin
        colors = {4{32'h0404_0404 * (sample + 1)}};
        coverage = '0;
        coverage[3] = 4'(1 << sample);
        push(0, make_quad(tile, 3, colors, coverage, 0), 0);
      end
      wait_drivers_idle();
      wait_fills_done();

      for (int step = 0; step < 20; step++) begin
        if (step >= 10) push(0, one_pixel_quad(tile, 15, 5, 32'h0101_0101 * random_range(1, 6)), 0);
        push(0, one_pixel_quad(tile, step % 10, 5, 32'h0101_0101 * random_range(1, 6)), 0);
        push(0, one_pixel_quad(tile, step % 10, 5, 32'h0101_0101 * random_range(1, 6)), step % 10);
        wait_drivers_idle();
        clocks(12);
      end
    end
  endtask

  // TEST: SAME-PIXEL HAZARDS
  // Entries whose results depend on order: replace, source-over, reverse subtract and two
  // advanced equations. A second tile on the same line evicts the hazard tile now and then.
  task automatic test_hazards();
    logic [25:0] hot;
    logic [25:0] other;
    logic [25:0] resident[6];
    logic [3:0][31:0] colors;
    int slice;
    l2_random(12, 0, 8);
    write_state(0, STATE0_RESET, 32'h0);
    write_state(1, state_word(1, 7, 1, 7, 0, 0), 32'h0);
    write_state(2, state_word(10, 1, 1, 1, 2, 2), 32'h4080_C020);
    write_state(3, state_word(0, 0, 0, 0, 14, 0), 32'h0);
    write_state(4, state_word(0, 0, 0, 0, 10, 0), 32'h0);
    states_allowed = 16'h001F;
    for (int round = 0; round < 6; round++) begin
      slice = random_range(0, SLICES - 1);
      hot = make_tile(slice, random_range(0, LINES - 1), 70 + round);
      other = make_tile(slice, tile_index(hot), 90 + round);
      pool.delete();
      for (int count = 0; count < 24; count++) pool.push_back(hot);
      pool.push_back(other);
      pool.push_back(make_tile(slice, (tile_index(hot) + 1) % LINES, 70 + round));
      last_tile[0] = hot;
      last_tile[1] = hot;
      repeat_percent = 0;
      gap_percent = round % 2 == 0 ? 0 : 30;
      gap_max = 2;
      partial_percent = 50;
      uncovered_percent = 10;
      empty_percent = 0;
      quadrant_fixed = round % 3 == 0 ? random_range(0, 3) : -1;
      generator_depth = 4;
      generator = round % 2 == 0 ? GEN_RANDOM : GEN_PAIRS;
      clocks(700);
      stop_traffic();
    end
    quadrant_fixed = -1;

    // Both ports in the same clock on one pixel, with an order-dependent blend
    for (int pair = 0; pair < 160; pair++) begin
      int quadrant;
      quadrant = random_range(0, 3);
      push(0, random_quad(hot, quadrant, random_range(1, 4), 4'hF, 1'b0), 0);
      push(1, random_quad(hot, quadrant, random_range(1, 4), 4'hF, 1'b0), 0);
      if (pair % 40 == 39) push(1, random_quad(other, 0, 0, 4'hF, 1'b0), 0);
      wait_drivers_idle();
      clocks(random_range(0, 12));
    end

    // One port alone, back to back on one quad
    for (int count = 0; count < 64; count++) begin
      push(0, random_quad(hot, 2, count % 5, 4'hF, 1'b0), 0);
    end
    wait_drivers_idle();

    // Six one-pixel quads write bank 0 of resident tiles while the fill of a new tile
    // arrives, its first beat swept across those writes by the L2 latency.
    l2_ideal();
    slice = random_range(0, SLICES - 1);
    for (int count = 0; count < 6; count++) begin
      resident[count] = make_tile(slice, count, 150);
      push(0, random_quad(resident[count], 0, 1, 4'hF, 1'b0), 0);
    end
    wait_drivers_idle();
    wait_fills_done();
    for (int delay = 1; delay <= 48; delay++) begin
      int miss_at;
      u_l2.latency_min = (delay + 1) / 2;
      u_l2.latency_max = (delay + 1) / 2;
      miss_at = delay % 2 == 0 ? 6 : 3;
      for (int count = 0; count <= 6; count++) begin
        for (int pixel = 0; pixel < 4; pixel++) colors[pixel] = random_color();
        if (count == miss_at) push(0, make_quad(make_tile(slice, 8 + delay, 151), 0, colors, 16'hFFFF, 1), 0);
        else push(0, make_quad(resident[count - int'(count > miss_at)], 0, colors, 16'h000F, 1 + count % 4), 0);
      end
      wait_drivers_idle();
      wait_fills_done();
    end
    scoreboard_stages();
    fill_under_writes();
    states_allowed = 16'hFFFF;
    final_checks();
  endtask

  // TEST: CREDIT STARVATION
  // Evict beats reach the tile store only some clocks after they arrive, and their
  // credits wait for that, so a fill request that overtakes a write-back reads stale data.
  task automatic test_starve();
    l2_random(40, 10, 30);
    u_l2.visible_delay_min = 1;
    u_l2.visible_delay_max = 40;
    write_random_states(20);
    make_pool(2, 4, 120);
    generator = GEN_RANDOM;
    for (int step = 0; step < 12; step++) begin
      u_l2.hold_request_credits = step % 3 != 2;
      u_l2.hold_evict_credits = step % 4 != 3;
      clocks(random_range(300, 700));
    end
    u_l2.hold_request_credits = 1'b0;
    u_l2.hold_evict_credits = 1'b0;
    stop_traffic();
    refill_after_evict();
    final_checks();
  endtask

  // A tile V is written back and touched again at once, so its fill request follows
  // the write-back as closely as the block allows, and the fill must return the evicted
  // data. V leaves by a quad to another tile W on its line, by a flush with invalidate,
  // by an eviction followed by a flush, or by a flush and a separate invalidate.
  task automatic refill_after_evict();
    logic [25:0] evicted[SLICES];
    logic [25:0] rival[SLICES];
    l2_random(1, 0, 4);
    u_l2.visible_delay_min = 10;
    u_l2.visible_delay_max = 40;
    for (int round = 0; round < 4; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        evicted[slice] = make_tile(slice, 32 + round, 230);
        rival[slice] = make_tile(slice, 32 + round, 231);
        push(slice % 2, random_quad(evicted[slice], random_range(0, 3), random_range(0, 15), 4'hF, 1'b0), 0);
      end
      wait_drivers_idle();
      wait_fills_done();
      if (round == 0 || round == 2) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          push(slice % 2, random_quad(rival[slice], random_range(0, 3), random_range(0, 15), 4'hF, 1'b0), 0);
          if (round == 0) push(slice % 2, random_quad(evicted[slice], random_range(0, 3), random_range(0, 15), 4'hF, 1'b0), 0);
        end
        wait_drivers_idle();
      end
      if (round == 1) command(2'b11);
      if (round == 2) command(2'b01);
      if (round == 3) begin
        command(2'b01);
        command(2'b10);
      end
      if (round != 0) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          push(slice % 2, random_quad(evicted[slice], random_range(0, 3), random_range(0, 15), 4'hF, 1'b0), 0);
        end
      end
      wait_drivers_idle();
      wait_fills_done();
    end
  endtask

  // TEST: TABLE WRITES AND COMMANDS
  // Quads for the entry go to column 3 just before its write, so that they are still on
  // the spine when the drain starts and must blend with the old value.
  task automatic test_state();
    int entry;
    l2_random(30, 10, 20);
    u_reg.skew_inputs = 1'b1;
    write_random_states(25);
    make_pool(3, 3, 140);
    generator = GEN_RANDOM;
    for (int step = 0; step < 16; step++) begin
      clocks(random_range(200, 500));
      case (step % 4)
        0, 2: begin
          entry = random_range(0, 15);
          for (int count = 0; count < 4; count++) begin
            push(count % 2, random_quad(make_tile(3 + 4 * (count % 2), random_range(0, 3), 140), random_range(0, 3),
                                        entry, 4'hF, 1'b1), 0);
          end
          write_state(entry, random_state_word(30), random_word());
        end
        1: command(2'(random_range(1, 3)));
        default: check_register(ADDR_STATUS, 32'h0000_000C, 32'h0000_000E);
      endcase
    end
    check_all_states();
    stop_traffic();
    u_reg.skew_inputs = 1'b0;
    late_register_inputs();
    table_write_race();
    check_all_states();
    final_checks();
  endtask

  // The request rises just after a reg_clk edge and the write bit, address or data
  // just under the 4 ns input delay after it, with decoys before. The request start
  // steps across a whole clk period, so that it is seen in every phase of clk.
  localparam real LATE_INPUT_NS = 3.999;

  task automatic late_register_inputs();
    int entry;
    int word;
    logic [31:0] data;
    u_reg.fixed_delays = 1'b1;
    for (int step = 0; step < 48; step++) begin
      u_reg.request_delay = 0.001 + 0.025 * real'(step);
      u_reg.write_delay = step % 4 == 1 ? u_reg.request_delay : LATE_INPUT_NS;
      u_reg.address_delay = step % 4 == 2 ? u_reg.request_delay : LATE_INPUT_NS;
      u_reg.data_delay = step % 4 == 3 ? u_reg.request_delay : LATE_INPUT_NS;
      entry = random_range(0, 15);
      word = step % 2;
      data = random_word();
      write_register(state_address(entry, word), data);
      check_register(state_address(entry, word), ref_register_read(state_address(entry, word)));
      check_register(state_address(entry ^ 1, word), ref_register_read(state_address(entry ^ 1, word)));
    end
    u_reg.fixed_delays = 1'b0;
  endtask

  // On an idle block, a quad for column 3 is taken at a clock swept around a write of
  // its entry, so that some are still on the spine when the drain starts. Taken before
  // the ports close, it blends with the old value, and taken after they reopen, with
  // the new one. A quad sent after the acknowledge uses the new value. Each step uses
  // its own resident tile, and the two values alternate between replace and a blend
  // to zero, which differ on every color.
  localparam int RACE_FIRST = -8;
  localparam int RACE_LAST = 40;
  localparam int RACE_ENTRY = 6;

  task automatic table_write_race();
    logic [25:0] tile[$];
    logic [31:0] value;
    int step;
    int before_close;
    l2_ideal();
    before_close = 0;
    for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
      tile.push_back(make_tile(3, offset - RACE_FIRST, 220));
      push(1, random_quad(tile[$], 3, 0, 4'hF, 1'b0), 0);
    end
    wait_drivers_idle();
    wait_fills_done();
    write_register(state_address(RACE_ENTRY, 0), STATE0_RESET);
    write_register(state_address(RACE_ENTRY, 1), 32'h0);

    step = 0;
    for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
      value = step % 2 == 0 ? state_word(0, 0, 0, 0, 0, 0) : STATE0_RESET;
      clocks(30);
      u_checker.watch_table(state_address(RACE_ENTRY, 0), value);
      if (offset < 0) begin
        push(offset % 2 == 0 ? 0 : 1, race_quad(tile[step], 0), 0);
        clocks(-offset);
        start_access(1'b1, state_address(RACE_ENTRY, 0), value);
      end else begin
        start_access(1'b1, state_address(RACE_ENTRY, 0), value);
        clocks(offset);
        push(offset % 2 == 0 ? 0 : 1, race_quad(tile[step], 0), 0);
      end
      wait_access_done();
      if (access_outcome != ACKED) error($sformatf("table write of race step %0d not acknowledged", offset));
      before_close += int'(u_checker.watch_armed);
      u_checker.watch_armed = 1'b0;
      wait_drivers_idle();
      push(offset % 2 == 0 ? 1 : 0, race_quad(tile[step], 1), 0);
      wait_drivers_idle();
      step++;
    end
    $display("table write race: %0d of %0d quads taken before the ports closed", before_close, step);
    command(2'b01);
  endtask

  function automatic quad_t race_quad(logic [25:0] tile, int quadrant);
    logic [3:0][31:0] colors;
    for (int pixel = 0; pixel < 4; pixel++) colors[pixel] = random_word() | 32'h0101_0101;
    return make_quad(tile, quadrant, colors, 16'hFFFF, RACE_ENTRY);
  endfunction

  // TEST: RESETS
  task automatic start_access(bit write, logic [11:0] address, logic [31:0] data);
    fork
      access(write, address, data);
    join_none
    while (!rp_req) @(posedge clk);
  endtask

  task automatic wait_access_done();
    int waited;
    waited = 0;
    while (access_active && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) error("register access never finished");
  endtask

  task automatic test_resets();
    int rounds_outstanding;
    int entry;
    logic [31:0] word;
    int length;
    logic [25:0] hot;
    int beats_seen;
    int waited;

    // Core reset alone, with fills and evict credits outstanding and a late L2
    write_random_states(20);
    make_pool(2, 4, 160);
    for (int round = 0; round < 3; round++) begin
      l2_random(40, 20, 40);
      u_l2.latency_min = 25;
      u_l2.evict_credit_delay_min = 20;
      generator = GEN_RANDOM;
      clocks(600);
      u_l2.hold_evict_credits = 1'b1;
      waited = 0;
      while (!(u_l2.open_fills() > 0 && u_l2.evict_credits_owed > 0) && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (u_l2.open_fills() > 0 && u_l2.evict_credits_owed > 0) rounds_outstanding++;
      else $display("note: reset round %0d has %0d fills open and %0d evict credits owed", round,
                    u_l2.open_fills(), u_l2.evict_credits_owed);
      core_reset();
      u_l2.hold_evict_credits = 1'b0;
      check_register(ADDR_DROPPED, 32'h0);
      clocks(400);
      stop_traffic();
      for (int count = 0; count < 4; count++) write_state(random_range(0, 15), random_state_word(20), random_word());
    end
    if (rounds_outstanding == 0) error("no core reset found fills open and evict credits owed");

    // A core reset in mid-fill, then the same tile again
    for (int round = 0; round < 3; round++) begin
      l2_random(12, 70, 6);
      u_l2.latency_min = 8;
      wait_fills_done();
      hot = make_tile(random_range(0, SLICES - 1), random_range(0, LINES - 1), 60 + round);
      push(0, random_quad(hot, 0, 0, 4'hF, 1'b0), 0);
      beats_seen = 0;
      waited = 0;
      while (beats_seen < 3 + round && waited < 2000) begin
        @(posedge clk);
        waited++;
        if (l2f_rsp_valid && l2f_rsp_id == {3'(tile_slice(hot)), 6'(tile_index(hot))}) beats_seen++;
      end
      if (waited >= 2000) error("fill of the reset tile never started");
      core_reset();
      l2_random(12, 0, 6);
      for (int count = 0; count < 6; count++) push(count % 2, random_quad(hot, count % 4, count % 5, 4'hF, 1'b1), 0);
      wait_drivers_idle();
      clocks(200);
      check_register(ADDR_DROPPED, 32'h0);
    end
    l2_random(40, 10, 20);
    generator = GEN_RANDOM;

    // Register reset alone during a table write and during a read
    for (int round = 0; round < 4; round++) begin
      entry = random_range(0, 15);
      states_blocked[entry] = 1'b1;
      while (u_sx0.holds_state(entry) || u_sx1.holds_state(entry)) @(posedge clk);
      word = random_word();
      mark_unknown(state_address(entry, round % 2), ref_register_read(state_address(entry, round % 2)), word);
      start_access(1'b1, state_address(entry, round % 2), word);
      repeat (round) @(posedge reg_clk);
      register_reset();
      if (access_active) error("access still open at the end of a register reset");
      access(1'b0, ADDR_ID, '0, 1'b1);
      if (access_outcome != ACKED || read_data !== ID_VALUE) error("read in the first cycle after a register reset failed");
      wait_table_done();
      resolve_states();
      start_access(1'b0, ADDR_STATUS, '0);
      register_reset();
      access(1'b0, ADDR_ID, '0, 1'b1);
      if (access_outcome != ACKED || read_data !== ID_VALUE) error("read in the first cycle after a register reset failed");
    end

    // Both resets together, in mid-traffic and mid-access
    for (int round = 0; round < 2; round++) begin
      entry = random_range(0, 15);
      states_blocked[entry] = 1'b1;
      while (u_sx0.holds_state(entry) || u_sx1.holds_state(entry)) @(posedge clk);
      word = random_word();
      mark_unknown(state_address(entry, 0), STATE0_RESET, word);
      start_access(1'b1, state_address(entry, 0), word);
      fork
        register_reset();
        core_reset();
      join
      if (access_active) error("access still open at the end of a register reset");
      access(1'b0, ADDR_ID, '0, 1'b1);
      if (access_outcome != ACKED || read_data !== ID_VALUE) error("read after both resets failed");
      wait_table_done();
      resolve_states();
      clocks(300);
    end
    stop_traffic();
    final_checks();

    // Core reset starting in every clock of a read, then of a table write
    for (int kind = 0; kind < 2; kind++) begin
      length = 0;
      for (int offset = 0; offset < 200; offset++) begin
        word = random_word();
        push(0, random_quad(pool[0], offset % 4, 0, 4'hF, 1'b0), 0);
        if (kind == 0) start_access(1'b0, ADDR_ID, '0);
        else start_access(1'b1, state_address(5, 0), word);
        repeat (offset) @(posedge clk);
        if (rp_ack || !access_active) break;
        core_reset();
        wait_access_done();
        if (access_outcome != ACKED) error($sformatf("access cut by a core reset %0d clocks in was not acknowledged", offset));
        else if (kind == 0 && read_data !== ID_VALUE)
          error($sformatf("read cut by a core reset %0d clocks in gave %08h", offset, read_data));
        if (kind == 1) begin
          resolve_states();
          check_register(state_address(5, 0), ref_register_read(state_address(5, 0)));
          if (read_data !== ref_register_read(state_address(5, 0)))
            $display("table write cut by a core reset %0d clocks after the request", offset);
        end
        length++;
      end
      wait_access_done();
      if (length < 8) error($sformatf("reset sweep covered only %0d clocks of the access", length));
      $display("reset sweep %0d: %0d start clocks", kind, length);
    end
    final_checks();
    flush_cut_by_register_reset();
    partial_table_after_reset();
    final_checks();
  endtask

  // A flush whose drain has started runs on through a register reset. A table write
  // sent at once waits for it, and the flush still writes back every dirty line.
  task automatic flush_cut_by_register_reset();
    int waited;
    int entry;
    logic [31:0] word;
    l2_random(10, 0, 6);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int count = 0; count < 3; count++) begin
        push(slice % 2, random_quad(make_tile(slice, 50 + count, 170), random_range(0, 3), 0, 4'hF, 1'b0), 0);
      end
    end
    wait_drivers_idle();
    wait_fills_done();
    u_l2.hold_evict_credits = 1'b1;
    ref_command(2'b01);
    start_access(1'b1, ADDR_COMMAND, 32'h1);
    waited = 0;
    while (sx0_ready && sx1_ready && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) error("the quad ports never closed for the flush");
    register_reset();
    entry = random_range(0, 15);
    word = random_word();
    fork
      begin
        clocks(300);
        u_l2.hold_evict_credits = 1'b0;
      end
      write_register(state_address(entry, 1), word);
    join
    if (pending_evicts() != 0) error($sformatf("%0d evicts of the cut flush never arrived", pending_evicts()));
    check_state(entry);
    check_register(ADDR_STATUS, 32'h0000_000C);
  endtask

  // After a core reset each word reads its reset value until it is written, so
  // entries with only one word written, beside entries with none, read back exactly.
  task automatic partial_table_after_reset();
    core_reset();
    check_all_states();
    write_register(state_address(2, 1), random_word() | 32'h1);
    write_register(state_address(9, 1), random_word() | 32'h1);
    write_register(state_address(4, 0), random_word() | 32'h1);
    write_register(state_address(13, 0), random_word() | 32'h1);
    check_all_states();
  endtask

  // TEST: CORNER CASES
  // A flush or invalidate on an idle block with no dirty line has the plan's bound.
  localparam real COMMAND_BOUND_REG_CYCLES = 6.0;
  localparam int COMMAND_BOUND_CLOCKS = 200;

  task automatic test_corners();
    int slice;
    bit clean;

    // Misses on all 64 lines of every slice right after power-up, then twice more with
    // another tile on each line, so that every line is replaced twice
    l2_random(10, 0, 6);
    for (int tag = 1; tag <= 3; tag++) begin
      for (int line = 0; line < LINES; line++) begin
        for (slice = 0; slice < SLICES; slice++) begin
          push(slice % 2, random_quad(make_tile(slice, line, tag % 2 + 1), random_range(0, 3), 0, 4'hF, 1'b0), 0);
        end
      end
    end
    wait_drivers_idle();

    // An empty quad, then at once a full quad to another tile on the same line
    write_random_states(10);
    for (int round = 0; round < 16; round++) begin
      logic [25:0] first;
      logic [25:0] second;
      int line;
      slice = random_range(0, SLICES - 1);
      line = random_range(0, LINES - 1);
      first = make_tile(slice, line, 20 + round);
      second = make_tile(slice, line, 40 + round);
      push(0, random_quad(first, random_range(0, 3), 1, 4'h0, 1'b0), 0);
      push(round % 2, random_quad(second, random_range(0, 3), 2, 4'hF, 1'b0), 0);
      push(round % 2, random_quad(first, random_range(0, 3), 3, 4'hF, 1'b0), 0);
      push(round % 2, random_quad(second, random_range(0, 3), 4, 4'h5, 1'b0), 0);
      wait_drivers_idle();
    end

    // Commands after idle gaps from none to past the gate closing, then quads at once
    make_pool(3, 2, 180);
    for (int gap = 0; gap < 48; gap += 2) begin
      push(gap % 2, random_quad(pool[random_range(0, pool.size() - 1)], random_range(0, 3), random_range(0, 15), 4'hF, 1'b1), 0);
      wait_drivers_idle();
      if ((gap / 12) % 2 == 1) command(2'b01);
      clocks(gap);
      clean = dirty_lines() == 0;
      case ((gap / 2) % 6)
        0: write_state(random_range(0, 15), random_state_word(30), random_word());
        1: command(2'b01);
        2: command(2'b10);
        3: command(2'b11);
        4: write_register(ADDR_COMMAND, 32'h0);
        default: check_register(ADDR_DROPPED, dropped_expected());
      endcase
      if (clean && (gap / 2) % 6 inside {1, 2, 3, 4} &&
          u_reg.last_wait_ns > COMMAND_BOUND_CLOCKS * clk_period + COMMAND_BOUND_REG_CYCLES * reg_period)
        error($sformatf("access after %0d idle clocks took %.1f ns on a clean block", gap, u_reg.last_wait_ns));
      push(0, random_quad(pool[random_range(0, pool.size() - 1)], random_range(0, 3), random_range(0, 15), 4'hF, 1'b1), 0);
      push(1, random_quad(pool[random_range(0, pool.size() - 1)], random_range(0, 3), random_range(0, 15), 4'hF, 1'b1), 0);
      wait_drivers_idle();
      clocks(24);
    end

    // Unmapped addresses, ignored address bits and a zero command in mid-traffic
    generator = GEN_RANDOM;
    for (int step = 0; step < 3; step++) begin
      clocks(200);
      write_register(ADDR_COMMAND, 32'h0);
      write_register(12'h010, random_word());
      write_register(12'hFFC, random_word());
      check_register(12'h010, 32'h0);
      check_register(12'h180, 32'h0);
      check_register(12'hFFC, 32'h0);
      check_register(12'h003, ID_VALUE);
      write_state(step, random_state_word(30), random_word());
      states_blocked[step] = 1'b1;
      while (u_sx0.holds_state(step) || u_sx1.holds_state(step)) @(posedge clk);
      write_register(state_address(step, 1) | 12'h3, random_word());
      states_blocked[step] = 1'b0;
      check_state(step);
    end
    stop_traffic();

    // Fill beats for no open fill are dropped and counted
    command(2'b01);
    u_l2.send_stray(9'h1C5, 5);
    u_l2.send_stray(9'h003, 2);
    clocks(100);
    check_register(ADDR_DROPPED, dropped_expected());
    stray_beats_after_fills();
    replace_with_pixels_in_flight();
    check_all_states();
    final_checks();
  endtask

  // Beats under the id of a fill that has closed, and beats for another line of a
  // slice or for another slice while a fill is open, are dropped and counted too.
  // Beats numbered 9 to 15 under the id of the open fill, before its beat 0, among
  // its beats and just ahead of beat 8, are ignored and not counted. One right
  // behind beat 8 finds the fill closed and is counted.
  task automatic stray_beats_after_fills();
    logic [25:0] first;
    logic [25:0] second;
    int waited;
    longint high_base;
    l2_ideal();
    high_base = u_l2.high_beats;
    for (int slice = 0; slice < SLICES; slice++) begin
      first = make_tile(slice, 16 + slice % 4, 200);
      second = make_tile(slice, 24 + slice % 4, 200);
      push(slice % 2, random_quad(first, random_range(0, 3), 0, 4'hF, 1'b0), 0);
      wait_drivers_idle();
      wait_fills_done();
      u_l2.send_stray(tile_id(first), 3 + slice % 4);
      clocks(40);
      check_register(ADDR_DROPPED, dropped_expected());

      u_l2.hold_responses = 1'b1;
      push(slice % 2, random_quad(second, random_range(0, 3), 0, 4'hF, 1'b0), 0);
      waited = 0;
      while (!u_l2.holds_response(tile_id(second)) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 1000) error("fill request for the stray-beat case never arrived");
      u_l2.script_stray(tile_id(first), 0);
      u_l2.script_high(tile_id(second), 9 + slice % 7);
      u_l2.script_fill(tile_id(second), 4);
      u_l2.script_stray(tile_id(first), 4);
      u_l2.script_high(tile_id(second), 15 - slice % 7);
      u_l2.script_stray({3'(slice ^ 1), 6'(tile_index(second))}, 5);
      u_l2.script_fill(tile_id(second), BEATS - 5);
      u_l2.script_high(tile_id(second), 9 + (slice + 3) % 7);
      u_l2.script_fill(tile_id(second), 1);
      u_l2.script_stray(tile_id(second), 9 + (slice + 5) % 7);
      u_l2.script_start = u_l2.clocks + 2;
      while (!u_l2.script_done()) @(posedge clk);
      u_l2.hold_responses = 1'b0;
      wait_fills_done();
      u_l2.send_stray(tile_id(second), 2);
      clocks(40);
      check_register(ADDR_DROPPED, dropped_expected());
    end
    if (u_l2.high_beats - high_base != 3 * SLICES)
      error($sformatf("%0d beats above 8 sent under open fills, expected %0d", u_l2.high_beats - high_base, 3 * SLICES));
  endtask

  // Three quads on one quad of a resident, dirty tile keep its pixels in flight on the
  // scoreboard, and a quad for another tile on the same line follows at once. The line
  // is replaced only after they are written, so the evicted tile holds all three. Every
  // slice at once, then back to the first tile.
  task automatic replace_with_pixels_in_flight();
    logic [25:0] first[SLICES];
    logic [25:0] second[SLICES];
    write_state(14, STATE0_RESET, 32'h0);
    l2_random(10, 0, 6);
    for (int slice = 0; slice < SLICES; slice++) begin
      first[slice] = make_tile(slice, 40 + slice, 210);
      second[slice] = make_tile(slice, 40 + slice, 211);
      push(slice % 2, random_quad(first[slice], 0, 14, 4'hF, 1'b0), 0);
    end
    wait_drivers_idle();
    wait_fills_done();
    for (int round = 0; round < 2; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int count = 0; count < 3; count++) begin
          push(slice % 2, random_quad(round == 0 ? first[slice] : second[slice], 1, 14, 4'hF, 1'b0), 0);
        end
        push(slice % 2, random_quad(round == 0 ? second[slice] : first[slice], 2, 14, 4'hF, 1'b0), 0);
      end
      wait_drivers_idle();
      wait_fills_done();
    end
  endtask

  // MAIN
  bit powered = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_seed(seed);
    $display("test %s, seed %0d", test_name, seed);
    if (!(test_name inside {"workload", "modes", "random", "newtiles", "singles", "hazards", "starve", "state",
                            "resets", "corners"})) begin
      error($sformatf("unknown test %s", test_name));
      finish_run();
    end
    power_up();
    powered = 1'b1;
  end

  // Each test runs in a process of its own. The simulator copies every task into its
  // callers, and one process that held all tests took many minutes to compile.
  initial begin
    wait (powered);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "modes") begin
      test_modes();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "newtiles") begin
      test_newtiles();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "singles") begin
      test_singles();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "hazards") begin
      test_hazards();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "starve") begin
      test_starve();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "state") begin
      test_state();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "corners") begin
      test_corners();
      finish_run();
    end
  end

endmodule
