diff --git a/tb/cfe_tb.sv b/tb/cfe_tb.sv
index 765dec5..f5d4a05 100644
--- a/tb/cfe_tb.sv
+++ b/tb/cfe_tb.sv
@@ -211,7 +211,7 @@ module cfe_tb;
     bit [11:0] word;
     word = address & 12'hFFC;
     if (word == ID)
-      return 32'hCFE1_0000 | 32'(LEVELS << 4);
+      return 32'hCFE1_0000 | 32'(LEVELS << 4) | 32'(REVISION);
     return staged[word >> 2];
   endfunction
 
@@ -484,6 +484,22 @@ module cfe_tb;
   bit [63:0] typed_beats [$];
   Result    last_result;
 
+  // The workload vectors hold release 1.2 records, so the header flags of the workload tiles are typed
+  // here from the Python model.
+  localparam bit [3:0] WORKLOAD_FLAGS [10] = '{4'h0, 4'h0, 4'h1, 4'h0, 4'h0, 4'h0, 4'hE, 4'h0, 4'h0, 4'h0};
+
+  typedef struct {
+    bit [15:0] tag;
+    bit [3:0]  flags;
+    int        channel;
+    int        row;
+    int        column;
+    int        masked;
+  } clip_t;
+
+  clip_t    clip_expect [$];
+  int       clip_checked = 0;
+
   initial begin
     forever begin
       @(posedge pix_clk);
@@ -559,11 +575,27 @@ module cfe_tb;
     check_image(tile, result);
     checked_records += 1;
     if (file_check) begin
-      for (int i = 0; i < RECORD_BEATS; i++)
-        if (file_index * RECORD_BEATS + i >= file_records.size() || file_records[file_index * RECORD_BEATS + i] != expected[i])
+      for (int i = 0; i < RECORD_BEATS; i++) begin
+        bit [63:0] vector;
+        vector = file_index * RECORD_BEATS + i < file_records.size() ? file_records[file_index * RECORD_BEATS + i] : '1;
+        if (i == 0 && file_index < 10)
+          vector[63:60] = WORKLOAD_FLAGS[file_index];
+        if (vector != expected[i])
           fail($sformatf("bench model and Python vectors differ at record %0d beat %0d", file_index, i));
+      end
       file_index += 1;
     end
+    if (clip_expect.size() > 0 && clip_expect[0].tag == tile.tag) begin
+      if (header[63:60] !== clip_expect[0].flags || result.clipped != clip_expect[0].flags)
+        fail($sformatf("tag %h: clipped flags %b in the header and %b in the bench model, the tile has %b", tile.tag,
+                       header[63:60], result.clipped, clip_expect[0].flags));
+      if (clip_expect[0].masked >= 0 &&
+          result.dilated[clip_expect[0].channel][clip_expect[0].row][clip_expect[0].column] != clip_expect[0].masked[0])
+        fail($sformatf("tag %h: the clipped pixel of channel %0d is not %0s as the test intends", tile.tag,
+                       clip_expect[0].channel, clip_expect[0].masked ? "masked" : "unmasked"));
+      clip_checked += 1;
+      void'(clip_expect.pop_front());
+    end
     if (typed_tag.size() > 0 && typed_tag[0] == tile.tag) begin
       for (int i = 1; i < RECORD_BEATS; i++)
         if (typed_beats[i] != expected[i])
@@ -591,7 +623,9 @@ module cfe_tb;
       fail("record beat without ev_first");
       return;
     end
-    if (expect_valid && s_ev_data != expected[record_beat])
+    if (record_beat > 0 && s_ev_data[63:60] !== 4'h0)
+      fail($sformatf("record beat %0d carries %b in bits 63:60", record_beat, s_ev_data[63:60]));
+    if (expect_valid && s_ev_data !== expected[record_beat])
       fail($sformatf("tag %h record beat %0d is %h, expected %h", expected[0][15:0], record_beat, s_ev_data,
                      expected[record_beat]));
     if (record_beat == RECORD_BEATS - 1) begin
@@ -799,6 +833,8 @@ module cfe_tb;
                          mirror_read(x.addr) & lanes));
       if ((x.addr & 12'hFFC) == COMMIT && (reply.rdata & lanes & ~32'h3) != 0)
         fail($sformatf("read of COMMIT returned %h in bits that it does not name", reply.rdata));
