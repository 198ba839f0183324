--- a/rtl/cfe.sv
+++ b/rtl/cfe.sv
@@ -378,9 +378,18 @@
   accum_result_t [3:0] accum;
   logic [3:0]          accum_valid;
   logic [3:0]          accum_clipped;
+  logic [3:0]          accum_edge;
+  logic                pixel_border;
   texture_t [3:0]      texture;
   logic [3:0]          texture_valid;
 
+  // border of the P4 pixel (release 1.5). The four windows' P4 row and column
+  // registers are copies: each takes the pass controller's row and column
+  // through the same three stages on the same clock, with no reset and no
+  // enable, so one decode of window 3's copy serves every channel.
+  assign pixel_border = (pixel[3].row == 5'd0) | (pixel[3].row == 5'd31)
+                      | (pixel[3].col == 5'd0) | (pixel[3].col == 5'd31);
+
   cfe_window u_window_c0 (
     .clk          (pix_clk),
     .rst_n        (rst_n),
@@ -404,6 +413,8 @@
     .result       (accum[0]),
     .result_valid (accum_valid[0]),
     .clipped      (accum_clipped[0]),
+    .border       (pixel_border),
+    .edge_flag    (accum_edge[0]),
     .result_take  (record_take)
   );
 
@@ -443,6 +454,8 @@
     .result       (accum[1]),
     .result_valid (accum_valid[1]),
     .clipped      (accum_clipped[1]),
+    .border       (pixel_border),
+    .edge_flag    (accum_edge[1]),
     .result_take  (record_take)
   );
 
@@ -482,6 +495,8 @@
     .result       (accum[2]),
     .result_valid (accum_valid[2]),
     .clipped      (accum_clipped[2]),
+    .border       (pixel_border),
+    .edge_flag    (accum_edge[2]),
     .result_take  (record_take)
   );
 
@@ -521,6 +536,8 @@
     .result       (accum[3]),
     .result_valid (accum_valid[3]),
     .clipped      (accum_clipped[3]),
+    .border       (pixel_border),
+    .edge_flag    (accum_edge[3]),
     .result_take  (record_take)
   );
 
@@ -557,6 +574,7 @@
     .accum         (accum),
     .accum_valid   (accum_valid),
     .accum_clipped (accum_clipped),
+    .accum_edge    (accum_edge),
     .texture       (texture),
     .texture_valid (texture_valid),
     .pass_cfg      (pass_cfg),
--- a/rtl/cfe_accum.sv
+++ b/rtl/cfe_accum.sv
@@ -8,6 +8,8 @@
   output accum_result_t result,
   output logic          result_valid,
   output logic          clipped,
+  input  logic          border,
+  output logic          edge_flag,
   input  logic          result_take
 );
 
@@ -90,6 +92,19 @@
       clipped_q <= clipped_q | full_scale;
   end
 
+  // edge flag (release 1.5): a pixel of the tile's border with its dilated
+  // mask bit set. border is the P4 pixel's row or column at 0 or 31. The term
+  // contains the valid bit, so the register holds between pixels without an
+  // enable; it sits on the ungated pixel clock.
+  logic edge_term;
+  logic edge_q;
+
+  assign edge_term = pixel.valid & pixel.dmask & border;
+
+  always_ff @(posedge clk) begin
+    edge_q <= edge_term | (edge_q & ~start);
+  end
+
   // result handshake
   logic result_valid_q;
 
@@ -109,5 +124,6 @@
   assign result.spots = spots_q;
   assign result_valid = result_valid_q;
   assign clipped = clipped_q;
+  assign edge_flag = edge_q;
 
 endmodule
--- a/rtl/cfe_ahb_regs.sv
+++ b/rtl/cfe_ahb_regs.sv
@@ -219,7 +219,7 @@
   always_comb begin
     read_word = '0;
     case (index_q)
-      INDEX_ID: read_word = {16'hCFE1, 8'h00, 4'(COOC_LEVELS), 4'h2};
+      INDEX_ID: read_word = {16'hCFE1, 8'h00, 4'(COOC_LEVELS), 4'h3};
       INDEX_CTRL: read_word = ctrl_word;
       INDEX_STATUS: read_word = {14'd0, status.snap_valid, pending, status.snap_seq, committed_q.seq};
       INDEX_K: read_word = k_word;
--- a/rtl/cfe_record.sv
+++ b/rtl/cfe_record.sv
@@ -7,6 +7,7 @@
   input  accum_result_t [3:0] accum,
   input  logic [3:0]          accum_valid,
   input  logic [3:0]          accum_clipped,
+  input  logic [3:0]          accum_edge,
   input  texture_t [3:0]      texture,
   input  logic [3:0]          texture_valid,
   input  tile_cfg_t           pass_cfg,
@@ -63,7 +64,7 @@
   // beat select
   // a beat is loaded only into an empty port register, so ev_ready reaches no
   // wide mux. the port then carries a beat every second cycle.
-  // the header reads the accumulators' flags without a copy. it is loaded the
+  // the header reads the accumulators' clipped and edge flags without a copy. it is loaded the
   // cycle after the take, and no pass starts before the take, so the next
   // pass's first pixel updates the flags five cycles after the load at the
   // earliest.
@@ -74,6 +75,7 @@
     if (fetch_q == 4'd0) begin
       beat_data[43:0] = {records_q, 4'(COOC_LEVELS), seq_q, tag_q};
       beat_data[63:60] = accum_clipped;
+      beat_data[59:56] = accum_edge;
     end
     for (int c = 0; c < 4; c++) begin
       if (fetch_q == 4'(1 + 3 * c)) begin
