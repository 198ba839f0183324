diff -ruN a/tb/cfe_tb.sv b/tb/cfe_tb.sv
--- a/tb/cfe_tb.sv
+++ b/tb/cfe_tb.sv
@@ -503,6 +503,7 @@
   // The workload vectors hold release 1.2 records, so the header flags of the workload tiles are typed
   // here from the Python model.
   localparam bit [3:0] WORKLOAD_FLAGS [10] = '{4'h0, 4'h0, 4'h1, 4'h0, 4'h0, 4'h0, 4'hE, 4'h0, 4'h0, 4'h0};
+  localparam bit [3:0] WORKLOAD_EDGES [10] = '{4'hF, 4'hE, 4'hF, 4'hF, 4'h0, 4'h0, 4'h0, 4'h2, 4'hF, 4'h0};
 
   typedef struct {
     bit [15:0] tag;
@@ -516,6 +517,21 @@
   clip_t    clip_expect [$];
   int       clip_checked = 0;
 
+  typedef struct {
+    bit [15:0] tag;
+    bit [3:0]  flags;
+  } edge_t;
+
+  edge_t    edge_expect [$];
+  int       edge_checked = 0;
+  bit [15:0] received_tag;
+  bit [63:0] received [RECORD_BEATS];
+
+  // ev_data while ev_valid is low
+  bit       offered_any = 0;
+  bit [63:0] offered_data;
+  longint   held_cycles = 0;
+
   initial begin
     forever begin
       @(posedge pix_clk);
@@ -594,8 +610,10 @@
       for (int i = 0; i < RECORD_BEATS; i++) begin
         bit [63:0] vector;
         vector = file_index * RECORD_BEATS + i < file_records.size() ? file_records[file_index * RECORD_BEATS + i] : '1;
-        if (i == 0 && file_index < 10)
+        if (i == 0 && file_index < 10) begin
           vector[63:60] = WORKLOAD_FLAGS[file_index];
+          vector[59:56] = WORKLOAD_EDGES[file_index];
+        end
         if (vector != expected[i])
           fail($sformatf("bench model and Python vectors differ at record %0d beat %0d", file_index, i));
       end
@@ -612,6 +630,14 @@
       clip_checked += 1;
       void'(clip_expect.pop_front());
     end
+    if (edge_expect.size() > 0 && edge_expect[0].tag == tile.tag) begin
+      if (header[59:56] !== edge_expect[0].flags || result.edge_flags != edge_expect[0].flags)
+        fail($sformatf("tag %h: edge flags %b in the header and %b in the bench model, the tile has %b", tile.tag,
+                       header[59:56], result.edge_flags, edge_expect[0].flags));
+      edge_checked += 1;
+      void'(edge_expect.pop_front());
+    end
+    received_tag = tile.tag;
     if (typed_tag.size() > 0 && typed_tag[0] == tile.tag) begin
       for (int i = 1; i < RECORD_BEATS; i++)
         if (typed_beats[i] != expected[i])
@@ -641,6 +667,10 @@
     end
     if (record_beat > 0 && s_ev_data[63:60] !== 4'h0)
       fail($sformatf("record beat %0d carries %b in bits 63:60", record_beat, s_ev_data[63:60]));
+    if (record_beat == 0 && s_ev_data[55:44] !== 12'h0)
+      fail($sformatf("header carries %h in bits 55:44", s_ev_data[55:44]));
+    if (record_beat < RECORD_BEATS)
+      received[record_beat] = s_ev_data;
     if (expect_valid && s_ev_data !== expected[record_beat])
       fail($sformatf("tag %h record beat %0d is %h, expected %h", expected[0][15:0], record_beat, s_ev_data,
                      expected[record_beat]));
@@ -750,6 +780,19 @@
         header_edges.push_back(pix_edges);
       end
       header_held = s_ev_valid === 1'b1 && s_ev_first === 1'b1 && !s_ev_ready;
+
+      // ev_data keeps the last beat offered while ev_valid is low, through pixel resets too
+      if (s_ev_valid === 1'b1) begin
+        offered_data = s_ev_data;
+        offered_any = 1;
+      end else if (offered_any) begin
+        held_cycles += 1;
+        if (s_ev_data !== offered_data) begin
+          fail($sformatf("ev_data changed to %h with ev_valid low, the last beat offered was %h", s_ev_data,
+                         offered_data));
+          offered_data = s_ev_data;
+        end
+      end
       waiting = s_ev_valid === 1'b1 && !s_ev_ready;
       waiting_beat = {s_ev_first, s_ev_last, s_ev_data};
       if (s_ev_valid === 1'b1 && s_ev_ready) begin
@@ -2352,6 +2395,408 @@
     check_counters();
   endtask
 
+  // edge flags
+
+  // A flat tile of 100 to 249 stays below the threshold of about 360 that clip_config(300, 20, 0x30)
+  // gives, so only the pixels that a test sets to 1,500 or more have their raw mask set.
+  function automatic Tile flat_tile(bit [15:0] tag);
+    Tile tile;
+    tile = new;
+    tile.tag = tag;
+    for (int c = 0; c < model.channels; c++)
+      for (int r = 0; r < model.side; r++)
+        for (int x = 0; x < model.side; x++)
+          tile.pixel[c][r][x] = 100 + random_below(150);
+    return tile;
+  endfunction
+
+  function automatic void mask_pixel(Tile tile, bit [3:0] channels, int row, int column);
+    for (int c = 0; c < model.channels; c++)
+      if (channels[c])
+        tile.pixel[c][row][column] = 1500 + random_below(2000);
+  endfunction
+
+  function automatic void set_border(Tile tile, int value);
+    for (int c = 0; c < model.channels; c++)
+      for (int n = 0; n < model.side; n++) begin
+        tile.pixel[c][0][n] = value;
+        tile.pixel[c][SIDE - 1][n] = value;
+        tile.pixel[c][n][0] = value;
+        tile.pixel[c][n][SIDE - 1] = value;
+      end
+  endfunction
+
+  function automatic void expect_edge(bit [15:0] tag, bit [3:0] flags);
+    edge_t entry;
+    entry.tag = tag;
+    entry.flags = flags;
+    edge_expect.push_back(entry);
+  endfunction
+
+  // Masks one border pixel at a random place in each channel of flags, and one pixel inside rows and
+  // columns 2 to 29 in each of the others.
+  task automatic send_edge(bit [15:0] tag, bit [3:0] flags);
+    Tile tile;
+    int place;
+    tile = flat_tile(tag);
+    for (int c = 0; c < model.channels; c++) begin
+      place = random_below(SIDE);
+      if (!flags[c])
+        mask_pixel(tile, 4'(1 << c), 2 + random_below(SIDE - 4), 2 + random_below(SIDE - 4));
+      else
+        case (random_below(4))
+          0: mask_pixel(tile, 4'(1 << c), 0, place);
+          1: mask_pixel(tile, 4'(1 << c), SIDE - 1, place);
+          2: mask_pixel(tile, 4'(1 << c), place, 0);
+          default: mask_pixel(tile, 4'(1 << c), place, SIDE - 1);
+        endcase
+    end
+    expect_edge(tag, flags);
+    queue_tile(tile, 0, -1);
+  endtask
+
+  task automatic check_edges_done();
+    if (edge_expect.size() != 0)
+      fail($sformatf("%0d tiles with expected edge flags gave no record", edge_expect.size()));
+    edge_expect.delete();
+  endtask
+
+  task automatic test_edge();
+    Tile tile;
+    bit [15:0] tag;
+    int place;
+    bit [18:0] homogeneity;
+    bit [3:0] pattern [8] = '{4'h1, 4'h6, 4'h0, 4'h8, 4'hF, 4'h0, 4'h9, 4'h2};
+    tag = 16'hE000;
+    clip_config(300, 20, 8'h30);
+
+    // each channel alone on each side
+    for (int c = 0; c < model.channels; c++) begin
+      for (int side = 0; side < 4; side++) begin
+        tile = flat_tile(tag);
+        place = random_below(SIDE);
+        case (side)
+          0: mask_pixel(tile, 4'(1 << c), 0, place);
+          1: mask_pixel(tile, 4'(1 << c), SIDE - 1, place);
+          2: mask_pixel(tile, 4'(1 << c), place, 0);
+          default: mask_pixel(tile, 4'(1 << c), place, SIDE - 1);
+        endcase
+        expect_edge(tag, 4'(1 << c));
+        queue_tile(tile, 0, -1);
+        tag += 1;
+      end
+    end
+    wait_quiet();
+
+    // border reached through the dilation alone, then raw masks one pixel further in
+    for (int side = 0; side < 4; side++) begin
+      tile = flat_tile(tag);
+      place = 1 + random_below(SIDE - 2);
+      case (side)
+        0: mask_pixel(tile, 4'hF, 1, place);
+        1: mask_pixel(tile, 4'hF, SIDE - 2, place);
+        2: mask_pixel(tile, 4'hF, place, 1);
+        default: mask_pixel(tile, 4'hF, place, SIDE - 2);
+      endcase
+      expect_edge(tag, 4'hF);
+      queue_tile(tile, 0, -1);
+      tag += 1;
+    end
+    tile = flat_tile(tag);
+    mask_pixel(tile, 4'hF, 2, 2 + random_below(SIDE - 4));
+    mask_pixel(tile, 4'hF, SIDE - 3, 2 + random_below(SIDE - 4));
+    mask_pixel(tile, 4'hF, 2 + random_below(SIDE - 4), 2);
+    mask_pixel(tile, 4'hF, 2 + random_below(SIDE - 4), SIDE - 3);
+    expect_edge(tag, 4'h0);
+    queue_tile(tile, 0, -1);
+    tag += 1;
+
+    // A border decode three pixels ahead of P4 misses rows 10 to 12 of column 31 and flags (29, 29).
+    tile = flat_tile(tag);
+    for (int r = 10; r <= 12; r++)
+      mask_pixel(tile, 4'hF, r, SIDE - 1);
+    expect_edge(tag, 4'hF);
+    queue_tile(tile, 0, -1);
+    tile = flat_tile(tag + 1);
+    mask_pixel(tile, 4'hF, 29, 29);
+    expect_edge(tag + 1, 4'h0);
+    queue_tile(tile, 0, -1);
+    tag += 2;
+
+    // a corner alone in each channel, then the last pixel alone in every channel
+    for (int c = 0; c < model.channels; c++) begin
+      tile = flat_tile(tag);
+      mask_pixel(tile, 4'(1 << c), c / 2 ? SIDE - 1 : 0, c % 2 ? SIDE - 1 : 0);
+      expect_edge(tag, 4'(1 << c));
+      queue_tile(tile, 0, -1);
+      tag += 1;
+    end
+    tile = flat_tile(tag);
+    mask_pixel(tile, 4'hF, SIDE - 1, SIDE - 1);
+    expect_edge(tag, 4'hF);
+    queue_tile(tile, 0, -1);
+    tag += 1;
+
+    // raw mask over rows and columns 2 to 29, so that the dilated mask fills rows and columns 1 to 30
+    tile = flat_tile(tag);
+    for (int r = 2; r < model.side - 2; r++)
+      for (int x = 2; x < model.side - 2; x++)
+        mask_pixel(tile, 4'hF, r, x);
+    expect_edge(tag, 4'h0);
+    queue_tile(tile, 0, -1);
+    tag += 1;
+    wait_quiet();
+    for (int c = 0; c < model.channels; c++)
+      if (last_result.area[c] != 900)
+        fail($sformatf("channel %0d of the inner mask tile has area %0d, not 900", c, last_result.area[c]));
+
+    // border pixels at the threshold itself, then clipped border pixels under a saturated threshold
+    clip_config(300, 20, 8'h30);
+    tile = flat_tile(tag);
+    set_border(tile, 360);
+    expect_edge(tag, 4'h0);
+    expect_clip(tag, 4'h0);
+    queue_tile(tile, 0, -1);
+    tag += 1;
+    wait_quiet();
+    for (int c = 0; c < model.channels; c++)
+      if (last_result.threshold[c] != 360 || last_result.area[c] != 0)
+        fail($sformatf("channel %0d: threshold %0d and area %0d, the test needs 360 and 0", c,
+                       last_result.threshold[c], last_result.area[c]));
+    clip_config(4095, 4095, 8'hFF);
+    tile = flat_tile(tag);
+    set_border(tile, FULL_SCALE);
+    expect_edge(tag, 4'h0);
+    expect_clip(tag, 4'hF);
+    queue_tile(tile, 0, -1);
+    tag += 1;
+    wait_quiet();
+
+    // clipped and edge flags in one record and apart
+    clip_config(300, 20, 8'h30);
+    tile = flat_tile(tag);
+    mask_pixel(tile, 4'h3, 0, 7);
+    tile.pixel[0][15][15] = FULL_SCALE;
+    tile.pixel[2][20][9] = FULL_SCALE;
+    expect_edge(tag, 4'h3);
+    expect_clip(tag, 4'h5);
+    queue_tile(tile, 0, -1);
+    tile = flat_tile(tag + 1);
+    tile.pixel[1][16][16] = FULL_SCALE;
+    expect_edge(tag + 1, 4'h0);
+    expect_clip(tag + 1, 4'h2);
+    queue_tile(tile, 0, -1);
+    tile = flat_tile(tag + 2);
+    mask_pixel(tile, 4'h8, SIDE - 1, 12);
+    expect_edge(tag + 2, 4'h8);
+    expect_clip(tag + 2, 4'h0);
+    queue_tile(tile, 0, -1);
+    tile = flat_tile(tag + 3);
+    tile.pixel[2][0][0] = FULL_SCALE;
+    expect_edge(tag + 3, 4'h4);
+    expect_clip(tag + 3, 4'h4);
+    queue_tile(tile, 0, -1);
+    tag += 4;
+
+    // Masked blocks of 16 x 16 pixels at 2,000 give S_hom above 65,536 in channels 0 to 2. The blocks of
+    // channels 0 and 2 reach the border and that of channel 1 does not. Channel 3 has no mask, so its
+    // texture beat carries zero in bits 59:56 under header flags of 0101.
+    tile = flat_tile(tag);
+    for (int r = 0; r < model.side / 2; r++)
+      for (int x = 0; x < model.side / 2; x++) begin
+        tile.pixel[0][r][x] = 2000;
+        tile.pixel[2][r][x] = 2000;
+        tile.pixel[1][r + 8][x + 8] = 2000;
+      end
+    expect_edge(tag, 4'h5);
+    queue_tile(tile, 0, -1);
+    wait_quiet();
+    if (received_tag != tag)
+      fail($sformatf("last record taken has tag %h, expected %h", received_tag, tag));
+    for (int c = 0; c < model.channels; c++) begin
+      homogeneity = 19'(last_result.homogeneity[c]);
+      if (c < 3 && last_result.homogeneity[c] < 65536)
+        fail($sformatf("channel %0d: S_hom %0d, the test needs 65,536 or more", c, last_result.homogeneity[c]));
+      if (received[3 + 3 * c][59:41] !== homogeneity)
+        fail($sformatf("channel %0d: texture beat %h for S_hom %0d with header flags %b", c, received[3 + 3 * c],
+                       last_result.homogeneity[c], received[0][59:56]));
+    end
+    tag += 1;
+
+    // flagged and clear tiles back to back
+    for (int i = 0; i < 6; i++) begin
+      send_edge(tag, i % 2 ? 4'h0 : 4'(random_below(15) + 1));
+      tag += 1;
+    end
+    wait_quiet();
+
+    // Two records queued behind a stalled event processor while the next pass runs, as for the
+    // clipped flags.
+    for (int i = 0; i < 8; i++)
+      send_edge(tag + 16'(i), pattern[i]);
+    tag += 8;
+    ev_block_at = ev_beats + RECORD_BEATS - 1;
+    wait_header_offered();
+    pix_cycles(2500);
+    if (is_starts != records_done + 2)
+      fail($sformatf("%0d passes started behind the stalled last beat, expected 2", is_starts - records_done));
+    ev_block_at = ev_beats + 1;
+    wait_header_offered();
+    pix_cycles(2500);
+    if (is_starts != records_done + 2)
+      fail($sformatf("%0d passes started behind the stalled header, expected 2", is_starts - records_done));
+    ev_block_at = -1;
+    ev_mode = 1;
+    ev_permille = 300;
+    wait_quiet(40000);
+    ev_mode = 0;
+    check_edges_done();
+    check_clips_done();
+    $display("%0d records checked against their edge flags", edge_checked);
+    check_counters();
+  endtask
+
+  task automatic test_edge_resets();
+    Tile tile;
+    bit [63:0] held;
+    bit [15:0] tag;
+    tag = 16'hE100;
+    clip_config(300, 20, 8'h30);
+
+    // pixel reset in mid-pass after row 0 has set every flag, then clear and flagged tiles
+    tile = flat_tile(tag);
+    for (int c = 0; c < model.channels; c++)
+      mask_pixel(tile, 4'(1 << c), 0, random_below(SIDE));
+    queue_tile(tile, 0, -1);
+    while (streams.size() == 0)
+      @(posedge pix_clk);
+    pix_cycles(300);
+    pixel_reset(5, 0.3);
+    send_edge(tag + 1, 4'h0);
+    send_edge(tag + 2, 4'h4);
+    send_edge(tag + 3, 4'h0);
+    tag += 4;
+    wait_quiet();
+
+    // pixel reset while a flagged tile lands
+    tile = flat_tile(tag);
+    mask_pixel(tile, 4'hF, 0, 0);
+    queue_tile(tile, 0, -1);
+    while (of_queue.size() > 200)
+      @(posedge pix_clk);
+    pixel_reset(4, 0.6);
+    send_edge(tag + 1, 4'h0);
+    tag += 2;
+    wait_quiet();
+
+    // Pixel reset with a flagged header waiting. The header stays on ev_data through the reset and
+    // through the pass of the clear tile after it, until that tile's own header is loaded.
+    tile = flat_tile(tag);
+    mask_pixel(tile, 4'hF, SIDE - 1, random_below(SIDE));
+    ev_block_at = ev_beats;
+    queue_tile(tile, 0, -1);
+    wait_header_offered();
+    pix_cycles(3);
+    held = s_ev_data;
+    if (held[59:56] !== 4'hF || held[15:0] !== tag)
+      fail($sformatf("waiting header %h, expected tag %h with edge flags 1111", held, tag));
+    pixel_reset(6, 0.2);
+    ev_block_at = -1;
+    pix_cycles(40);
+    if (s_ev_data !== held)
+      fail($sformatf("ev_data %h after the pixel reset, the waiting header was %h", s_ev_data, held));
+    send_edge(tag + 1, 4'h0);
+    tag += 2;
+    wait_quiet();
+
+    // pixel reset after beat 5 of a flagged record
+    ev_block_at = ev_beats + 6;
+    send_edge(tag, 4'h5);
+    wait_header_offered();
+    pixel_reset(4, 0.5);
+    ev_block_at = -1;
+    send_edge(tag + 1, 4'hA);
+    send_edge(tag + 2, 4'h0);
+    tag += 3;
+    wait_quiet();
+
+    // Pixel reset in the pass of a flagged tile, once row 0 has set its flags, with ev_valid low since
+    // the last beat of the record before. ev_data keeps that beat through the reset, 2,000 idle cycles
+    // and the pass of a clear tile.
+    send_edge(tag, 4'h0);
+    wait_quiet();
+    held = s_ev_data;
+    tile = flat_tile(tag + 1);
+    mask_pixel(tile, 4'hF, 0, random_below(SIDE));
+    queue_tile(tile, 0, -1);
+    while (streams.size() == 0)
+      @(posedge pix_clk);
+    pix_cycles(200);
+    pixel_reset(5, 0.4);
+    pix_cycles(2000);
+    if (s_ev_valid !== 1'b0 || s_ev_data !== held)
+      fail($sformatf("ev_valid %b and ev_data %h after the reset, the last beat offered was %h", s_ev_valid,
+                     s_ev_data, held));
+    send_edge(tag + 2, 4'h0);
+    send_edge(tag + 3, 4'h3);
+    tag += 4;
+    wait_quiet();
+    check_counters();
+
+    // fabric reset with a flagged tile in its pass, and ID in the first cycle after the release
+    send_edge(tag, 4'h9);
+    tag += 1;
+    while (streams.size() == 0)
+      @(posedge pix_clk);
+    fab_rst_n = 0;
+    last_fab_reset = $realtime;
+    mirror_reset();
+    fab_cycles(3);
+    #1;
+    fab_rst_n = 1;
+    ahb_in.push_back(xfer(0, ID));
+    ahb_run(1);
+    if (ahb_out[0].rdata != {16'hCFE1, 8'h00, 4'(LEVELS), 4'(REVISION)} || REVISION != 3)
+      fail($sformatf("ID %h at the first edge after the fabric reset, expected revision 3", ahb_out[0].rdata));
+    wait_quiet();
+    wait_snapshot();
+    clip_config(300, 20, 8'h30);
+    send_edge(tag, 4'h6);
+    send_edge(tag + 1, 4'h0);
+    wait_quiet();
+    check_edges_done();
+    $display("%0d records checked against their edge flags", edge_checked);
+    check_counters();
+  endtask
+
+  // A beat taken at the second rising edge after pix_rst_n asserts, at each beat position of a flagged
+  // record but the last. The port register then loads the next beat at the third edge with ev_valid
+  // held low, which the check of ev_data held reports, so this test fails and is kept out of the run
+  // list as a listed miss.
+  task automatic test_reset_take();
+    bit [15:0] tag;
+    tag = 16'hE200;
+    clip_config(300, 20, 8'h30);
+    for (int beat = 0; beat < RECORD_BEATS - 1; beat++) begin
+      ev_block_at = ev_beats + beat;
+      send_edge(tag, 4'hF);
+      wait_header_offered();
+      @(posedge pix_clk);
+      #(pix_period * 0.1);
+      pix_rst_n = 0;
+      pix_cycles(1);
+      ev_block_at = -1;
+      pix_cycles(5);
+      #(pix_period * 0.8);
+      pix_rst_n = 1;
+      send_edge(tag + 1, 4'h0);
+      tag += 2;
+      wait_quiet();
+    end
+    check_edges_done();
+    check_counters();
+  endtask
+
   // watchdog
 
   initial begin
@@ -2382,8 +2827,15 @@
       "texture": test_texture();
       "threshold": test_threshold();
       "random": test_random();
-      "clipped": test_clipped();
-      "clipped_resets": test_clipped_resets();
+      "flags": begin
+        test_clipped();
+        test_edge();
+      end
+      "reset_take": test_reset_take();
+      "flag_resets": begin
+        test_clipped_resets();
+        test_edge_resets();
+      end
       default: fail($sformatf("no test named %s", test_name));
     endcase
     pix_cycles(20);
@@ -2393,6 +2845,7 @@
       fail("no pass followed a record, so the order of header and next pass went unchecked");
     $display("%0d passes started after the header of the record before, by %0d cycles at least", order_checked,
              order_margin);
+    $display("%0d cycles with ev_valid low checked for ev_data held", held_cycles);
     $display("%0d records checked, %0d errors", checked_records, errors);
     if (errors == 0)
       $display("BENCH PASS");
diff -ruN a/tb/cfe_tb_pkg.sv b/tb/cfe_tb_pkg.sv
--- a/tb/cfe_tb_pkg.sv
+++ b/tb/cfe_tb_pkg.sv
@@ -5,7 +5,7 @@
   localparam int BEATS = 512;
   localparam int RECORD_BEATS = 13;
   localparam int FULL_SCALE = 4095;
-  localparam int REVISION = 2;
+  localparam int REVISION = 3;
 
   // tile kinds of the pixel generator shared with the Python model
   localparam int CELL = 0;
@@ -57,6 +57,7 @@
     longint energy [CHANNELS];
     longint homogeneity [CHANNELS];
     bit [CHANNELS-1:0] clipped;
+    bit [CHANNELS-1:0] edge_flags;
     bit [63:0] record [RECORD_BEATS];
   endclass
 
@@ -252,6 +253,7 @@
 
       result = new;
       result.clipped = '0;
+      result.edge_flags = '0;
       if (!background.loaded || cfg.restart != background.last_restart) begin
         for (int c = 0; c < channels; c++) begin
           background.mean[c] = int'(cfg.mean[c]);
@@ -299,6 +301,8 @@
                 if (in_tile(r + i, x + j) && raw[r + i][x + j])
                   any = 1;
             result.dilated[c][r][x] = any;
+            if (any && (r == 0 || r == SIDE - 1 || x == 0 || x == SIDE - 1))
+              result.edge_flags[c] = 1;
             p = tile.pixel[c][r][x] - int'(cfg.offset[c]);
             if (p < 0)
               p = 0;
@@ -370,6 +374,7 @@
       result.record[0][23:16] = cfg.seq;
       result.record[0][27:24] = 4'(levels);
       result.record[0][43:28] = 16'(index);
+      result.record[0][59:56] = result.edge_flags;
       result.record[0][63:60] = result.clipped;
       for (int c = 0; c < channels; c++) begin
         result.record[1 + 3*c] = '0;
diff -ruN a/tb/cfe_window_rows.sv b/tb/cfe_window_rows.sv
--- a/tb/cfe_window_rows.sv
+++ b/tb/cfe_window_rows.sv
@@ -0,0 +1,35 @@
+module cfe_window_rows (
+  input  logic            clk,
+  input  logic [3:0]      valid,
+  input  logic [3:0][4:0] row,
+  input  logic [3:0][4:0] column
+);
+
+  longint compared = 0;
+
+  // The edge flags of all four channels take their border from window 3's P4 row and column, which
+  // is right only while the four windows' copies agree.
+  always @(posedge clk) begin
+    if (|valid) begin
+      compared += 1;
+      for (int c = 0; c < 3; c++)
+        assert (row[c] == row[3] && column[c] == column[3])
+        else $error("P4 of window %0d at row %0d column %0d, window 3 at row %0d column %0d", c, row[c],
+                    column[c], row[3], column[3]);
+    end
+  end
+
+  final
+    $display("%0d cycles with a P4 result compared across the four windows", compared);
+
+endmodule
+
+bind cfe cfe_window_rows u_window_rows (
+  .clk    (pix_clk),
+  .valid  ({u_window_c3.result_valid_q, u_window_c2.result_valid_q, u_window_c1.result_valid_q,
+            u_window_c0.result_valid_q}),
+  .row    ({u_window_c3.result_row_q, u_window_c2.result_row_q, u_window_c1.result_row_q,
+            u_window_c0.result_row_q}),
+  .column ({u_window_c3.result_col_q, u_window_c2.result_col_q, u_window_c1.result_col_q,
+            u_window_c0.result_col_q})
+);
