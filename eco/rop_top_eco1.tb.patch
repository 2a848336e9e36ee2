--- a/tb/rop_l2_model.sv
+++ b/tb/rop_l2_model.sv
@@ -42,8 +42,8 @@
   longint requests = 0;
   longint fill_beats = 0;
   longint evict_beats = 0;
-  longint stray_beats = 0;
   longint high_beats = 0;            // beats numbered above 8 under an open fill, which the block ignores
+  longint dropped_beats = 0;         // what DROPPED_FILL_BEATS must count, judged at the pins
   int     request_credits_owed = 0;  // requests whose credit has not been returned
   int     evict_credits_owed = 0;
   int     evict_owed_by_slice[SLICES];
@@ -66,13 +66,25 @@
   localparam int SCRIPT_FILL = 1;
   localparam int SCRIPT_STRAY = 2;
   localparam int SCRIPT_HIGH = 3;
+  localparam int SCRIPT_WAIT = 4;
 
   typedef struct packed {
-    logic [1:0] kind;
+    logic [2:0] kind;
     logic [8:0] id;
     logic [3:0] beat;
   } script_t;
 
+  localparam int BEAT_TAKEN = 0;
+  localparam int BEAT_IGNORED = 1;
+  localparam int BEAT_DROPPED = 2;
+
+  typedef struct packed {
+    longint     clock;             // the clock in which the beat stands on the pins
+    logic [8:0] id;
+    logic [3:0] beat;
+    logic [1:0] verdict;
+  } beat_record_t;
+
   response_t    responses[$];
   longint       request_credit_due[$];
   longint       evict_credit_due[$];
@@ -85,6 +97,14 @@
   bit           fill_open[SLICES];
   int           evict_progress[logic [25:0]];
 
+  // FILL WINDOWS AT THE PINS
+  bit           window_open[SLICES];
+  logic [5:0]   window_line[SLICES];
+  longint       request_clock_of[logic [8:0]];  // clock of the latest request under each id
+  bit           record_beats = 1'b0;
+  beat_record_t beat_log[$];
+  int           wait_turn = 0;
+
   initial begin
     foreach (evict_owed_by_slice[slice]) evict_owed_by_slice[slice] = 0;
     l2f_req_credit = 1'b0;
@@ -95,6 +115,45 @@
     l2e_credit = 1'b0;
   end
 
