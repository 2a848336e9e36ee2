--- a/rtl/rop_fill_arbiter.sv
+++ b/rtl/rop_fill_arbiter.sv
@@ -1,4 +1,4 @@
-// Fill-request arbiter: records each slice's open fill and sends requests round-robin.
+// Fill-request arbiter: records each slice's fill and sends requests round-robin.
 module rop_fill_arbiter (
   input  logic            clk,
   input  logic            rst_n,
@@ -10,9 +10,10 @@
   input  logic [25:0]     request_tile,
   input  logic [5:0]      request_line,
 
-  // OPEN FILLS
+  // FILL RECORDS
   input  logic [7:0]      fill_close,
-  output logic [7:0]      fill_open,
+  output logic [7:0]      fill_open,      // from the request's arrival to its beat 8
+  output logic [7:0]      fill_live,      // open for beats, as the interface defines
   output logic [7:0][5:0] fill_line,
 
   // L2 FILL REQUESTS
@@ -35,6 +36,8 @@
   logic [7:0]  arrived;
   logic [25:0] grant_tile;
   logic [5:0]  grant_line;
+  logic        seen_valid;
+  logic [2:0]  seen_slice;
 
   // CREDIT INPUT
   always_ff @(posedge clk) begin
@@ -45,13 +48,28 @@
     end
   end
 
-  // OPEN FILLS
+  // FILL RECORDS
+  // fill_open holds a slice's fill from the edge at which its request arrives
+  // until its beat 8 is taken, and keeps the slice awake. A slice has one fill
+  // at most, so within that span the request first waits, then stands on
+  // l2f_req_valid for one clock, then is the request that the L2 sampled at the
+  // last edge (seen_valid). The fill is live for beats only after that: a beat
+  // that was at the pins in the request's clock or earlier was sent before the
+  // L2 sampled the request.
   always_comb begin
     for (int s = 0; s < 8; s++) begin
       arrived[s] = request_valid & (request_slice == s[2:0]);
     end
   end
 
+  always_comb begin
+    for (int s = 0; s < 8; s++) begin
+      fill_live[s] = fill_open[s] & ~waiting[s]
+                     & ~(l2f_req_valid & (l2f_req_id[8:6] == s[2:0]))
+                     & ~(seen_valid & (seen_slice == s[2:0]));
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int s = 0; s < 8; s++) begin
       if (!rst_n) begin
@@ -131,4 +149,17 @@
     end
   end
 
+  // The request that the L2 sampled at the last edge
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      seen_valid <= 1'b0;
+    end else begin
+      seen_valid <= l2f_req_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    seen_slice <= l2f_req_id[8:6];
+  end
+
 endmodule
--- a/rtl/rop_fill_decode.sv
+++ b/rtl/rop_fill_decode.sv
@@ -7,7 +7,7 @@
   input  logic [3:0]      beat_number,
 
   // OPEN FILLS
-  input  logic [7:0]      fill_open,
+  input  logic [7:0]      fill_live,
   input  logic [7:0][5:0] fill_line,
   output logic [7:0]      fill_close,
 
@@ -17,7 +17,7 @@
 
   localparam logic [3:0] LAST_BEAT = 4'd8;
 
-  assign beat_match = fill_open[beat_slice] & (fill_line[beat_slice] == beat_line);
+  assign beat_match = fill_live[beat_slice] & (fill_line[beat_slice] == beat_line);
   assign beat_dropped = beat_loaded & ~beat_match;
 
   always_comb begin
--- a/rtl/rop_top.sv
+++ b/rtl/rop_top.sv
@@ -129,6 +129,7 @@
   // EAST END WIRES
   logic              link_up;
   logic [7:0]        fill_open;
+  logic [7:0]        fill_live;
   logic [7:0][5:0]   open_line;
   logic [7:0]        fill_close;
   logic              fill_match;
@@ -855,6 +856,7 @@
     .request_line   (request_line[4]),
     .fill_close     (fill_close),
     .fill_open      (fill_open),
+    .fill_live      (fill_live),
     .fill_line      (open_line),
     .l2f_req_valid  (l2f_req_valid),
     .l2f_req_tile   (l2f_req_tile),
@@ -875,7 +877,7 @@
     .beat_slice   (fill_slice[3]),
     .beat_line    (fill_line[3]),
     .beat_number  (fill_beat[3]),
-    .fill_open    (fill_open),
+    .fill_live    (fill_live),
     .fill_line    (open_line),
     .fill_close   (fill_close),
     .beat_match   (fill_match),
@@ -903,8 +905,8 @@
   assign l2e_beat = evict_beat[4];
   assign l2e_data = evict_data[4];
 
-  // An open fill keeps its slice awake, so every fill beat finds the slice's
-  // clock running.
+  // A fill record keeps its slice awake from the request's arrival, so every
+  // fill beat finds the slice's clock running.
   assign wake_east[4] = fill_open;
   assign link_chain[4] = {l2e_link_up, l2f_link_up};
   assign credit_chain[4] = 8'h00;
