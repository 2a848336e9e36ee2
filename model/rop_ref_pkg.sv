// Reference model of the color backend: blend arithmetic, tile format, tile store and line residency.
package rop_ref_pkg;

  // SIZES AND RESET VALUES
  localparam int SLICES = 8;
  localparam int LINES = 64;
  localparam int STATES = 16;
  localparam int FILL_CREDITS = 8;
  localparam int EVICT_CREDITS = 16;
  localparam int BEATS = 9;

  localparam logic [31:0] ID_VALUE = 32'h524F_5031;
  localparam logic [31:0] STATE0_RESET = 32'h1E00_0000;
  localparam logic [31:0] STATE1_RESET = 32'h0000_0000;
  localparam logic [31:0] STATE0_BITS = 32'h1FFF_FFFF;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_DROPPED = 12'h00C;
  localparam logic [11:0] ADDR_STATE = 12'h100;

  // TYPES
  typedef struct packed {
    logic [3:0]       state;
    logic [13:0]      qy;
    logic [13:0]      qx;
    logic [3:0][3:0]  coverage;
    logic [3:0][31:0] color;
  } quad_t;

  typedef struct packed {
    logic [7:0]   mask;
    logic [127:0] word;
  } pixel_t;

  // ADDRESS DECODE
  function automatic logic [25:0] quad_tile(quad_t quad);
    /* verilator no_inline_task */
    return {quad.qy[13:1], quad.qx[13:1]};
  endfunction

  function automatic int tile_slice(logic [25:0] tile);
    /* verilator no_inline_task */
    return {tile[13], tile[1:0]};
  endfunction

  function automatic int tile_index(logic [25:0] tile);
    /* verilator no_inline_task */
    return {tile[16:14], tile[4:2]};
  endfunction

  // Tag bits [7:0] go to tile_x[12:5] and bits [16:8] to tile_y[12:4].
  function automatic logic [25:0] make_tile(int slice, int index, int tag);
    /* verilator no_inline_task */
    logic [12:0] tile_x;
    logic [12:0] tile_y;
    tile_x = {tag[7:0], index[2:0], slice[1:0]};
    tile_y = {tag[16:8], index[5:3], slice[2]};
    return {tile_y, tile_x};
  endfunction

  function automatic int pixel_place(quad_t quad, int pixel);
    /* verilator no_inline_task */
    return {quad.qy[0], pixel[1], quad.qx[0], pixel[0]};
  endfunction

  function automatic quad_t make_quad(logic [25:0] tile, int quadrant, logic [3:0][31:0] color,
                                      logic [3:0][3:0] coverage, int state);
    /* verilator no_inline_task */
    quad_t quad;
    quad.state = state[3:0];
    quad.qy = {tile[25:13], quadrant[1]};
    quad.qx = {tile[12:0], quadrant[0]};
    quad.coverage = coverage;
    quad.color = color;
    return quad;
  endfunction

  // BLEND ARITHMETIC
  // Pure functions carry no_inline_task, because Verilator otherwise copies them into
  // every caller and the bench takes many minutes to compile.
  function automatic int m(int a, int b);
    /* verilator no_inline_task */
    int t;
    t = a * b + 128;
    return (t + (t >> 8)) >> 8;
  endfunction

  function automatic int sat(int x);
    /* verilator no_inline_task */
    return x < 0 ? 0 : (x > 255 ? 255 : x);
  endfunction

  function automatic int pos(int x);
    /* verilator no_inline_task */
    return x < 0 ? 0 : x;
  endfunction

  function automatic int min2(int a, int b);
    /* verilator no_inline_task */
    return a < b ? a : b;
  endfunction

  function automatic int max2(int a, int b);
    /* verilator no_inline_task */
    return a > b ? a : b;
  endfunction

  // For the alpha channel the color operands are replaced by the alphas.
  function automatic int factor(logic [3:0] code, bit alpha, int sc, int sa, int dc, int da, int kc, int ka);
    /* verilator no_inline_task */
    if (alpha) begin
      sc = sa;
      dc = da;
      kc = ka;
    end
    case (code)
      4'd0:  return 0;
      4'd1:  return 255;
      4'd2:  return sc;
      4'd3:  return 255 - sc;
      4'd4:  return dc;
      4'd5:  return 255 - dc;
      4'd6:  return sa;
      4'd7:  return 255 - sa;
      4'd8:  return da;
      4'd9:  return 255 - da;
      4'd10: return kc;
      4'd11: return 255 - kc;
      4'd12: return ka;
      4'd13: return 255 - ka;
      4'd14: return alpha ? 255 : min2(sa, 255 - da);
      default: return 0;
    endcase
  endfunction

  // Codes 5 and up act as add, also in the alpha equation, where 8 to 15 have no advanced meaning.
  function automatic int standard(logic [3:0] equation, int sc, int dc, int source_factor, int destination_factor);
    /* verilator no_inline_task */
    int s;
    int d;
    s = m(sc, source_factor);
    d = m(dc, destination_factor);
    case (equation)
      4'd1: return sat(s - d);
      4'd2: return sat(d - s);
      4'd3: return min2(sc, dc);
      4'd4: return max2(sc, dc);
      default: return sat(s + d);
    endcase
  endfunction

  function automatic int advanced(logic [3:0] equation, int sc, int sa, int dc, int da);
    /* verilator no_inline_task */
    int x;
    int p;
    int q;
    x = m(sc, 255 - da) + m(dc, 255 - sa);
    p = m(sc, dc);
    q = m(sa, da) - 2 * m(pos(da - dc), pos(sa - sc));
    case (equation)
      4'd8:  return sat(p + x);
      4'd9:  return sat(sc + dc - p);
      4'd10: return 2 * dc <= da ? sat(2 * p + x) : sat(q + x);
      4'd11: return sat(min2(m(sc, da), m(dc, sa)) + x);
      4'd12: return sat(max2(m(sc, da), m(dc, sa)) + x);
      4'd13: return 2 * sc <= sa ? sat(2 * p + x) : sat(q + x);
      4'd14: return sat(sc + dc - 2 * min2(m(sc, da), m(dc, sa)));
      default: return sat(sc + dc - 2 * p);
    endcase
  endfunction

  // The write mask applies with blend disabled as well.
  function automatic logic [31:0] blend_color(logic [31:0] source, logic [31:0] destination,
                                              logic [31:0] word0, logic [31:0] word1);
    /* verilator no_inline_task */
    logic [31:0] result;
    int sa;
    int da;
    int ka;
    sa = source[31:24];
    da = destination[31:24];
    ka = word1[31:24];
    if (!word0[0]) begin
      result = source;
    end else if (word0[20]) begin
      for (int c = 0; c < 3; c++) begin
        result[8*c +: 8] = 8'(advanced(word0[20:17], source[8*c +: 8], sa, destination[8*c +: 8], da));
      end
      result[31:24] = 8'(sat(sa + da - m(sa, da)));
    end else begin
      for (int c = 0; c < 4; c++) begin
        int sc;
        int dc;
        int kc;
        bit alpha;
        int source_factor;
        int destination_factor;
        alpha = (c == 3);
        sc = source[8*c +: 8];
        dc = destination[8*c +: 8];
        kc = word1[8*c +: 8];
        source_factor = factor(alpha ? word0[12:9] : word0[4:1], alpha, sc, sa, dc, da, kc, ka);
        destination_factor = factor(alpha ? word0[16:13] : word0[8:5], alpha, sc, sa, dc, da, kc, ka);
        result[8*c +: 8] = 8'(standard(alpha ? word0[24:21] : word0[20:17], sc, dc, source_factor, destination_factor));
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (!word0[25 + c]) result[8*c +: 8] = destination[8*c +: 8];
    end
    return result;
  endfunction

  // COMPRESSION
  function automatic pixel_t recompress(logic [3:0][31:0] sample);
    /* verilator no_inline_task */
    pixel_t pixel;
    int used;
    pixel = '0;
    used = 0;
    for (int s = 0; s < 4; s++) begin
      int index;
      index = -1;
      for (int earlier = 0; earlier < s; earlier++) begin
        if (index < 0 && sample[earlier] == sample[s]) index = pixel.mask[2*earlier +: 2];
      end
      if (index < 0) begin
        index = used;
        pixel.word[32*used +: 32] = sample[s];
        used++;
      end
      pixel.mask[2*s +: 2] = 2'(index);
    end
    return pixel;
  endfunction

  function automatic logic [31:0] sample_color(pixel_t pixel, int sample);
    /* verilator no_inline_task */
    return pixel.word[32 * pixel.mask[2*sample +: 2] +: 32];
  endfunction

  function automatic pixel_t blend_pixel(pixel_t pixel, logic [31:0] color, logic [3:0] coverage,
                                         logic [31:0] word0, logic [31:0] word1);
    /* verilator no_inline_task */
    logic [3:0][31:0] sample;
    for (int s = 0; s < 4; s++) begin
      sample[s] = sample_color(pixel, s);
      if (coverage[s]) sample[s] = blend_color(color, sample[s], word0, word1);
    end
    return recompress(sample);
  endfunction

  // Number of different colors that the covered samples read.
  function automatic int touched_colors(pixel_t pixel, logic [3:0] coverage);
    /* verilator no_inline_task */
    logic [3:0] seen;
    seen = '0;
    for (int s = 0; s < 4; s++) begin
      if (coverage[s]) seen[pixel.mask[2*s +: 2]] = 1'b1;
    end
    return $countones(seen);
  endfunction

  // TILE FORMAT
  // Tiles are kept as 16 pixels keyed by {tile, place}, which keeps the simulation small.
  function automatic logic [29:0] pixel_key(logic [25:0] tile, int place);
    /* verilator no_inline_task */
    return {tile, 4'(place)};
  endfunction

  function automatic logic [255:0] make_beat(int beat, pixel_t pixels[16]);
    /* verilator no_inline_task */
    logic [255:0] data;
    data = '0;
    if (beat < 8) begin
      data[127:0] = pixels[2*beat].word;
      data[255:128] = pixels[2*beat + 1].word;
    end else begin
      for (int place = 0; place < 8; place++) begin
        data[8*place +: 8] = pixels[place].mask;
        data[128 + 8*place +: 8] = pixels[place + 8].mask;
      end
    end
    return data;
  endfunction

  function automatic void put_beat(int beat, logic [255:0] data, inout pixel_t pixels[16]);
    /* verilator no_inline_task */
    if (beat < 8) begin
      pixels[2*beat].word = data[127:0];
      pixels[2*beat + 1].word = data[255:128];
    end else begin
      for (int place = 0; place < 8; place++) begin
        pixels[place].mask = data[8*place +: 8];
        pixels[place + 8].mask = data[128 + 8*place +: 8];
      end
    end
  endfunction

  // INITIAL TILE CONTENT
  function automatic logic [63:0] mix64(logic [63:0] x);
    /* verilator no_inline_task */
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic logic [31:0] initial_color(logic [63:0] hash);
    /* verilator no_inline_task */
    logic [7:0] alpha;
    logic [31:0] color;
    case (hash[2:0])
      3'd0: begin
        case (hash[5:3])
          3'd0: color = 32'h0000_0000;
          3'd1: color = 32'hFFFF_FFFF;
          3'd2: color = 32'h8080_8080;
          3'd3: color = 32'hFF00_0000;
          3'd4: color = 32'h7F40_2010;
          3'd5: color = 32'h0101_0101;
          3'd6: color = 32'hFEFE_FEFE;
          default: color = 32'h4000_4000;
        endcase
      end
      3'd1, 3'd2: color = hash[63:32];
      default: begin
        alpha = hash[15:8];
        color[31:24] = alpha;
        color[7:0] = 8'((hash[23:16] * (alpha + 1)) >> 8);
        color[15:8] = 8'((hash[31:24] * (alpha + 1)) >> 8);
        color[23:16] = 8'((hash[39:32] * (alpha + 1)) >> 8);
      end
    endcase
    return color;
  endfunction

  // Pixels of a tile never written are a function of its address: one to four colors,
  // canonical or not, with unused slots that may hold old colors.
  function automatic pixel_t initial_pixel(logic [25:0] tile, int place);
    /* verilator no_inline_task */
    logic [63:0] hash;
    pixel_t pixel;
    hash = mix64({26'(tile), 6'(place), 32'h5EED_0A7E});
    pixel.word[31:0] = initial_color(mix64(hash));
    pixel.word[63:32] = initial_color(mix64(hash + 64'd1));
    pixel.word[95:64] = initial_color(mix64(hash + 64'd2));
    pixel.word[127:96] = initial_color(mix64(hash + 64'd3));
    case (hash[42:40])
      3'd0: pixel.mask = 8'h00;
      3'd1: pixel.mask = 8'h50;
      3'd2: pixel.mask = 8'hE4;
      3'd3: pixel.mask = hash[55:48];
      3'd4: pixel.mask = 8'h44;
      3'd5: pixel.mask = hash[49] ? 8'h94 : 8'h14;
      default: pixel.mask = hash[63:56] & 8'h55;
    endcase
    if (hash[58]) pixel.word[95:64] = pixel.word[31:0];
    if (hash[59] && hash[42:40] == 3'd0) pixel.word[127:32] = '0;
    return pixel;
  endfunction

  // TILE STORES
  pixel_t l2_store[logic [29:0]];    // content held by the L2 model
  pixel_t ref_memory[logic [29:0]];  // content that the L2 should hold

  function automatic pixel_t l2_pixel(logic [25:0] tile, int place);
    logic [29:0] key;
    key = pixel_key(tile, place);
    if (l2_store.exists(key)) return l2_store[key];
    return initial_pixel(tile, place);
  endfunction

  function automatic pixel_t memory_pixel(logic [25:0] tile, int place);
    logic [29:0] key;
    key = pixel_key(tile, place);
    if (ref_memory.exists(key)) return ref_memory[key];
    return initial_pixel(tile, place);
  endfunction

  function automatic logic [255:0] l2_beat(logic [25:0] tile, int beat);
    pixel_t pixels[16];
    for (int place = 0; place < 16; place++) pixels[place] = l2_pixel(tile, place);
    return make_beat(beat, pixels);
  endfunction

  function automatic void l2_write_beat(logic [25:0] tile, int beat, logic [255:0] data);
    pixel_t pixels[16];
    for (int place = 0; place < 16; place++) pixels[place] = l2_pixel(tile, place);
    put_beat(beat, data, pixels);
    for (int place = 0; place < 16; place++) l2_store[pixel_key(tile, place)] = pixels[place];
  endfunction

  // LINE RESIDENCY AND BLEND STATE
  bit          line_valid[SLICES][LINES];
  bit          line_dirty[SLICES][LINES];
  logic [25:0] line_tile[SLICES][LINES];
  pixel_t      line_data[SLICES][LINES][16];
  logic [31:0] state0[STATES];
  logic [31:0] state1[STATES];

  // Predicted evicts: the tile, and its pixels under a serial number.
  logic [25:0] evict_tiles[$];
  longint      evict_numbers[$];
  pixel_t      evict_pixels[longint];
  longint      evict_serial = 0;

  logic [25:0] fills_expected[SLICES][$];  // misses in order, by slice, until their request is seen

  longint      quads_applied = 0;
  longint      pixels_applied = 0;
  longint      pixels_by_colors[5];  // covered pixels by the number of stored colors they read
  longint      fills_predicted = 0;
  longint      evicts_predicted = 0;

  function automatic void reset_lines();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int line = 0; line < LINES; line++) begin
        line_valid[slice][line] = 1'b0;
        line_dirty[slice][line] = 1'b0;
      end
    end
  endfunction

  function automatic void reset_states();
    for (int entry = 0; entry < STATES; entry++) begin
      state0[entry] = STATE0_RESET;
      state1[entry] = STATE1_RESET;
    end
  endfunction

  function automatic void clear_pending();
    evict_tiles.delete();
    evict_numbers.delete();
    evict_pixels.delete();
    for (int slice = 0; slice < SLICES; slice++) fills_expected[slice].delete();
  endfunction

  function automatic void ref_power_up();
    l2_store.delete();
    ref_memory.delete();
    clear_pending();
    reset_lines();
    reset_states();
  endfunction

  // A core reset loses every line, so the L2 content becomes the reference from here on.
  function automatic void ref_core_reset();
    ref_memory = l2_store;
    clear_pending();
    reset_lines();
    reset_states();
  endfunction

  function automatic int pending_evicts();
    return evict_tiles.size();
  endfunction

  function automatic void push_evict(int slice, int line);
    evict_tiles.push_back(line_tile[slice][line]);
    evict_numbers.push_back(evict_serial);
    for (int place = 0; place < 16; place++) begin
      evict_pixels[16 * evict_serial + place] = line_data[slice][line][place];
      ref_memory[pixel_key(line_tile[slice][line], place)] = line_data[slice][line][place];
    end
    evict_serial++;
    line_dirty[slice][line] = 1'b0;
    evicts_predicted++;
  endfunction

  function automatic void ref_quad(quad_t quad);
    logic [25:0] tile;
    int slice;
    int line;
    if (quad.coverage == '0) return;
    tile = quad_tile(quad);
    slice = tile_slice(tile);
    line = tile_index(tile);
    if (!line_valid[slice][line] || line_tile[slice][line] != tile) begin
      if (line_valid[slice][line] && line_dirty[slice][line]) push_evict(slice, line);
      line_valid[slice][line] = 1'b1;
      line_dirty[slice][line] = 1'b0;
      line_tile[slice][line] = tile;
      for (int place = 0; place < 16; place++) line_data[slice][line][place] = memory_pixel(tile, place);
      fills_expected[slice].push_back(tile);
      fills_predicted++;
    end
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (quad.coverage[pixel] != '0) begin
        int place;
        place = pixel_place(quad, pixel);
        pixels_by_colors[touched_colors(line_data[slice][line][place], quad.coverage[pixel])]++;
        line_data[slice][line][place] = blend_pixel(line_data[slice][line][place], quad.color[pixel],
                                                    quad.coverage[pixel], state0[quad.state], state1[quad.state]);
        line_dirty[slice][line] = 1'b1;
        pixels_applied++;
      end
    end
    quads_applied++;
  endfunction

  function automatic void ref_flush();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int line = 0; line < LINES; line++) begin
        if (line_valid[slice][line] && line_dirty[slice][line]) push_evict(slice, line);
      end
    end
  endfunction

  function automatic int dirty_lines();
    int count;
    count = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int line = 0; line < LINES; line++) count += int'(line_valid[slice][line] && line_dirty[slice][line]);
    end
    return count;
  endfunction

  function automatic void ref_invalidate();
    reset_lines();
  endfunction

  function automatic void ref_command(logic [1:0] command);
    if (command[0]) ref_flush();
    if (command[1]) ref_invalidate();
  endfunction

  // REGISTERS
  function automatic bit is_state_address(logic [11:0] address);
    return address[11:7] == 5'b00010;
  endfunction

  function automatic void ref_register_write(logic [11:0] address, logic [31:0] data);
    int entry;
    entry = address[6:3];
    if (!is_state_address(address)) return;
    if (address[2]) state1[entry] = data;
    else state0[entry] = data & STATE0_BITS;
  endfunction

  // STATUS and DROPPED_FILL_BEATS depend on timing and are checked by the bench.
  function automatic logic [31:0] ref_register_read(logic [11:0] address);
    logic [11:0] word_address;
    word_address = {address[11:2], 2'b00};
    if (word_address == ADDR_ID) return ID_VALUE;
    if (is_state_address(word_address)) return address[2] ? state1[address[6:3]] : state0[address[6:3]];
    return '0;
  endfunction

  // FILL REQUEST CHECK
  // A slice misses one quad at a time in the order that its quads were accepted.
  function automatic string ref_fill_request(logic [25:0] tile);
    int slice;
    logic [25:0] expected;
    slice = tile_slice(tile);
    if (fills_expected[slice].size() == 0)
      return $sformatf("fill request for tile %07h, which no accepted quad missed on", tile);
    expected = fills_expected[slice].pop_front();
    if (expected != tile)
      return $sformatf("fill request for tile %07h where slice %0d should ask for tile %07h", tile, slice, expected);
    return "";
  endfunction

  // EVICTION CHECK
  // Evicts of one tile leave in the order predicted, and beats of one tile in beat order.
  function automatic string ref_evict_beat(logic [25:0] tile, int beat, logic [255:0] data);
    logic [255:0] expected;
    pixel_t pixels[16];
    longint number;
    foreach (evict_tiles[position]) begin
      if (evict_tiles[position] == tile) begin
        number = evict_numbers[position];
        for (int place = 0; place < 16; place++) pixels[place] = evict_pixels[16 * number + place];
        expected = make_beat(beat, pixels);
        if (beat == BEATS - 1) begin
          evict_tiles.delete(position);
          evict_numbers.delete(position);
          for (int place = 0; place < 16; place++) evict_pixels.delete(16 * number + place);
        end
        if (data === expected) return "";
        for (int lane = 0; lane < 8; lane++) begin
          if (data[32*lane +: 32] !== expected[32*lane +: 32]) begin
            return $sformatf("evict tile %07h beat %0d bits [%0d:%0d]: got %08h, expected %08h",
                             tile, beat, 32*lane + 31, 32*lane, data[32*lane +: 32], expected[32*lane +: 32]);
          end
        end
        return $sformatf("evict tile %07h beat %0d differs", tile, beat);
      end
    end
    return $sformatf("evict of tile %07h beat %0d that no quad or flush made dirty", tile, beat);
  endfunction

endpackage