+  // Every beat is judged by the open fills at the pins. A beat driven at an edge stands
+  // on the pins in the clock that the next edge ends, so a request seen at the same edge
+  // (its clock n ends there) has already opened the window for it.
+  function automatic void drive_beat(logic [8:0] id, logic [3:0] beat, logic [255:0] data);
+    int slice;
+    int verdict;
+    l2f_rsp_valid <= 1'b1;
+    l2f_rsp_id <= id;
+    l2f_rsp_beat <= beat;
+    l2f_rsp_data <= data;
+
+    slice = id[8:6];
+    if (!window_open[slice] || window_line[slice] != id[5:0]) begin
+      verdict = BEAT_DROPPED;
+      dropped_beats++;
+    end else if (beat > 4'(BEATS - 1)) begin
+      verdict = BEAT_IGNORED;
+    end else begin
+      verdict = BEAT_TAKEN;
+      if (beat == 4'(BEATS - 1)) window_open[slice] = 1'b0;
+    end
+    if (record_beats) begin
+      beat_record_t record;
+      record.clock = clocks + 1;
+      record.id = id;
+      record.beat = beat;
+      record.verdict = 2'(verdict);
+      beat_log.push_back(record);
+    end
+  endfunction
+
+  // Index in beat_log of the beat on the pins in a clock, or -1
+  function automatic int logged_beat(longint clock);
+    foreach (beat_log[position]) begin
+      if (beat_log[position].clock == clock) return position;
+    end
+    return -1;
+  endfunction
+
   function automatic int open_fills();
     return responses.size();
   endfunction
@@ -129,7 +188,7 @@
 
   function automatic void script_fill(logic [8:0] id, int beats);
     script_t entry;
-    entry.kind = 2'(SCRIPT_FILL);
+    entry.kind = 3'(SCRIPT_FILL);
     entry.id = id;
     entry.beat = '0;
     repeat (beats) script.push_back(entry);
@@ -137,7 +196,7 @@
 
   function automatic void script_stray(logic [8:0] id, int beat);
     script_t entry;
-    entry.kind = 2'(SCRIPT_STRAY);
+    entry.kind = 3'(SCRIPT_STRAY);
     entry.id = id;
     entry.beat = 4'(beat);
     script.push_back(entry);
@@ -146,7 +205,18 @@
   // A beat numbered 9 to 15 under the id of a fill that is still open.
   function automatic void script_high(logic [8:0] id, int beat);
     script_t entry;
-    entry.kind = 2'(SCRIPT_HIGH);
+    entry.kind = 3'(SCRIPT_HIGH);
+    entry.id = id;
+    entry.beat = 4'(beat);
+    script.push_back(entry);
+  endfunction
+
+  // Strays under the id, one a clock, until the request under it is seen. Wait entries
+  // at the head of the script take turns, and the entry after them sends its beat in
+  // the clock after the last of their requests.
+  function automatic void script_wait(logic [8:0] id, int beat);
+    script_t entry;
+    entry.kind = 3'(SCRIPT_WAIT);
     entry.id = id;
     entry.beat = 4'(beat);
     script.push_back(entry);
@@ -173,10 +243,8 @@
   endfunction
 
   function automatic void send_beat(int position);
-    l2f_rsp_valid <= 1'b1;
-    l2f_rsp_id <= responses[position].id;
-    l2f_rsp_beat <= responses[position].beat;
-    l2f_rsp_data <= l2_beat(responses[position].tile, int'(responses[position].beat));
+    drive_beat(responses[position].id, responses[position].beat,
+               l2_beat(responses[position].tile, int'(responses[position].beat)));
     fill_beats++;
     if (responses[position].beat == 4'(BEATS - 1)) begin
       fill_open[responses[position].id[8:6]] = 1'b0;
@@ -203,6 +271,7 @@
       stray_id.delete();
       stray_beat.delete();
       foreach (fill_open[slice]) fill_open[slice] = 1'b0;
+      foreach (window_open[slice]) window_open[slice] = 1'b0;
     end else if (armed) begin
       // New request, then the credit that the block sampled at this edge
       if (l2f_req_valid) begin
@@ -225,6 +294,9 @@
           rop_tb_pkg::error($sformatf("fill request for tile %07h while %0d of its evict beats are not yet visible",
                                       l2f_req_tile, hidden_beats(l2f_req_tile)));
         fill_open[slice] = 1'b1;
+        window_open[slice] = 1'b1;
+        window_line[slice] = l2f_req_id[5:0];
+        request_clock_of[l2f_req_id] = clocks;
         response.id = l2f_req_id;
         response.tile = l2f_req_tile;
         response.due = clocks + rop_tb_pkg::random_range(latency_min, latency_max) - 1;
@@ -245,25 +317,30 @@
       if (script.size() > 0 && clocks >= script_start) begin
         script_t entry;
         int position;
-        entry = script.pop_front();
-        if (int'(entry.kind) == SCRIPT_FILL) begin
-          position = response_position(entry.id);
-          if (position >= 0) send_beat(position);
-          else rop_tb_pkg::error($sformatf("script names fill %03h, which has no request", entry.id));
-        end else if (int'(entry.kind) == SCRIPT_STRAY) begin
-          l2f_rsp_valid <= 1'b1;
-          l2f_rsp_id <= entry.id;
-          l2f_rsp_beat <= entry.beat;
-          l2f_rsp_data <= {8{rop_tb_pkg::random_word()}};
-          stray_beats++;
-        end else begin
-          if (entry.beat <= 4'(BEATS - 1) || !fill_open[entry.id[8:6]])
-            rop_tb_pkg::error($sformatf("script sends beat %0d under id %03h as a high beat", entry.beat, entry.id));
-          l2f_rsp_valid <= 1'b1;
-          l2f_rsp_id <= entry.id;
-          l2f_rsp_beat <= entry.beat;
-          l2f_rsp_data <= {8{rop_tb_pkg::random_word()}};
-          high_beats++;
+        int waiting;
+        waiting = 0;
+        while (waiting < script.size() && int'(script[waiting].kind) == SCRIPT_WAIT) begin
+          if (holds_response(script[waiting].id)) script.delete(waiting);
+          else waiting++;
+        end
+        if (waiting > 0) begin
+          entry = script[wait_turn % waiting];
+          wait_turn++;
+          drive_beat(entry.id, entry.beat, {8{rop_tb_pkg::random_word()}});
+        end else if (script.size() > 0) begin
+          entry = script.pop_front();
+          if (int'(entry.kind) == SCRIPT_FILL) begin
+            position = response_position(entry.id);
+            if (position >= 0) send_beat(position);
+            else rop_tb_pkg::error($sformatf("script names fill %03h, which has no request", entry.id));
+          end else if (int'(entry.kind) == SCRIPT_STRAY) begin
+            drive_beat(entry.id, entry.beat, {8{rop_tb_pkg::random_word()}});
+          end else begin
+            if (entry.beat <= 4'(BEATS - 1) || !fill_open[entry.id[8:6]])
+              rop_tb_pkg::error($sformatf("script sends beat %0d under id %03h as a high beat", entry.beat, entry.id));
+            drive_beat(entry.id, entry.beat, {8{rop_tb_pkg::random_word()}});
+            high_beats++;
+          end
         end
       end else if (!hold_responses && !rop_tb_pkg::random_percent(idle_percent)) begin
         int chosen;
@@ -279,11 +356,7 @@
         if (chosen >= 0) begin
           send_beat(chosen);
         end else if (stray_id.size() > 0) begin
-          l2f_rsp_valid <= 1'b1;
-          l2f_rsp_id <= stray_id.pop_front();
-          l2f_rsp_beat <= stray_beat.pop_front();
-          l2f_rsp_data <= {8{rop_tb_pkg::random_word()}};
-          stray_beats++;
+          drive_beat(stray_id.pop_front(), stray_beat.pop_front(), {8{rop_tb_pkg::random_word()}});
         end
       end
     end
--- a/tb/rop_tb.sv
+++ b/tb/rop_tb.sv
@@ -430,7 +430,7 @@
   logic [31:0] access_data;
   logic [31:0] read_data;
   int          access_outcome;
-  int          stray_base = 0;
+  longint      dropped_base = 0;
   bit          state_unknown[STATES][2];
   logic [31:0] state_candidate[STATES][2][2];
 
@@ -483,7 +483,7 @@
 
   function automatic logic [31:0] dropped_expected();
     longint count;
-    count = u_l2.stray_beats - stray_base;
+    count = u_l2.dropped_beats - dropped_base;
     return count > 65535 ? 32'd65535 : 32'(count);
   endfunction
 
@@ -604,7 +604,7 @@
     #(RESET_DELAY);
     rst_n = 1'b1;
     ref_core_reset();
-    stray_base = int'(u_l2.stray_beats);
+    dropped_base = u_l2.dropped_beats;
     for (int entry = 0; entry < STATES; entry++) begin
       for (int word = 0; word < 2; word++) begin
         if (state_unknown[entry][word]) mark_unknown(state_address(entry, word), word == 0 ? STATE0_RESET : STATE1_RESET,
@@ -632,7 +632,7 @@
 
   task automatic power_up();
     ref_power_up();
-    stray_base = 0;
+    dropped_base = 0;
     foreach (state_unknown[entry, word]) state_unknown[entry][word] = 1'b0;
     fork
       begin
@@ -1688,6 +1688,249 @@
     end
   endtask
 
+  // TEST: STRAY BEATS AROUND THE FILL WINDOW
+  // The L2 holds every request credit, so that a slice's fill request waits at the east
+  // end, and sends strays under its id while it waits. When the credits go back, wait
+  // entries of the script send a stray under the id in every clock up to the request's
+  // own clock n, and the fill's beat 0 follows in clock n+1. A stray follows beat 8 in
+  // clock m+1. Two slices then wait together and request in consecutive clocks.
+  localparam int PARK_CLOCKS = 120;         // allowance for a miss to reach the east end
+  localparam int WINDOW_WAIT_CLOCKS = 2000;
+
+  int window_tag = 300;
+  int later_first_beats = 0;
+
+  task automatic use_request_credits();
+    int waited;
+    waited = 0;
+    while (u_l2.request_credits_owed > 0 && waited < WINDOW_WAIT_CLOCKS) begin
+      @(posedge clk);
+      waited++;
+    end
+    clocks(4);
+    u_l2.hold_request_credits = 1'b1;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      push(slice % 2, random_quad(make_tile(slice, 20, window_tag), random_range(0, 3), random_range(0, 15), 4'hF, 1'b0), 0);
+    end
+    window_tag++;
+    wait_drivers_idle();
+    wait_fills_done();
+    if (u_l2.request_credits_owed != FILL_CREDITS)
+      error($sformatf("L2 holds %0d request credits where all %0d were to be held", u_l2.request_credits_owed, FILL_CREDITS));
+  endtask
+
+  task automatic park_requests(logic [25:0] tiles[$]);
+    longint requests;
+    requests = u_l2.requests;
+    foreach (tiles[number]) begin
+      push(number % 2, random_quad(tiles[number], random_range(0, 3), random_range(0, 15), 4'hF, 1'b0), 0);
+    end
+    wait_drivers_idle();
+    clocks(PARK_CLOCKS);
+    if (u_l2.requests != requests) error("fill request sent while the L2 held every request credit");
+  endtask
+
+  task automatic play_script();
+    int waited;
+    u_l2.script_start = u_l2.clocks + 1;
+    waited = 0;
+    while (!u_l2.script_done() && waited < WINDOW_WAIT_CLOCKS) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (!u_l2.script_done()) begin
+      error($sformatf("L2 script still holds %0d entries after %0d clocks", u_l2.script.size(), WINDOW_WAIT_CLOCKS));
+      u_l2.script.delete();
+    end
+  endtask
+
+  // The wait entries send strays until the L2 sees each request, so the test needs no
+  // figure for the delay from a returned credit to the request.
+  task automatic release_requests(logic [8:0] ids[$], output longint released);
+    u_l2.beat_log.delete();
+    u_l2.record_beats = 1'b1;
+    u_l2.hold_responses = 1'b1;
+    released = u_l2.clocks;
+    u_l2.hold_request_credits = 1'b0;
+    play_script();
+    u_l2.hold_responses = 1'b0;
+    u_l2.record_beats = 1'b0;
+    foreach (ids[number]) begin
+      if (!u_l2.request_clock_of.exists(ids[number]) || u_l2.request_clock_of[ids[number]] <= released)
+        error($sformatf("fill request %03h never left the east end after the credits went back", ids[number]));
+    end
+  endtask
+
+  function automatic longint request_clock(logic [8:0] id);
+    return u_l2.request_clock_of.exists(id) ? u_l2.request_clock_of[id] : -1;
+  endfunction
+
+  // Beat placement is checked on the L2's own record, so that a window edge the
+  // script missed fails the run rather than passing untested.
+  function automatic void expect_beat(string what, longint clock, logic [8:0] id, int beat, int verdict);
+    int position;
+    position = u_l2.logged_beat(clock);
+    if (position < 0) begin
+      error($sformatf("%s: no beat on the pins in clock %0d", what, clock));
+    end else if (u_l2.beat_log[position].id != id || u_l2.beat_log[position].beat != 4'(beat) ||
+                 int'(u_l2.beat_log[position].verdict) != verdict) begin
+      error($sformatf("%s: clock %0d holds beat %0d under %03h (verdict %0d), expected beat %0d under %03h (verdict %0d)",
+                      what, clock, u_l2.beat_log[position].beat, u_l2.beat_log[position].id,
+                      u_l2.beat_log[position].verdict, beat, id, verdict));
+    end
+  endfunction
+
+  function automatic longint closing_clock(logic [8:0] id);
+    for (int position = 0; position < u_l2.beat_log.size(); position++) begin
+      if (u_l2.beat_log[position].id == id && u_l2.beat_log[position].beat == 4'(BEATS - 1) &&
+          int'(u_l2.beat_log[position].verdict) == u_l2.BEAT_TAKEN)
+        return u_l2.beat_log[position].clock;
+    end
+    return -1;
+  endfunction
+
+  function automatic int logged_verdicts(logic [8:0] id, int verdict);
+    int count;
+    count = 0;
+    for (int position = 0; position < u_l2.beat_log.size(); position++) begin
+      count += int'(u_l2.beat_log[position].id == id && int'(u_l2.beat_log[position].verdict) == verdict);
+    end
+    return count;
+  endfunction
+
+  // A hung slice shows here as an access that is never acknowledged.
+  task automatic window_round_end();
+    wait_drivers_idle();
+    wait_fills_done();
+    clocks(20);
+    check_register(ADDR_DROPPED, dropped_expected());
+    write_state(random_range(0, 15), random_state_word(20), random_word());
+    command(2'b01);
+    check_register(ADDR_STATUS, 32'h0000_000C);
+  endtask
+
+  task automatic window_one_slice(int slice);
+    logic [25:0] tiles[$];
+    logic [8:0]  ids[$];
+    logic [8:0]  id;
+    longint      released;
+    longint      request;
+    longint      closing;
+    int          stream_beats[4] = '{8, 12, 8, 0};
+    int          late_beats[4] = '{0, 8, 13, 8};
+
+    use_request_credits();
+    tiles = '{make_tile(slice, 30, window_tag)};
+    window_tag++;
+    id = tile_id(tiles[0]);
+    ids = '{id};
+    park_requests(tiles);
+
+    // Strays while the request waits
+    u_l2.script_stray(id, 0);
+    u_l2.script_stray(id, 8);
+    u_l2.script_stray(id, 12);
+    play_script();
+    clocks(20);
+    check_register(ADDR_DROPPED, dropped_expected());
+
+    // Strays up to clock n, the fill from clock n+1, a stray in clock m+1
+    u_l2.script_wait(id, stream_beats[slice % 4]);
+    u_l2.script_fill(id, 4);
+    u_l2.script_high(id, 12);
+    u_l2.script_stray({id[8:6], id[5:0] ^ 6'h01}, 3);
+    u_l2.script_fill(id, 4);
+    u_l2.script_high(id, 15);
+    u_l2.script_fill(id, 1);
+    u_l2.script_stray(id, late_beats[slice % 4]);
+    release_requests(ids, released);
+
+    request = request_clock(id);
+    closing = closing_clock(id);
+    expect_beat($sformatf("slice %0d stray in the request's clock", slice), request, id, stream_beats[slice % 4],
+                u_l2.BEAT_DROPPED);
+    expect_beat($sformatf("slice %0d first fill beat", slice), request + 1, id, 0, u_l2.BEAT_TAKEN);
+    expect_beat($sformatf("slice %0d stray behind beat 8", slice), closing + 1, id, late_beats[slice % 4],
+                u_l2.BEAT_DROPPED);
+    if (logged_verdicts(id, u_l2.BEAT_IGNORED) != 2)
+      error($sformatf("slice %0d: %0d high beats ignored inside the window, expected 2", slice,
+                      logged_verdicts(id, u_l2.BEAT_IGNORED)));
+    $display("slice %0d: credits back after clock %0d, request in clock %0d, beat 8 in clock %0d, %0d strays dropped",
+             slice, released, request, closing, logged_verdicts(id, u_l2.BEAT_DROPPED));
+    window_round_end();
+  endtask
+
+  // The lead fill's beats go first. Whichever request goes second, one of the two
+  // orders puts its beat 0 in its own clock n+1.
+  task automatic window_two_slices(int first_slice, int second_slice, bit second_leads);
+    logic [25:0] tiles[$];
+    logic [8:0]  ids[$];
+    logic [8:0]  lead;
+    logic [8:0]  trail;
+    logic [8:0]  earlier;
+    logic [8:0]  later;
+    longint      released;
+    int          stray_order[3] = '{8, 0, 12};
+
+    use_request_credits();
+    tiles = '{make_tile(first_slice, 31, window_tag), make_tile(second_slice, 31, window_tag)};
+    window_tag++;
+    ids = '{tile_id(tiles[0]), tile_id(tiles[1])};
+    lead = second_leads ? ids[1] : ids[0];
+    trail = second_leads ? ids[0] : ids[1];
+    park_requests(tiles);
+
+    // Strays while both requests wait
+    foreach (stray_order[step]) begin
+      u_l2.script_stray(ids[0], stray_order[step]);
+      u_l2.script_stray(ids[1], stray_order[(step + 1) % 3]);
+    end
+    play_script();
+    clocks(20);
+    check_register(ADDR_DROPPED, dropped_expected());
+
+    // Strays under whichever id still waits, then the fills interleaved
+    u_l2.script_wait(ids[0], 8);
+    u_l2.script_wait(ids[1], 8);
+    for (int beat = 0; beat < BEATS - 1; beat++) begin
+      u_l2.script_fill(lead, 1);
+      u_l2.script_fill(trail, 1);
+    end
+    u_l2.script_fill(lead, 1);
+    u_l2.script_stray(lead, 5);
+    u_l2.script_fill(trail, 1);
+    u_l2.script_stray(trail, 8);
+    release_requests(ids, released);
+
+    earlier = request_clock(ids[0]) < request_clock(ids[1]) ? ids[0] : ids[1];
+    later = earlier == ids[0] ? ids[1] : ids[0];
+    $display("slices %0d and %0d: credits back after clock %0d, requests %03h in clock %0d and %03h in clock %0d",
+             first_slice, second_slice, released, earlier, request_clock(earlier), later, request_clock(later));
+    if (request_clock(later) != request_clock(earlier) + 1)
+      error($sformatf("requests %03h and %03h went in clocks %0d and %0d, so the later one's clock n was not covered",
+                      earlier, later, request_clock(earlier), request_clock(later)));
+    expect_beat("stray in the later request's clock", request_clock(later), later, 8, u_l2.BEAT_DROPPED);
+    expect_beat("lead fill beat 0", request_clock(later) + 1, lead, 0, u_l2.BEAT_TAKEN);
+    expect_beat("stray behind the lead's beat 8", closing_clock(lead) + 1, lead, 5, u_l2.BEAT_DROPPED);
+    expect_beat("stray behind the trailing beat 8", closing_clock(trail) + 1, trail, 8, u_l2.BEAT_DROPPED);
+    later_first_beats += int'(lead == later);
+    window_round_end();
+  endtask
+
+  task automatic test_stray_window();
+    int first_slice;
+    int second_slice;
+    l2_ideal();
+    write_random_states(20);
+    for (int slice = 0; slice < SLICES; slice++) window_one_slice(slice);
+    first_slice = random_range(0, SLICES - 1);
+    second_slice = (first_slice + random_range(1, SLICES - 1)) % SLICES;
+    window_two_slices(first_slice, second_slice, 1'b0);
+    window_two_slices(first_slice, second_slice, 1'b1);
+    if (later_first_beats == 0) error("neither order put the later request's beat 0 in its clock n+1");
+    final_checks();
+  endtask
+
   // MAIN
   bit powered = 1'b0;
 
@@ -1697,7 +1940,7 @@
     random_seed(seed);
     $display("test %s, seed %0d", test_name, seed);
     if (!(test_name inside {"workload", "modes", "random", "newtiles", "singles", "hazards", "starve", "state",
-                            "resets", "corners"})) begin
+                            "resets", "corners", "stray_window"})) begin
       error($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -1786,5 +2029,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (powered);
+    if (test_name == "stray_window") begin
+      test_stray_window();
+      finish_run();
+    end
+  end
 
 endmodule
