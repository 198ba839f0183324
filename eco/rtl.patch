--- a/rtl/cfe.sv
+++ b/rtl/cfe.sv
@@ -377,6 +377,7 @@
   pixel_t [3:0]        pixel;
   accum_result_t [3:0] accum;
   logic [3:0]          accum_valid;
+  logic [3:0]          accum_clipped;
   texture_t [3:0]      texture;
   logic [3:0]          texture_valid;
 
@@ -402,6 +403,7 @@
     .pixel        (pixel[0]),
     .result       (accum[0]),
     .result_valid (accum_valid[0]),
+    .clipped      (accum_clipped[0]),
     .result_take  (record_take)
   );
 
@@ -440,6 +442,7 @@
     .pixel        (pixel[1]),
     .result       (accum[1]),
     .result_valid (accum_valid[1]),
+    .clipped      (accum_clipped[1]),
     .result_take  (record_take)
   );
 
@@ -478,6 +481,7 @@
     .pixel        (pixel[2]),
     .result       (accum[2]),
     .result_valid (accum_valid[2]),
+    .clipped      (accum_clipped[2]),
     .result_take  (record_take)
   );
 
@@ -516,6 +520,7 @@
     .pixel        (pixel[3]),
     .result       (accum[3]),
     .result_valid (accum_valid[3]),
+    .clipped      (accum_clipped[3]),
     .result_take  (record_take)
   );
 
@@ -551,6 +556,7 @@
     .run           (run),
     .accum         (accum),
     .accum_valid   (accum_valid),
+    .accum_clipped (accum_clipped),
     .texture       (texture),
     .texture_valid (texture_valid),
     .pass_cfg      (pass_cfg),
--- a/rtl/cfe_accum.sv
+++ b/rtl/cfe_accum.sv
@@ -7,6 +7,7 @@
   input  pixel_t        pixel,
   output accum_result_t result,
   output logic          result_valid,
+  output logic          clipped,
   input  logic          result_take
 );
 
@@ -75,6 +76,20 @@
     sum_squares_q <= product_first_q ? 34'(square) : sum_squares_q + 34'(square);
   end
 
+  // clipped pixel, masked or not
+  // on the gated clock beside peak_q; the gate is open on every valid pixel.
+  logic full_scale;
+  logic clipped_q;
+
+  assign full_scale = &pixel.pixel;
+
+  always_ff @(posedge gclk) begin
+    if (start)
+      clipped_q <= full_scale;
+    else if (pixel.valid)
+      clipped_q <= clipped_q | full_scale;
+  end
+
   // result handshake
   logic result_valid_q;
 
@@ -93,5 +108,6 @@
   assign result.peak = peak_q;
   assign result.spots = spots_q;
   assign result_valid = result_valid_q;
+  assign clipped = clipped_q;
 
 endmodule
--- a/rtl/cfe_ahb_regs.sv
+++ b/rtl/cfe_ahb_regs.sv
@@ -219,7 +219,7 @@
   always_comb begin
     read_word = '0;
     case (index_q)
-      INDEX_ID: read_word = {16'hCFE1, 8'h00, 4'(COOC_LEVELS), 4'h0};
+      INDEX_ID: read_word = {16'hCFE1, 8'h00, 4'(COOC_LEVELS), 4'h1};
       INDEX_CTRL: read_word = ctrl_word;
       INDEX_STATUS: read_word = {14'd0, status.snap_valid, pending, status.snap_seq, committed_q.seq};
       INDEX_K: read_word = k_word;
--- a/rtl/cfe_record.sv
+++ b/rtl/cfe_record.sv
@@ -6,6 +6,7 @@
   input  logic                run,
   input  accum_result_t [3:0] accum,
   input  logic [3:0]          accum_valid,
+  input  logic [3:0]          accum_clipped,
   input  texture_t [3:0]      texture,
   input  logic [3:0]          texture_valid,
   input  tile_cfg_t           pass_cfg,
@@ -25,16 +26,17 @@
   logic [7:0]          seq_q;
   accum_result_t [3:0] accum_q;
   texture_t [3:0]      texture_q;
+  logic [3:0]          clipped_q;
   logic                beat_taken;
   logic                record_sent;
   logic                record_sent_q;
   logic                load;
   logic [3:0]          fetch_q;
-  logic [59:0]         beat_data;
+  logic [63:0]         beat_data;
   logic                ev_valid_q;
   logic                ev_first_q;
   logic                ev_last_q;
-  logic [59:0]         ev_data_q;
+  logic [63:0]         ev_data_q;
   logic [15:0]         records_q;
 
   // take the results of a pass
@@ -56,6 +58,7 @@
       seq_q <= pass_cfg.seq;
       accum_q <= accum;
       texture_q <= texture;
+      clipped_q <= accum_clipped;
     end
   end
 
@@ -68,6 +71,7 @@
     beat_data = '0;
     if (fetch_q == 4'd0) begin
       beat_data[43:0] = {records_q, 4'(COOC_LEVELS), seq_q, tag_q};
+      beat_data[63:60] = clipped_q;
     end
     for (int c = 0; c < 4; c++) begin
       if (fetch_q == 4'(1 + 3 * c)) begin
@@ -125,7 +129,7 @@
   assign ev_valid = ev_valid_q;
   assign ev_first = ev_first_q;
   assign ev_last = ev_last_q;
-  assign ev_data = {4'd0, ev_data_q};
+  assign ev_data = ev_data_q;
   assign records = records_q;
 
 endmodule