+      if ((x.addr & 12'hFFC) == STATUS && x.size == 2 && !reply.rdata[17] && reply.rdata[15:8] != 0)
+        fail($sformatf("STATUS %h gives a snapshot sequence while the pixel side holds none", reply.rdata));
     end
   endfunction
 
@@ -1887,6 +1923,288 @@ module cfe_tb;
     check_counters();
   endtask
 
+  // clipped pixels
+
+  // A cell tile of low amplitude stays below 3,200 in every channel, so only the pixels that a test
+  // sets reach full scale.
+  function automatic Tile quiet_tile(bit [15:0] tag);
+    return make_tile(CELL, 150, 600, random(), tag);
+  endfunction
+
+  function automatic void expect_clip(bit [15:0] tag, bit [3:0] flags, int channel = 0, int row = 0, int column = 0,
+                                      int masked = -1);
+    clip_t entry;
+    entry.tag = tag;
+    entry.flags = flags;
+    entry.channel = channel;
+    entry.row = row;
+    entry.column = column;
+    entry.masked = masked;
+    clip_expect.push_back(entry);
+  endfunction
+
+  // Sets one random pixel of each channel in flags to full scale.
+  task automatic send_clipped(bit [15:0] tag, bit [3:0] flags);
+    Tile tile;
+    tile = quiet_tile(tag);
+    for (int c = 0; c < CHANNELS; c++)
+      if (flags[c])
+        tile.pixel[c][random_below(SIDE)][random_below(SIDE)] = FULL_SCALE;
+    expect_clip(tag, flags);
+    queue_tile(tile, 0, -1);
+  endtask
+
+  task automatic clip_config(int mean, int dev, bit [7:0] k);
+    config_t cfg;
+    cfg = random_config();
+    cfg.bg_shift = 3'd7;
+    for (int c = 0; c < CHANNELS; c++) begin
+      cfg.mean[c] = 12'(mean);
+      cfg.dev[c] = 12'(dev);
+      cfg.k[c] = k;
+    end
+    write_config(cfg);
+    commit_now(1);
+    wait_snapshot();
+  endtask
+
+  task automatic check_clips_done();
+    if (clip_expect.size() != 0)
+      fail($sformatf("%0d tiles with expected clipped flags gave no record", clip_expect.size()));
+    clip_expect.delete();
+  endtask
+
+  task automatic test_clipped();
+    Tile tile;
+    bit [15:0] tag;
+    int row;
+    int column;
+    bit [3:0] pattern [8] = '{4'h3, 4'hC, 4'h6, 4'h9, 4'h0, 4'hF, 4'h5, 4'hA};
+    tag = 16'hC000;
+
+    // Thresholds saturated at 4,095 leave every pixel unmasked, then a threshold near 360 masks every
+    // clipped pixel. Each channel alone, then the first and the last pixel of the tile.
+    for (int masked = 0; masked < 2; masked++) begin
+      if (masked)
+        clip_config(300, 20, 8'h30);
+      else
+        clip_config(4095, 4095, 8'hFF);
+      for (int c = 0; c < CHANNELS; c++) begin
+        tile = quiet_tile(tag);
+        row = random_below(SIDE);
+        column = random_below(SIDE);
+        tile.pixel[c][row][column] = FULL_SCALE;
+        expect_clip(tag, 4'(1 << c), c, row, column, masked);
+        queue_tile(tile, 0, -1);
+        tag += 1;
+      end
+      for (int c = 0; c < CHANNELS; c++) begin
+        tile = quiet_tile(tag);
+        row = c % 2 ? SIDE - 1 : 0;
+        tile.pixel[c][row][row] = FULL_SCALE;
+        expect_clip(tag, 4'(1 << c), c, row, row, masked);
+        queue_tile(tile, 0, -1);
+        tag += 1;
+      end
+      tile = quiet_tile(tag);
+      for (int c = 0; c < CHANNELS; c++) begin
+        tile.pixel[c][0][0] = FULL_SCALE;
+        tile.pixel[c][SIDE - 1][SIDE - 1] = FULL_SCALE;
+      end
+      expect_clip(tag, 4'hF, 2, SIDE - 1, SIDE - 1, masked);
+      queue_tile(tile, 0, -1);
+      tag += 1;
+
+      // 4,094 at the first and last pixel and at random places sets no flag
+      tile = quiet_tile(tag);
+      for (int c = 0; c < CHANNELS; c++) begin
+        tile.pixel[c][0][0] = FULL_SCALE - 1;
+        tile.pixel[c][SIDE - 1][SIDE - 1] = FULL_SCALE - 1;
+        for (int i = 0; i < 40; i++)
+          tile.pixel[c][random_below(SIDE)][random_below(SIDE)] = FULL_SCALE - 1;
+      end
+      expect_clip(tag, 4'h0, 1, 0, 0, masked);
+      queue_tile(tile, 0, -1);
+      tag += 1;
+      wait_quiet();
+    end
+
+    // clipped and clean tiles back to back, then whole tiles at 4,095 and 4,094
+    for (int i = 0; i < 6; i++) begin
+      send_clipped(tag, i % 2 ? 4'h0 : 4'(random_below(15) + 1));
+      tag += 1;
+    end
+    send_tile(UNIFORM, FULL_SCALE, 0, 0, tag);
+    expect_clip(tag, 4'hF);
+    send_tile(UNIFORM, FULL_SCALE - 1, 0, 0, tag + 1);
+    expect_clip(tag + 1, 4'h0);
+    tag += 2;
+    wait_quiet();
+
+    // Two records queued behind a stalled event processor while the next pass runs: stalls at the last
+    // beat of a record and at a header, each long enough for the next pass to end, so that one record
+    // waits in the record buffer and the next in its units.
+    clip_config(300, 20, 8'h30);
+    for (int i = 0; i < 8; i++)
+      send_clipped(tag + 16'(i), pattern[i]);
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
+    check_clips_done();
+    $display("%0d records checked against their clipped pixels", clip_checked);
+    check_counters();
+  endtask
+
+  task automatic test_clipped_resets();
+    Tile tile;
+    bit [31:0] value;
+    bit [15:0] tag;
+    int held_none;
+    tag = 16'hC100;
+    clip_config(300, 20, 8'h30);
+
+    // pixel reset in mid-pass after the clipped pixels of every channel, then a clean tile
+    tile = quiet_tile(tag);
+    for (int c = 0; c < CHANNELS; c++)
+      tile.pixel[c][random_below(4)][random_below(SIDE)] = FULL_SCALE;
+    queue_tile(tile, 0, -1);
+    while (streams.size() == 0)
+      @(posedge pix_clk);
+    pix_cycles(300);
+    pixel_reset(5, 0.3);
+    send_clipped(tag + 1, 4'h0);
+    send_clipped(tag + 2, 4'h2);
+    send_clipped(tag + 3, 4'h0);
+    tag += 4;
+    wait_quiet();
+
+    // pixel reset while a clipped tile lands
+    tile = quiet_tile(tag);
+    for (int c = 0; c < CHANNELS; c++)
+      tile.pixel[c][0][0] = FULL_SCALE;
+    queue_tile(tile, 0, -1);
+    while (of_queue.size() > 200)
+      @(posedge pix_clk);
+    pixel_reset(4, 0.6);
+    send_clipped(tag + 1, 4'h0);
+    tag += 2;
+    wait_quiet();
+
+    // Pixel reset in mid-record, with the header waiting and then after it was taken. The first record
+    // after each reset carries the flags of its own tile.
+    tile = quiet_tile(tag);
+    for (int c = 0; c < CHANNELS; c++)
+      tile.pixel[c][SIDE - 1][SIDE - 1] = FULL_SCALE;
+    ev_block_at = ev_beats;
+    queue_tile(tile, 0, -1);
+    wait_header_offered();
+    pix_cycles(3);
+    pixel_reset(6, 0.2);
+    ev_block_at = -1;
+    send_clipped(tag + 1, 4'h0);
+    tag += 2;
+    wait_quiet();
+    ev_block_at = ev_beats + 6;
+    send_clipped(tag, 4'h5);
+    wait_header_offered();
+    pixel_reset(4, 0.5);
+    ev_block_at = -1;
+    send_clipped(tag + 1, 4'hA);
+    send_clipped(tag + 2, 4'h0);
+    tag += 3;
+    wait_quiet();
+
+    // The last beat of a record is taken at the third edge after the reset asserts. The record is cut
+    // all the same, and the first record after the reset has index 0.
+    ev_block_at = ev_beats + RECORD_BEATS - 1;
+    send_clipped(tag, 4'h3);
+    wait_header_offered();
+    @(posedge pix_clk);
+    #(pix_period * 0.1);
+    pix_rst_n = 0;
+    pix_cycles(2);
+    ev_block_at = -1;
+    pix_cycles(4);
+    #(pix_period * 0.8);
+    pix_rst_n = 1;
+    send_clipped(tag + 1, 4'h8);
+    tag += 2;
+    wait_quiet();
+    check_counters();
+
+    // A pixel reset inside a fabric reset that ends while the first request is up leaves the pixel side
+    // without a snapshot for about 3 us after status flows again.
+    fab_rst_n = 0;
+    last_fab_reset = $realtime;
+    mirror_reset();
+    pix_cycles(20);
+    pixel_reset(5, 0.4);
+    pix_cycles(60);
+    @(posedge fab_clk);
+    #1;
+    fab_rst_n = 1;
+    fab_cycles(24);
+    held_none = 0;
+    for (int i = 0; i < 25; i++) begin
+      reg_read(STATUS, value);
+      if (!value[17])
+        held_none += 1;
+      fab_cycles(4);
+    end
+    if (held_none == 0)
+      fail("no STATUS read fell in the interval without a snapshot");
+    wait_snapshot();
+    send_clipped(tag, 4'h4);
+    tag += 1;
+    wait_quiet();
+    check_counters();
+
+    // ID at the first edge after a fabric reset, with a clipped tile in its pass
+    send_clipped(tag, 4'h9);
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
+    ahb_in.push_back(xfer(0, ID, 0, 0));
+    ahb_in.push_back(xfer(0, ID, 0, 1));
+    ahb_run(1);
+    if (ahb_out[0].rdata != {16'hCFE1, 8'h00, 4'(LEVELS), 4'(REVISION)})
+      fail($sformatf("ID %h at the first edge after the fabric reset, expected revision %0d", ahb_out[0].rdata,
+                     REVISION));
+    if (ahb_out[1].rdata[7:0] != {4'(LEVELS), 4'(REVISION)})
+      fail($sformatf("byte read of ID gave %h", ahb_out[1].rdata));
+    reg_read(ID, value);
+    if (value[3:0] != 4'(REVISION))
+      fail($sformatf("ID revision %0d, expected %0d", value[3:0], REVISION));
+    wait_quiet();
+    wait_snapshot();
+    send_clipped(tag, 4'h6);
+    send_clipped(tag + 1, 4'h0);
+    wait_quiet();
+    check_clips_done();
+    $display("%0d records checked against their clipped pixels", clip_checked);
+    check_counters();
+  endtask
+
   // watchdog
 
   initial begin
@@ -1917,6 +2235,8 @@ module cfe_tb;
       "texture": test_texture();
       "threshold": test_threshold();
       "random": test_random();
+      "clipped": test_clipped();
+      "clipped_resets": test_clipped_resets();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     pix_cycles(20);
diff --git a/tb/cfe_tb_pkg.sv b/tb/cfe_tb_pkg.sv
index fe245ba..aa2c279 100644
--- a/tb/cfe_tb_pkg.sv
+++ b/tb/cfe_tb_pkg.sv
@@ -4,6 +4,8 @@ package cfe_tb_pkg;
   localparam int SIDE = 32;
   localparam int BEATS = 512;
   localparam int RECORD_BEATS = 13;
+  localparam int FULL_SCALE = 4095;
+  localparam int REVISION = 1;
 
   // tile kinds of the pixel generator shared with the Python model
   localparam int CELL = 0;
@@ -54,6 +56,7 @@ package cfe_tb_pkg;
     longint contrast [CHANNELS];
     longint energy [CHANNELS];
     longint homogeneity [CHANNELS];
+    bit [CHANNELS-1:0] clipped;
     bit [63:0] record [RECORD_BEATS];
   endclass
 
@@ -248,6 +251,7 @@ package cfe_tb_pkg;
       int high;
 
       result = new;
+      result.clipped = '0;
       if (!background.loaded || cfg.restart != background.last_restart) begin
         for (int c = 0; c < channels; c++) begin
           background.mean[c] = int'(cfg.mean[c]);
@@ -269,6 +273,8 @@ package cfe_tb_pkg;
           for (int x = 0; x < side; x++) begin
             p = tile.pixel[c][r][x];
             raw[r][x] = p > limit;
+            if (p == FULL_SCALE)
+              result.clipped[c] = 1;
             if (r == 0 || r == SIDE - 1 || x == 0 || x == SIDE - 1) begin
               border_sum += p;
               deviation_sum += (p > mean) ? p - mean : mean - p;
@@ -364,6 +370,7 @@ package cfe_tb_pkg;
       result.record[0][23:16] = cfg.seq;
       result.record[0][27:24] = 4'(levels);
       result.record[0][43:28] = 16'(index);
+      result.record[0][63:60] = result.clipped;
       for (int c = 0; c < channels; c++) begin
         result.record[1 + 3*c] = '0;
         result.record[1 + 3*c][10:0] = 11'(result.area[c]);
