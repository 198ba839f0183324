`timescale 1ns/1ps

module cfe_tb;
  import cfe_tb_pkg::*;

  localparam int LEVELS = cfe_pkg::COOC_LEVELS;
  localparam int IMAGE_BEATS = 1024;
  localparam int IMAGE_LATENCY = 5;

  // ports

  logic         pix_clk = 0;
  logic         pix_rst_n = 0;
  logic         fab_clk = 0;
  logic         fab_rst_n = 0;
  logic         of_valid = 0;
  logic         of_first = 0;
  logic         of_last = 0;
  logic [15:0]  of_tag = '0;
  logic [95:0]  of_data = '0;
  wire          of_ready;
  wire          is_start;
  wire  [15:0]  is_tag;
  wire          is_valid;
  wire  [51:0]  is_data;
  wire          ev_valid;
  wire          ev_first;
  wire          ev_last;
  wire  [63:0]  ev_data;
  logic         ev_ready = 0;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  cfe dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .of_valid      (of_valid),
    .of_ready      (of_ready),
    .of_first      (of_first),
    .of_last       (of_last),
    .of_tag        (of_tag),
    .of_data       (of_data),
    .is_start      (is_start),
    .is_tag        (is_tag),
    .is_valid      (is_valid),
    .is_data       (is_data),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_first      (ev_first),
    .ev_last       (ev_last),
    .ev_data       (ev_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings

  string    test_name;
  int       seed;
  bit       verbose;
  real      pix_period;
  int       fab_ps;
  int       fab_phase_ps;
  realtime  pix_quarter;
  realtime  fab_drive;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", pix_period))
      pix_period = 12.5;
    if (!$value$plusargs("fab_ps=%d", fab_ps))
      fab_ps = 20000;
    if (!$value$plusargs("fab_phase_ps=%d", fab_phase_ps))
      fab_phase_ps = 3700;
    pix_quarter = pix_period / 4.0;
    fab_drive = fab_ps / 4000.0;
  end

  // clocks

  realtime  pix_rise_time = -1.0;
  longint   pix_edges = 0;
  realtime  fab_rise_time = -1.0;

  initial begin
    #0.001;
    forever begin
      #(pix_period / 2.0);
      pix_rise_time = $realtime;
      pix_edges += 1;
      pix_clk = 1;
      #(pix_period / 2.0);
      pix_clk = 0;
    end
  end

  initial begin
    #0.001;
    #(fab_phase_ps / 1000.0);
    forever begin
      fab_rise_time = $realtime;
      fab_clk = 1;
      #((fab_ps / 2) / 1000.0);
      fab_clk = 0;
      #((fab_ps - fab_ps / 2) / 1000.0);
    end
  end

  TileModel model = new;

  // errors and random numbers

  int       errors = 0;
  int       errors_shown = 40;
  bit [31:0] random_state = 32'h1234_5678;

  function automatic void fail(string message);
    errors += 1;
    if (errors <= errors_shown)
      $display("%0t ns ERROR %s", $realtime, message);
  endfunction

  function automatic bit [31:0] random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random() % limit);
  endfunction

  // fabric-side register mirror and the history of committed sets

  bit [31:0] staged [16];
  int        committed_seq;
  config_t   committed;
  config_t   history [$];
  realtime   history_time [$];
  bit        history_lost [$];
  int        delivered = -1;
  realtime   last_fab_reset = -1.0e9;
  realtime   reset_before = -1.0e9;

  // A fabric reset discards a restart request that has not reached the hold register. Before the next
  // fabric edge after its commit none can have, and once a snapshot of it was seen or it has settled it
  // has reached the pixel side. In between the outcome depends on the crossing, which the bench does not
  // model, so a test must keep restart commits out of that interval.
  function automatic void discard_restarts();
    realtime age;
    for (int i = delivered + 1; i < history.size(); i++) begin
      age = $realtime - history_time[i];
      if (!history[i].restart || history_lost[i] || age >= settle_of(history_time[i], reset_before))
        continue;
      if (age < fab_ps / 1000.0 - 1.0)
        history_lost[i] = 1;
      else
        fail($sformatf("fabric reset %0.1f ns after the restart commit of sequence %0d, which may or may not have reached the hold register",
                       age, history[i].seq));
    end
  endfunction

  function automatic void mirror_reset();
    if (history.size() > 0)
      discard_restarts();
    for (int i = 0; i < 16; i++)
      staged[i] = register_default(12'(4 * i));
    committed_seq = 0;
    committed = make_config(staged, 0, 0);
    history.push_back(committed);
    history_time.push_back($realtime);
    history_lost.push_back(0);
    reset_before = last_fab_reset;
  endfunction

  function automatic bit [31:0] lanes_of(bit [11:0] address, bit [2:0] size);
    bit [31:0] mask;
    int width;
    int first;
    width = 1 << size;
    first = int'(address[1:0]) & ~(width - 1);
    mask = '0;
    for (int lane = first; lane < first + width; lane++)
      mask[8*lane +: 8] = 8'hFF;
    return mask;
  endfunction

  function automatic void mirror_write(bit [11:0] address, bit [2:0] size, bit [31:0] data);
    bit [11:0] word;
    bit [31:0] lanes;
    word = address & 12'hFFC;
    lanes = lanes_of(address, size);
    if (is_staged(word)) begin
      staged[word >> 2] = ((staged[word >> 2] & ~lanes) | (data & lanes)) & register_fields(word);
    end else if (word == COMMIT && lanes[0] && data[0]) begin
      committed_seq = (committed_seq + 1) % 256;
      committed = make_config(staged, committed_seq, data[1]);
      history.push_back(committed);
      history_time.push_back($realtime);
      history_lost.push_back(0);
    end
  endfunction

  function automatic bit [31:0] mirror_read(bit [11:0] address);
    bit [11:0] word;
    word = address & 12'hFFC;
    if (word == ID)
      return 32'hCFE1_0000 | 32'(LEVELS << 4) | 32'(REVISION);
    return staged[word >> 2];
  endfunction

  // The settle time bounds how long a committed set may take to reach the pixel side. Near a fabric
  // reset it allows for the pixel side abandoning an unanswered request after 256 cycles.
  function automatic realtime settle_of(realtime at, realtime reset_at = last_fab_reset);
    realtime settle;
    settle = 1500.0;
    if (at < reset_at + 8000.0)
      settle = reset_at + 8000.0 - at;
    return settle;
  endfunction

  // Gives the index in the history of the set that a tile's copy holds, or -1.
  function automatic int find_config(bit [7:0] seq, realtime at, output config_t cfg);
    int chosen;
    int settled;
    chosen = -1;
    settled = -1;
    for (int i = 0; i < history.size(); i++) begin
      if (history_time[i] <= at) begin
        if (history[i].seq == seq)
          chosen = i;
        if (history_time[i] + settle_of(history_time[i]) <= at)
          settled = i;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("record carries sequence %0d, which no commit before its of_first (%0t ns) gave", seq, at));
      cfg = committed;
      return -1;
    end
    if (chosen < settled)
      fail($sformatf("tile at %0t ns uses sequence %0d although sequence %0d was committed at %0t ns",
                     at, seq, history[settled].seq, history_time[settled]));
    cfg = history[chosen];
    return chosen;
  endfunction

  // Every restart commit reloads the background at the first tile start whose copy holds that commit or
  // a later one, so a tile reloads when a restart commit lies after the newest set that an earlier tile
  // started with and up to its own. served is that newest set.
  int        served = -1;

  function automatic bit restart_due(int chosen);
    for (int i = served + 1; i <= chosen; i++)
      if (history[i].restart && !history_lost[i])
        return 1;
    return 0;
  endfunction

  // samples taken half a cycle before each rising edge

  logic        s_of_valid;
  logic        s_of_ready;
  logic        s_of_first;
  logic        s_of_last;
  logic [15:0] s_of_tag;
  logic [95:0] s_of_data;
  logic        s_is_start;
  logic [15:0] s_is_tag;
  logic        s_is_valid;
  logic [51:0] s_is_data;
  logic        s_ev_valid;
  logic        s_ev_ready;
  logic        s_ev_first;
  logic        s_ev_last;
  logic [63:0] s_ev_data;

  always @(negedge pix_clk) begin
    s_of_valid = of_valid;
    s_of_ready = of_ready;
    s_of_first = of_first;
    s_of_last = of_last;
    s_of_tag = of_tag;
    s_of_data = of_data;
    s_is_start = is_start;
    s_is_tag = is_tag;
    s_is_valid = is_valid;
    s_is_data = is_data;
    s_ev_valid = ev_valid;
    s_ev_ready = ev_ready;
    s_ev_first = ev_first;
    s_ev_last = ev_last;
    s_ev_data = ev_data;
  end

  // pixel reset tracking

  int       reset_edges = 0;
  int       since_release = 1000000;
  bit       long_reset = 0;
  int       pixel_resets = 0;
  bit       checks_on = 0;
  bit       lenient = 0;
  bit       record_port_clear = 0;

  // The snapshot request waits three edges of the reset synchronizer and 16 cycles, so req rises at the
  // 20th edge after the release at the earliest. The acknowledge then needs two fabric edges and the
  // acknowledge register (over 40 ns), two pixel synchronizer edges and the capture, and ingest raises
  // of_ready one edge later. of_ready is therefore low at the first 26 edges after the release.
  localparam int READY_QUIET_EDGES = 26;

  // once the threshold of a tile is formed, of_ready stays high until beat 511 is taken
  localparam int READY_HELD_FROM = 16;
  int       ready_quiet_edges = READY_QUIET_EDGES;

  // Handshake outputs may only change at a rising edge of pix_clk, also when the reset asserts.
  function automatic void check_edge(string name);
    if (checks_on && $realtime != pix_rise_time)
      fail($sformatf("%s changed at %0t ns, between pix_clk edges", name, $realtime));
  endfunction

  always @(of_ready) check_edge("of_ready");
  always @(is_valid) check_edge("is_valid");
  always @(is_start) check_edge("is_start");
  always @(ev_valid) check_edge("ev_valid");

  // object finder driver

  typedef struct {
    bit [95:0] data;
    bit        first;
    bit        last;
    bit [15:0] tag;
    int        gap;
  } beat_t;

  beat_t    of_queue [$];
  int       gap_left = 0;
  bit       gap_loaded = 0;
  int       of_offered = 0;

  // With a cadence the object finder can present a beat only in the cycles that end at an edge whose
  // number modulo the cadence is the phase, and presents one there when of_ready is high.
  int       cadence = 0;
  int       cadence_phase = 0;

  function automatic bit may_present();
    if (cadence == 0)
      return 1;
    return (pix_edges + 1) % cadence == cadence_phase && of_ready === 1'b1;
  endfunction

  initial begin
    forever begin
      @(posedge pix_clk);
      if (of_valid && s_of_ready && of_queue.size() > 0) begin
        void'(of_queue.pop_front());
        gap_loaded = 0;
      end
      #(pix_quarter);
      if (of_queue.size() > 0 && !gap_loaded) begin
        gap_left = of_queue[0].gap;
        gap_loaded = 1;
      end
      if (of_queue.size() > 0 && gap_left == 0 && may_present()) begin
        of_valid = 1;
        of_data = of_queue[0].data;
        of_first = of_queue[0].first;
        of_last = of_queue[0].last;
        of_tag = of_queue[0].tag;
      end else begin
        if (gap_left > 0)
          gap_left -= 1;
        of_valid = 0;
        of_data = {random(), random(), random()};
        of_first = random_state[3];
        of_last = random_state[7];
        of_tag = random_state[23:8];
      end
    end
  end

  function automatic void queue_tile(Tile tile, int gap_mode, int long_gap_at);
    beat_t beat;
    for (int n = 0; n < BEATS; n++) begin
      beat.data = model.tile_beat(tile, n);
      beat.first = n == 0;
      beat.last = n == BEATS - 1;
      beat.tag = (n == 0) ? tile.tag : 16'(random());
      beat.gap = 0;
      if (gap_mode == 1 && random_below(8) == 0)
        beat.gap = 1 + random_below(4);
      if (gap_mode == 2 && (n == 0 || n == 511) )
        beat.gap = 20 + random_below(40);
      if (n == long_gap_at)
        beat.gap = 1500;
      of_queue.push_back(beat);
    end
  endfunction

  function automatic Tile make_tile(int kind, int a, int b, bit [31:0] tile_seed, bit [15:0] tag);
    Tile tile;
    tile = new;
    model.generate_tile(tile, kind, a, b, tile_seed);
    tile.tag = tag;
    return tile;
  endfunction

  task automatic send_tile(int kind, int a, int b, bit [31:0] tile_seed, bit [15:0] tag, int gap_mode = 0);
    queue_tile(make_tile(kind, a, b, tile_seed, tag), gap_mode, -1);
  endtask

  // object finder monitor and framing

  Tile      accepted [$];
  Tile      open_tile;
  int       open_beats = 0;
  bit       tile_open = 0;
  bit       ready_reported = 0;
  int       tiles_accepted = 0;
  int       tiles_dropped = 0;
  int       landed_total = 0;
  longint   landed_edge = 0;
  realtime  first_times [$];

  function automatic void take_beat();
    if (s_of_first) begin
      if (tile_open)
        tiles_dropped += 1;
      ready_reported = 0;
      open_tile = new;
      open_tile.tag = s_of_tag;
      open_tile.first_time = $realtime;
      if (verbose)
        $display("%0t ns of_first of tag %h taken", $realtime, s_of_tag);
      first_times.push_back($realtime);
      open_beats = 0;
      tile_open = 1;
    end
    if (!tile_open)
      return;
    model.put_beat(open_tile, open_beats, s_of_data);
    open_beats += 1;
    if ((s_of_last && open_beats < BEATS) || (open_beats == BEATS && !s_of_last)) begin
      tiles_dropped += 1;
      tile_open = 0;
    end else if (open_beats == BEATS) begin
      landed_total += 1;
      landed_edge = pix_edges;
      accepted.push_back(open_tile);
      if (verbose)
        $display("%0t ns tile %h landed", $realtime, open_tile.tag);
      tiles_accepted += 1;
      tile_open = 0;
    end
  endfunction

  // image-store monitor

  typedef struct {
    longint     start_edge;
    bit [15:0]  tag;
  } stream_t;

  class Image;
    bit [15:0] tag;
    bit [51:0] beat [IMAGE_BEATS];
  endclass

  stream_t  streams [$];
  Image     image_open;
  int       image_beats = 0;
  Image     images [$];
  longint   start_edges [$];
  int       latencies [$];
  int       is_starts = 0;

  // The header reads the clipped flags from the accumulators without a copy, which holds only while
  // every header is on the port before the next pass's first pixel reaches the accumulators. That pixel
  // leaves on the image store one cycle later, so both ends of the interval are seen at the ports.
  int       headers_offered = 0;
  bit       header_held = 0;
  longint   header_edges [$];
  int       passes_imaged = 0;
  int       order_checked = 0;
  longint   order_margin = 1000000;

  // event-processor sink and scoreboard

  int       ev_mode = 0;
  int       ev_permille = 1000;
  int       ev_block_at = -1;
  int       ev_beats = 0;
  bit       record_open = 0;
  int       record_beat = 0;
  int       record_epoch = 0;
  int       records_started = 0;
  int       records_done = 0;
  bit       expect_valid = 0;
  bit [63:0] expected [RECORD_BEATS];
  bit       waiting = 0;
  bit [66:0] waiting_beat;
  Background background = new;
  int       checked_records = 0;

  // A pulse shorter than the specified minimum may or may not reset the pixel side. The bench keeps
  // its state from before the pulse and lets the next record index tell which happened.
  bit       index_lenient = 0;
  Background saved_background = new;
  int       saved_served;
  int       saved_started;
  int       saved_done;
  int       saved_accepted;
  int       saved_dropped;
  bit       short_reset_took = 0;

  // typed expectations and the Python vectors
  bit [63:0] file_records [$];
  bit       file_check = 0;
  int       file_index = 0;
  bit [15:0] typed_tag [$];
  bit [63:0] typed_beats [$];
  Result    last_result;

  // The workload vectors hold release 1.2 records, so the header flags of the workload tiles are typed
  // here from the Python model.
  localparam bit [3:0] WORKLOAD_FLAGS [10] = '{4'h0, 4'h0, 4'h1, 4'h0, 4'h0, 4'h0, 4'hE, 4'h0, 4'h0, 4'h0};
  localparam bit [3:0] WORKLOAD_EDGES [10] = '{4'hF, 4'hE, 4'hF, 4'hF, 4'h0, 4'h0, 4'h0, 4'h2, 4'hF, 4'h0};

  typedef struct {
    bit [15:0] tag;
    bit [3:0]  flags;
    int        channel;
    int        row;
    int        column;
    int        masked;
  } clip_t;

  clip_t    clip_expect [$];
  int       clip_checked = 0;

  typedef struct {
    bit [15:0] tag;
    bit [3:0]  flags;
  } edge_t;

  edge_t    edge_expect [$];
  int       edge_checked = 0;

  typedef struct {
    bit [15:0] tag;
    int        threshold;
    int        area;
  } reload_t;

  reload_t  reload_expect [$];
  int       reload_checked = 0;
  int       reload_area = -1;
  bit [15:0] received_tag;
  bit [63:0] received [RECORD_BEATS];

  // ev_data, ev_first and ev_last while ev_valid is low
  bit       offered_any = 0;
  bit [63:0] offered_data;
  bit [1:0] offered_marks;
  bit       marks_free = 0;
  longint   held_cycles = 0;

  // is_tag between starts, and edges of the last image-store beat and header for the reset sweeps
  bit       started_any = 0;
  bit [15:0] started_tag;
  int       starts_seen = 0;
  int       images_done = 0;
  longint   image_end_edge = 0;
  int       headers_seen = 0;
  longint   header_edge = 0;

  initial begin
    forever begin
      @(posedge pix_clk);
      #(pix_quarter);
      if (ev_block_at >= 0 && ev_beats == ev_block_at)
        ev_ready = 0;
      else if (ev_mode == 2)
        ev_ready = 0;
      else if (ev_mode == 1)
        ev_ready = random_below(1000) < ev_permille;
      else
        ev_ready = 1;
    end
  end

  function automatic void check_image(Tile tile, Result result);
    Image image;
    int mismatches;
    if (images.size() == 0) begin
      fail($sformatf("record of tag %h came before its image-store beats", tile.tag));
      return;
    end
    image = images.pop_front();
    if (image.tag != tile.tag)
      fail($sformatf("image-store tag %h, record tag %h", image.tag, tile.tag));
    mismatches = 0;
    for (int n = 0; n < IMAGE_BEATS; n++) begin
      if (image.beat[n] != model.image_beat(tile, result, n)) begin
        if (mismatches < 3)
          fail($sformatf("tag %h image-store beat %0d is %h, expected %h", tile.tag, n, image.beat[n],
                         model.image_beat(tile, result, n)));
        mismatches += 1;
      end
    end
    if (mismatches > 3)
      fail($sformatf("tag %h: %0d image-store beats differ", tile.tag, mismatches));
  endfunction

  function automatic void take_header(bit [63:0] header);
    Tile tile;
    config_t cfg;
    Result result;
    int index;
    int chosen;
    bit reload;
    expect_valid = 0;
    if (accepted.size() == 0) begin
      fail($sformatf("record %h with no accepted tile", header));
      return;
    end
    tile = accepted.pop_front();
    if (verbose)
      $display("%0t ns record header %h", $realtime, header);
    chosen = find_config(header[23:16], tile.first_time, cfg);
    if (index_lenient) begin
      short_reset_took = header[43:28] == 0;
      if (!short_reset_took) begin
        background.mean = saved_background.mean;
        background.dev = saved_background.dev;
        background.loaded = saved_background.loaded;
        served = saved_served;
        records_started = saved_started;
        records_done = saved_done;
        tiles_accepted += saved_accepted;
        tiles_dropped = saved_dropped;
      end
      $display("%0t ns short pixel reset %0s", $realtime, short_reset_took ? "reset the pixel side" : "was not seen");
      index_lenient = 0;
    end
    index = records_started;
    reload = restart_due(chosen);
    if (chosen > served)
      served = chosen;
    result = model.process_tile(tile, cfg, background, reload, LEVELS, index);
    last_result = result;
    expected = result.record;
    expect_valid = 1;
    check_image(tile, result);
    checked_records += 1;
    if (file_check) begin
      for (int i = 0; i < RECORD_BEATS; i++) begin
        bit [63:0] vector;
        vector = file_index * RECORD_BEATS + i < file_records.size() ? file_records[file_index * RECORD_BEATS + i] : '1;
        if (i == 0 && file_index < 10) begin
          vector[63:60] = WORKLOAD_FLAGS[file_index];
          vector[59:56] = WORKLOAD_EDGES[file_index];
        end
        if (vector != expected[i])
          fail($sformatf("bench model and Python vectors differ at record %0d beat %0d", file_index, i));
      end
      file_index += 1;
    end
    if (clip_expect.size() > 0 && clip_expect[0].tag == tile.tag) begin
      if (header[63:60] !== clip_expect[0].flags || result.clipped != clip_expect[0].flags)
        fail($sformatf("tag %h: clipped flags %b in the header and %b in the bench model, the tile has %b", tile.tag,
                       header[63:60], result.clipped, clip_expect[0].flags));
      if (clip_expect[0].masked >= 0 &&
          result.dilated[clip_expect[0].channel][clip_expect[0].row][clip_expect[0].column] != clip_expect[0].masked[0])
        fail($sformatf("tag %h: the clipped pixel of channel %0d is not %0s as the test intends", tile.tag,
                       clip_expect[0].channel, clip_expect[0].masked ? "masked" : "unmasked"));
      clip_checked += 1;
      void'(clip_expect.pop_front());
    end
    if (edge_expect.size() > 0 && edge_expect[0].tag == tile.tag) begin
      if (header[59:56] !== edge_expect[0].flags || result.edge_flags != edge_expect[0].flags)
        fail($sformatf("tag %h: edge flags %b in the header and %b in the bench model, the tile has %b", tile.tag,
                       header[59:56], result.edge_flags, edge_expect[0].flags));
      edge_checked += 1;
      void'(edge_expect.pop_front());
    end
    if (reload_expect.size() > 0 && reload_expect[0].tag == tile.tag) begin
      for (int c = 0; c < CHANNELS; c++)
        if (result.threshold[c] != reload_expect[0].threshold || result.area[c] != reload_expect[0].area)
          fail($sformatf("tag %h channel %0d: threshold %0d and area %0d in the bench model, expected %0d and %0d",
                         tile.tag, c, result.threshold[c], result.area[c], reload_expect[0].threshold,
                         reload_expect[0].area));
      reload_area = reload_expect[0].area;
      reload_checked += 1;
      void'(reload_expect.pop_front());
    end else begin
      reload_area = -1;
    end
    received_tag = tile.tag;
    if (typed_tag.size() > 0 && typed_tag[0] == tile.tag) begin
      for (int i = 1; i < RECORD_BEATS; i++)
        if (typed_beats[i] != expected[i])
          fail($sformatf("tag %h beat %0d: bench model gives %h, the typed value is %h", tile.tag, i, expected[i],
                         typed_beats[i]));
      void'(typed_tag.pop_front());
      for (int i = 0; i < RECORD_BEATS; i++)
        void'(typed_beats.pop_front());
    end
  endfunction

  function automatic void take_record_beat();
    if (s_ev_first) begin
      if (record_open && record_epoch == pixel_resets)
        fail($sformatf("ev_first at beat %0d of a record", record_beat));
      else if (record_open)
        $display("%0t ns record of tag %h cut by the pixel reset after %0d beats, dropped", $realtime, expected[0][15:0],
                 record_beat);
      record_open = 1;
      record_beat = 0;
      record_epoch = pixel_resets;
      take_header(s_ev_data);
      records_started += 1;
    end else if (!record_open) begin
      fail("record beat without ev_first");
      return;
    end
    if (record_beat > 0 && s_ev_data[63:60] !== 4'h0)
      fail($sformatf("record beat %0d carries %b in bits 63:60", record_beat, s_ev_data[63:60]));
    if (record_beat == 0 && s_ev_data[55:44] !== 12'h0)
      fail($sformatf("header carries %h in bits 55:44", s_ev_data[55:44]));
    if (record_beat < RECORD_BEATS)
      received[record_beat] = s_ev_data;
    if (reload_area >= 0 && record_beat % 3 == 1 && s_ev_data[10:0] !== 11'(reload_area))
      fail($sformatf("tag %h channel %0d: area %0d in the record, expected %0d", expected[0][15:0], record_beat / 3,
                     s_ev_data[10:0], reload_area));
    if (expect_valid && s_ev_data !== expected[record_beat])
      fail($sformatf("tag %h record beat %0d is %h, expected %h", expected[0][15:0], record_beat, s_ev_data,
                     expected[record_beat]));
    if (record_beat == RECORD_BEATS - 1) begin
      if (!s_ev_last)
        fail("beat 12 of a record without ev_last");
      record_open = 0;
      records_done += 1;
    end else if (s_ev_last) begin
      fail($sformatf("ev_last at beat %0d", record_beat));
      record_open = 0;
    end
    record_beat += 1;
  endfunction

  // per-edge monitors

  always @(posedge pix_clk) begin
    if (!pix_rst_n)
      reset_edges += 1;
    else if (since_release < 1000000)
      since_release += 1;

    // outputs quiet from the third edge of a reset, and no beat taken soon after it
    if (!pix_rst_n && reset_edges >= 4) begin
      if (s_of_ready !== 1'b0 || s_is_valid !== 1'b0 || s_is_start !== 1'b0 || s_ev_valid !== 1'b0)
        fail($sformatf("handshake outputs not low at edge %0d of a pixel reset", reset_edges));
      if (reset_edges == 4 && !checks_on)
        checks_on = 1;
    end
    if (pix_rst_n && long_reset && since_release <= ready_quiet_edges && s_of_ready !== 1'b0)
      fail($sformatf("of_ready high %0d cycles after the pixel reset, before a snapshot could arrive", since_release));

    // ev_first and ev_last low from the fourth edge of a pixel reset to the first beat after it
    if (!pix_rst_n && reset_edges >= 4)
      record_port_clear = 1;
    if (record_port_clear) begin
      if (s_ev_valid === 1'b1)
        record_port_clear = 0;
      else if (s_ev_first !== 1'b0 || s_ev_last !== 1'b0)
        fail($sformatf("ev_first %b and ev_last %b after the pixel reset, before the first beat of a record",
                       s_ev_first, s_ev_last));
    end

    if (checks_on) begin
      // object finder
      if (pix_rst_n && reset_edges == 0 && tile_open && open_beats >= READY_HELD_FROM && open_beats < BEATS &&
          s_of_ready !== 1'b1 && !ready_reported) begin
        fail($sformatf("of_ready low after beat %0d of tag %h was taken", open_beats - 1, open_tile.tag));
        ready_reported = 1;
      end
      if (s_of_valid && s_of_ready === 1'b1)
        take_beat();

      // image store, is_tag held until the next is_start through pixel resets too
      if (s_is_start === 1'b1) begin
        stream_t stream;
        stream.start_edge = pix_edges;
        stream.tag = s_is_tag;
        started_tag = s_is_tag;
        started_any = 1;
        starts_seen += 1;
        if (verbose)
          $display("%0t ns is_start of tag %h", $realtime, s_is_tag);
        streams.push_back(stream);
        start_edges.push_back(pix_edges);
        is_starts += 1;
        if (pix_rst_n && is_starts > records_done + 2)
          fail($sformatf("pass %0d started while %0d records were not yet taken", is_starts, is_starts - 1 - records_done));
      end else if (started_any && s_is_tag !== started_tag) begin
        fail($sformatf("is_tag changed to %h without is_start, the tag of the last is_start was %h", s_is_tag,
                       started_tag));
        started_tag = s_is_tag;
      end
      if (s_is_valid === 1'b1) begin
        if (streams.size() == 0 || pix_edges != streams[0].start_edge + IMAGE_LATENCY + image_beats) begin
          if (pix_rst_n)
            fail("is_valid outside the slot booked by is_start");
        end else begin
          if (image_beats == 0) begin
            if (passes_imaged > 0 && headers_offered < passes_imaged) begin
              fail($sformatf("pass of tag %h reaches the accumulators before the header of the record before it",
                             streams[0].tag));
            end else if (passes_imaged > 0) begin
              order_checked += 1;
              if (pix_edges - header_edges[passes_imaged - 1] < order_margin)
                order_margin = pix_edges - header_edges[passes_imaged - 1];
            end
            passes_imaged += 1;
            image_open = new;
            image_open.tag = streams[0].tag;
            latencies.push_back(int'(pix_edges - streams[0].start_edge));
          end
          image_open.beat[image_beats] = s_is_data;
          image_beats += 1;
          if (image_beats == IMAGE_BEATS) begin
            images_done += 1;
            image_end_edge = pix_edges;
            images.push_back(image_open);
            void'(streams.pop_front());
            image_beats = 0;
          end
        end
      end else begin
        if (s_is_data !== '0 && pix_rst_n)
          fail($sformatf("is_data %h while is_valid is low", s_is_data));
        if (pix_rst_n && streams.size() > 0 && pix_edges >= streams[0].start_edge + IMAGE_LATENCY)
          fail($sformatf("image-store beat %0d of tag %h missing", image_beats, streams[0].tag));
      end

      // event processor
      if (waiting && pix_rst_n && reset_edges == 0) begin
        if (s_ev_valid !== 1'b1 || {s_ev_first, s_ev_last, s_ev_data} !== waiting_beat)
          fail("record beat changed or withdrawn while it waited for ev_ready");
      end
      if (s_ev_valid === 1'b1 && s_ev_first === 1'b1 && !header_held) begin
        headers_offered += 1;
        headers_seen += 1;
        header_edge = pix_edges;
        header_edges.push_back(pix_edges);
      end
      header_held = s_ev_valid === 1'b1 && s_ev_first === 1'b1 && !s_ev_ready;

      // ev_data keeps the last beat offered while ev_valid is low, through pixel resets too, and
      // ev_first and ev_last keep theirs until a pixel reset
      if (s_ev_valid === 1'b1) begin
        offered_data = s_ev_data;
        offered_marks = {s_ev_first, s_ev_last};
        offered_any = 1;
        if (pix_rst_n && since_release > 3)
          marks_free = 0;
      end else if (offered_any) begin
        held_cycles += 1;
        if (s_ev_data !== offered_data) begin
          fail($sformatf("ev_data changed to %h with ev_valid low, the last beat offered was %h", s_ev_data,
                         offered_data));
          offered_data = s_ev_data;
        end
        if (!marks_free && {s_ev_first, s_ev_last} !== offered_marks) begin
          fail($sformatf("ev_first %b and ev_last %b with ev_valid low, the last beat offered had %b and %b",
                         s_ev_first, s_ev_last, offered_marks[1], offered_marks[0]));
          marks_free = 1;
        end
      end
      waiting = s_ev_valid === 1'b1 && !s_ev_ready;
      waiting_beat = {s_ev_first, s_ev_last, s_ev_data};
      if (s_ev_valid === 1'b1 && s_ev_ready) begin
        ev_beats += 1;
        take_record_beat();
      end
    end
  end

  // The release of a pixel reset clears what the bench expects and starts the count of quiet cycles.
  always @(negedge pix_rst_n) begin
    reset_edges = 0;
    marks_free = 1;
    if (verbose)
      $display("%0t ns pix_rst_n falls", $realtime);
  end

  always @(posedge pix_rst_n) begin
    if (verbose)
      $display("%0t ns pix_rst_n rises after %0d edges", $realtime, reset_edges);
    long_reset = reset_edges >= 4;
    since_release = 0;
    pixel_resets += 1;
    accepted.delete();
    tile_open = 0;
    streams.delete();
    images.delete();
    image_beats = 0;
    records_started = 0;
    records_done = 0;
    is_starts = 0;
    headers_offered = 0;
    header_held = 0;
    header_edges.delete();
    passes_imaged = 0;
    expect_valid = 0;
    waiting = 0;
    tiles_accepted = 0;
    tiles_dropped = 0;
    background.loaded = 0;
    reset_edges = 0;
  end

  // AHB-Lite master

  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        other_wait;
  } xfer_t;

  typedef struct {
    bit [31:0] rdata;
    bit        error;
    int        waits;
  } reply_t;

  xfer_t    ahb_in [$];
  reply_t   ahb_out [$];
  bit       reset_cuts_ahb = 0;
  bit       data_ours = 0;
  logic     other_ready = 1;
  logic        s_hreadyout;
  logic        s_hresp;
  logic [31:0] s_hrdata;

  assign ahb_hready = data_ours ? ahb_hreadyout : other_ready;

  always @(negedge fab_clk) begin
    s_hreadyout = ahb_hreadyout;
    s_hresp = ahb_hresp;
    s_hrdata = ahb_hrdata;
  end

  function automatic xfer_t xfer(bit write, bit [11:0] address, bit [31:0] data = 0, bit [2:0] size = 2);
    xfer_t x;
    x.sel = 1;
    x.trans = 2'b10;
    x.write = write;
    x.addr = address;
    x.size = size;
    x.wdata = data;
    x.other_wait = 0;
    return x;
  endfunction

  function automatic void finish_transfer(xfer_t x, reply_t reply, bit error_first);
    bit active;
    bit mapped;
    bit [31:0] lanes;
    active = x.sel && x.trans[1];
    mapped = is_mapped(x.addr, x.size);
    if (!x.sel)
      return;
    if (active && !mapped) begin
      if (!reply.error || !error_first || reply.waits != 1)
        fail($sformatf("transfer to %h size %0d: no two-cycle ERROR (error %0d, waits %0d)", x.addr, x.size,
                       reply.error, reply.waits));
      if (!x.write && reply.rdata != 0)
        fail($sformatf("read of unmapped %h returned %h", x.addr, reply.rdata));
      return;
    end
    if (reply.error || reply.waits != 0)
      fail($sformatf("transfer %s %h (trans %0d): error %0d after %0d wait states", x.write ? "write" : "read",
                     x.addr, x.trans, reply.error, reply.waits));
    if (!active)
      return;
    if (x.write) begin
      mirror_write(x.addr, x.size, x.wdata);
    end else begin
      lanes = lanes_of(x.addr, x.size);
      if ((x.addr & 12'hFFC) == ID || is_staged(x.addr & 12'hFFC))
        if ((reply.rdata & lanes) != (mirror_read(x.addr) & lanes))
          fail($sformatf("read of %h returned %h, expected %h", x.addr, reply.rdata & lanes,
                         mirror_read(x.addr) & lanes));
      if ((x.addr & 12'hFFC) == COMMIT && (reply.rdata & lanes & ~32'h3) != 0)
        fail($sformatf("read of COMMIT returned %h in bits that it does not name", reply.rdata));
      if ((x.addr & 12'hFFC) == STATUS && x.size == 2 && !reply.rdata[17] && reply.rdata[15:8] != 0)
        fail($sformatf("STATUS %h gives a snapshot sequence while the pixel side holds none", reply.rdata));
    end
  endfunction

  // One process runs the transfers of ahb_in back to back and fills ahb_out. With ahb_now set the
  // first address phase is driven at once, else a quarter period after the next rising edge.
  bit       ahb_go = 0;
  bit       ahb_now = 0;

  task automatic ahb_run(bit now = 0);
    ahb_now = now;
    ahb_go = 1;
    wait (!ahb_go);
  endtask

  initial begin
    forever begin
      wait (ahb_go);
      ahb_execute();
      ahb_go = 0;
    end
  end

  task automatic ahb_execute();
    int next;
    bit data_valid;
    xfer_t data_phase;
    int other_left;
    int waits;
    bit error_first;
    bit ready;
    reply_t reply;
    next = 0;
    data_valid = 0;
    other_left = 0;
    waits = 0;
    error_first = 0;
    ahb_out.delete();
    if (!ahb_now) begin
      @(posedge fab_clk);
      #(fab_drive);
    end
    if (verbose)
      foreach (ahb_in[i])
        $display("%0t ns AHB %s %h %h", $realtime, ahb_in[i].write ? "write" : "read", ahb_in[i].addr, ahb_in[i].wdata);
    forever begin
      if (next < ahb_in.size()) begin
        ahb_hsel = ahb_in[next].sel;
        ahb_htrans = ahb_in[next].trans;
        ahb_hwrite = ahb_in[next].write;
        ahb_haddr = ahb_in[next].addr;
        ahb_hsize = ahb_in[next].size;
      end else begin
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_hwrite = random_state[0];
        ahb_haddr = 12'(random());
        ahb_hsize = 3'b010;
      end
      ahb_hwdata = (data_valid && data_phase.write) ? data_phase.wdata : random();
      data_ours = data_valid && data_phase.sel;
      other_ready = !(data_valid && !data_phase.sel && data_phase.trans[1] && other_left > 0);
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        if (!reset_cuts_ahb)
          fail("fabric reset during an AHB sequence of the bench");
        break;
      end
      ready = data_ours ? s_hreadyout : other_ready;
      if (data_ours) begin
        if (s_hreadyout === 1'b0 && s_hresp !== 1'b1)
          fail($sformatf("wait state on %h without ERROR", data_phase.addr));
        if (s_hreadyout === 1'b0)
          error_first = 1;
      end else if (s_hreadyout !== 1'b1 || s_hresp !== 1'b0) begin
        fail("ahb_hreadyout low or ahb_hresp high with no data phase of this slave");
      end
      if (ready === 1'b1) begin
        if (data_valid) begin
          reply.rdata = s_hrdata;
          reply.error = s_hresp === 1'b1 && data_ours;
          reply.waits = waits;
          finish_transfer(data_phase, reply, error_first);
          ahb_out.push_back(reply);
        end
        data_valid = 0;
        if (next < ahb_in.size()) begin
          data_phase = ahb_in[next];
          data_valid = 1;
          other_left = data_phase.other_wait;
          next += 1;
        end
        waits = 0;
        error_first = 0;
      end else begin
        waits += 1;
        if (!data_ours && other_left > 0)
          other_left -= 1;
        if (waits > 8) begin
          fail($sformatf("AHB transfer to %h stalled", data_phase.addr));
          break;
        end
      end
      if (!data_valid && next >= ahb_in.size())
        break;
      #(fab_drive);
    end
    #(fab_drive);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    data_ours = 0;
    other_ready = 1;
    ahb_in.delete();
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [2:0] size = 2);
    ahb_in.push_back(xfer(1, address, data, size));
    ahb_run();
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    ahb_in.push_back(xfer(0, address));
    ahb_run();
    data = ahb_out[0].rdata;
  endtask

  task automatic commit_now(bit restart = 0);
    reg_write(COMMIT, restart ? 32'h3 : 32'h1);
  endtask

  task automatic write_config(config_t cfg);
    reg_write(CTRL, 32'(cfg.bg_shift));
    reg_write(K, cfg.k);
    for (int c = 0; c < CHANNELS; c++)
      reg_write(BG0 + 12'(4 * c), {4'h0, cfg.dev[c], 4'h0, cfg.mean[c]});
    reg_write(SPOT01, {4'h0, cfg.spot[1], 4'h0, cfg.spot[0]});
    reg_write(SPOT23, {4'h0, cfg.spot[3], 4'h0, cfg.spot[2]});
    for (int c = 0; c < CHANNELS; c++)
      reg_write(QUANT0 + 12'(4 * c), {12'h0, cfg.shift[c], 4'h0, cfg.offset[c]});
  endtask

  function automatic config_t random_config();
    config_t cfg;
    cfg = '0;
    cfg.bg_shift = 3'(random_below(5));
    for (int c = 0; c < CHANNELS; c++) begin
      cfg.k[c] = 8'(8 + random_below(80));
      cfg.mean[c] = 12'(100 + random_below(400));
      cfg.dev[c] = 12'(10 + random_below(80));
      cfg.spot[c] = 12'(600 + random_below(2400));
      cfg.offset[c] = 12'(random_below(300));
      cfg.shift[c] = 4'(7 + random_below(3));
    end
    return cfg;
  endfunction

  // waits

  task automatic pix_cycles(int n);
    repeat (n) @(posedge pix_clk);
  endtask

  task automatic fab_cycles(int n);
    repeat (n) @(posedge fab_clk);
  endtask

  task automatic wait_snapshot(int limit_ns = 12000);
    bit [31:0] status;
    realtime begun;
    begun = $realtime;
    forever begin
      reg_read(STATUS, status);
      if (status[7:0] != 8'(committed_seq))
        fail($sformatf("STATUS committed sequence %0d, expected %0d", status[7:0], committed_seq));
      if (status[15:8] == 8'(committed_seq) && status[17] && !status[16]) begin
        delivered = history.size() - 1;
        break;
      end
      if ($realtime - begun > limit_ns) begin
        fail($sformatf("no snapshot of sequence %0d within %0d ns (STATUS %h)", committed_seq, limit_ns, status));
        break;
      end
      fab_cycles(8);
    end
  endtask

  // a record cut by a pixel reset is never resumed
  function automatic bit record_waits();
    return record_open && record_epoch == pixel_resets;
  endfunction

  task automatic wait_quiet(int limit_cycles = 30000);
    int waited;
    waited = 0;
    while ((of_queue.size() > 0 || accepted.size() > 0 || record_waits() || streams.size() > 0 || images.size() > 0)
           && waited < limit_cycles) begin
      pix_cycles(16);
      waited += 16;
    end
    if (waited >= limit_cycles)
      fail($sformatf("no progress: %0d beats queued, %0d tiles without record, record open %0d, %0d streams",
                     of_queue.size(), accepted.size(), record_open, streams.size()));
    pix_cycles(8);
  endtask

  task automatic check_counters();
    bit [31:0] value;
    fab_cycles(12);
    reg_read(TILES, value);
    if (value != {16'(records_done), 16'(tiles_accepted)})
      fail($sformatf("TILES %h, expected records %0d and tiles %0d", value, records_done, tiles_accepted));
    reg_read(DROPS, value);
    if (value != 32'(tiles_dropped))
      fail($sformatf("DROPS %0d, expected %0d", value, tiles_dropped));
    reg_read(STATUS, value);
    if (value != {14'h0, 2'b10, 8'(committed_seq), 8'(committed_seq)})
      fail($sformatf("STATUS %h with sequence %0d committed", value, committed_seq));
  endtask

  // Called in the first fabric cycle after a release. The fabric side requests status 16 of its cycles
  // after its reset, so the transfers of the first 20 cycles read zero in the fields from the pixel side.
  task automatic check_status_held();
    bit [11:0] address [20];
    bit [31:0] fields;
    for (int i = 0; i < 20; i++) begin
      address[i] = i % 3 == 0 ? STATUS : (i % 3 == 1 ? TILES : DROPS);
      ahb_in.push_back(xfer(0, address[i]));
    end
    ahb_run(1);
    for (int i = 0; i < 20; i++) begin
      fields = address[i] == STATUS ? 32'h0002_FF00 : 32'hFFFF_FFFF;
      if ((ahb_out[i].rdata & fields) != 0)
        fail($sformatf("read %0d after the fabric reset: %h of %h, expected zero from the pixel side", i,
                       ahb_out[i].rdata, address[i]));
    end
  endtask

  // resets

  task automatic fabric_reset(int cycles = 3);
    fab_rst_n = 0;
    last_fab_reset = $realtime;
    mirror_reset();
    fab_cycles(cycles);
    #1;
    fab_rst_n = 1;
  endtask

  // Asserts pix_rst_n at a point inside the cycle and holds it for the given number of cycles.
  task automatic pixel_reset(int cycles, real phase = 0.37);
    @(posedge pix_clk);
    #(pix_period * phase);
    pix_rst_n = 0;
    pix_cycles(cycles);
    #(pix_period * 0.8);
    pix_rst_n = 1;
  endtask

  task automatic start_up();
    pix_rst_n = 0;
    fab_rst_n = 0;
    mirror_reset();
    fab_cycles(4);
    #1;
    fab_rst_n = 1;
    pix_cycles(6);
    #(pix_period * 0.3);
    pix_rst_n = 1;
    wait_snapshot();
  endtask

  task automatic wait_header_offered();
    int waited;
    waited = 0;
    while (!(s_ev_valid === 1'b1 && ev_beats == ev_block_at) && waited < 20000) begin
      @(posedge pix_clk);
      waited += 1;
    end
    if (waited >= 20000)
      fail("record beat never offered");
  endtask

  // tests

  task automatic test_workload();
    bit [63:0] vectors [0:1023];
    int writes;
    int tiles;
    int at;
    int section;
    int interval;
    int longest;
    $readmemh("tests/cases/workload.hex", vectors);
    if (vectors[0] != 64'hCFE0_0000_0000_0001)
      fail("tests/cases/workload.hex is missing or of another format");
    writes = int'(vectors[1]);
    at = 2;
    for (int i = 0; i < writes; i++) begin
      reg_write(vectors[at][43:32], vectors[at][31:0]);
      at += 1;
    end
    commit_now();
    wait_snapshot();
    tiles = int'(vectors[at]);
    at += 1;
    section = at + 2 * tiles;
    for (int level = 6; level < LEVELS; level++)
      section += 1 + RECORD_BEATS * tiles;
    if (vectors[section] != 64'(LEVELS))
      fail($sformatf("the vectors have no section for COOC_LEVELS %0d", LEVELS));
    for (int i = 0; i < RECORD_BEATS * tiles; i++)
      file_records.push_back(vectors[section + 1 + i]);
    file_check = 1;
    for (int i = 0; i < tiles; i++) begin
      send_tile(int'(vectors[at][39:32]), int'(vectors[at][27:16]), int'(vectors[at][11:0]), vectors[at + 1][31:0],
                vectors[at][55:40]);
      at += 2;
    end
    wait_quiet();
    if (file_index != tiles)
      fail($sformatf("%0d of %0d workload records checked against the vectors", file_index, tiles));
    if (start_edges.size() != tiles)
      fail($sformatf("%0d passes for %0d tiles", start_edges.size(), tiles));
    longest = 0;
    for (int i = 3; i < start_edges.size(); i++) begin
      interval = int'(start_edges[i] - start_edges[i - 1]);
      if (interval > longest)
        longest = interval;
    end
    $display("FIGURE tile_cycles %0d", longest);
    if (longest > 1100 || longest == 0)
      fail($sformatf("steady-state tile takes %0d cycles, more than 1,100", longest));
    longest = 0;
    foreach (latencies[i])
      if (latencies[i] > longest)
        longest = latencies[i];
    $display("FIGURE pass_latency %0d", longest);
    check_counters();
  endtask

  task automatic test_stalls();
    config_t cfg;
    cfg = random_config();
    write_config(cfg);
    commit_now();
    wait_snapshot();

    // gaps in the object finder stream and a random event processor
    ev_mode = 1;
    ev_permille = 600;
    send_tile(CELL, 150, 1200, 32'h51, 16'h2001, 1);
    send_tile(CELL, 200, 2200, 32'h52, 16'h2002, 2);
    queue_tile(make_tile(NOISE, 0, 0, 32'h53, 16'h2003), 1, 300);
    send_tile(CELL, 120, 900, 32'h54, 16'h2004, 1);
    wait_quiet();

    // event processor stalled at a tile boundary, two passes and both banks filled
    ev_mode = 2;
    for (int i = 0; i < 6; i++)
      send_tile(CELL, 100 + 20 * i, 1500, 32'h60 + i, 16'h2010 + 16'(i));
    pix_cycles(6000);
    if (is_starts != records_done + 2)
      fail($sformatf("%0d passes started with the event processor stalled, expected %0d", is_starts - records_done, 2));
    if (tiles_accepted != records_done + 4)
      fail($sformatf("%0d tiles landed with the event processor stalled, expected 4", tiles_accepted - records_done));
    if (s_ev_valid !== 1'b1 || s_ev_first !== 1'b1)
      fail("no record offered while the event processor stalls");
    ev_mode = 1;
    ev_permille = 300;
    wait_quiet();

    // event processor stalls inside records
    ev_mode = 1;
    ev_permille = 150;
    for (int i = 0; i < 3; i++)
      send_tile(CELL, 180, 2000 + 300 * i, 32'h70 + i, 16'h2020 + 16'(i));
    wait_quiet(40000);
    ev_mode = 0;
    check_counters();
  endtask

  task automatic test_config();
    config_t cfg;
    config_t first;
    bit [31:0] value;
    int first_seq;
    int offsets [8] = '{0, 3, 200, 511, 530, 700, 1030, 1075};
    int tiles_before;

    // commits at several points in a tile's life
    first = random_config();
    write_config(first);
    commit_now();
    wait_snapshot();
    tiles_before = first_times.size();
    for (int i = 0; i < 8; i++)
      send_tile(CELL, 120 + 15 * i, 1000 + 250 * i, 32'h400 + i, 16'h3000 + 16'(i));
    for (int i = 0; i < 8; i++) begin
      while (first_times.size() <= tiles_before + i)
        @(posedge pix_clk);
      pix_cycles(offsets[i]);
      cfg = random_config();
      write_config(cfg);
      commit_now();
    end
    wait_quiet();

    // a configuration spread over registers, with the second half delayed by a microsecond
    write_config(first);
    commit_now();
    wait_snapshot();
    first_seq = committed_seq;
    tiles_before = first_times.size();
    for (int i = 0; i < 4; i++)
      send_tile(CELL, 150, 1800, 32'h500 + i, 16'h3100 + 16'(i));
    cfg = random_config();
    while (first_times.size() == tiles_before)
      @(posedge pix_clk);
    reg_write(K, cfg.k);
    reg_write(SPOT01, {4'h0, cfg.spot[1], 4'h0, cfg.spot[0]});
    #1000;
    reg_read(STATUS, value);
    if (value[16] || value[7:0] != 8'(first_seq))
      fail($sformatf("staged writes changed STATUS to %h", value));
    #1000;
    reg_write(SPOT23, {4'h0, cfg.spot[3], 4'h0, cfg.spot[2]});
    for (int c = 0; c < CHANNELS; c++)
      reg_write(QUANT0 + 12'(4 * c), {12'h0, cfg.shift[c], 4'h0, cfg.offset[c]});
    commit_now();
    wait_quiet();

    // two commits in close transfers, the pixel side ends on the later set
    cfg = random_config();
    write_config(cfg);
    ahb_in.push_back(xfer(1, COMMIT, 32'h1));
    ahb_in.push_back(xfer(1, K, 32'h2020_2020));
    ahb_in.push_back(xfer(1, COMMIT, 32'h1));
    ahb_run();
    wait_snapshot();
    send_tile(CELL, 140, 1500, 32'h600, 16'h3200);
    wait_quiet();
    check_counters();

    test_cut_acknowledge();
    send_tile(CELL, 140, 1500, 32'h601, 16'h3201);
    wait_quiet();
    check_counters();
  endtask

  task automatic test_resets();
    config_t cfg;
    bit [31:0] value;
    realtime wait_until;
    cfg = random_config();
    cfg.mean = {12'd900, 12'd700, 12'd500, 12'd300};
    cfg.dev = {12'd40, 12'd30, 12'd20, 12'd10};
    write_config(cfg);
    commit_now();
    commit_now();
    wait_snapshot();
    send_tile(CELL, 150, 2000, 32'h900, 16'h4000);
    send_tile(CELL, 150, 2000, 32'h901, 16'h4001);
    wait_quiet();

    // reset while a tile lands after an even number of commits, next tile offered at once
    send_tile(CELL, 150, 2000, 32'h902, 16'h4002);
    pix_cycles(300);
    pixel_reset(5, 0.21);
    send_tile(CELL, 150, 2000, 32'h903, 16'h4003);
    wait_quiet();
    check_counters();

    // after an odd number of commits, reset while the pass runs
    commit_now();
    wait_snapshot();
    send_tile(CELL, 150, 2000, 32'h904, 16'h4004);
    send_tile(CELL, 150, 2000, 32'h905, 16'h4005);
    while (streams.size() == 0)
      @(posedge pix_clk);
    pix_cycles(400);
    pixel_reset(7, 0.66);
    send_tile(CELL, 150, 2000, 32'h906, 16'h4006);
    wait_quiet();
    reg_read(K, value);

    // reset at every beat position of a record, and just after the last
    for (int beat = 0; beat <= RECORD_BEATS; beat++) begin
      ev_block_at = ev_beats + beat;
      send_tile(beat % 2 ? NOISE : CELL, 150, 1800, 32'hA00 + beat, 16'h4100 + 16'(beat));
      if (beat < RECORD_BEATS) begin
        wait_header_offered();
        pix_cycles(beat % 3);
      end else begin
        while (records_done == 0)
          @(posedge pix_clk);
      end
      pixel_reset(4 + beat % 4, 0.1 + 0.06 * beat);
      ev_block_at = -1;
      if (beat == RECORD_BEATS)
        send_tile(CELL, 150, 1800, 32'hA20, 16'h4120);
    end
    send_tile(CELL, 150, 1800, 32'hA21, 16'h4121);
    wait_quiet();
    check_counters();

    // Pixel resets right after a commit, over the phase of the two clocks. The first four are 3 ns
    // pulses, below the specified minimum, which may or may not reset the pixel side, so the tile
    // waits out three edges. The last four hold the reset for the minimum of four cycles.
    for (int i = 0; i < 8; i++) begin
      reg_write(K, 32'h1818_1818 + 32'(i));
      commit_now();
      fab_cycles(i % 4 * 3);
      reg_write(K, 32'h2828_2828 + 32'(i));
      commit_now(1);
      if (i < 4) begin
        saved_background.mean = background.mean;
        saved_background.dev = background.dev;
        saved_background.loaded = background.loaded;
        saved_served = served;
        saved_started = records_started;
        saved_done = records_done;
        saved_accepted = tiles_accepted;
        saved_dropped = tiles_dropped;
        index_lenient = 1;
        if (i % 2 == 0) begin
          wait_until = pix_rise_time + pix_period - 1.5;
          while (wait_until <= $realtime)
            wait_until += pix_period;
        end else begin
          wait_until = $realtime + 0.5 + 2.9 * i;
        end
        #(wait_until - $realtime);
        pix_rst_n = 0;
        #3;
        pix_rst_n = 1;
        pix_cycles(4);
      end else begin
        pixel_reset(4, 0.15 + 0.2 * (i - 4));
        short_reset_took = 1;
      end
      send_tile(NOISE, 0, 0, 32'hB00 + i, 16'h4200 + 16'(i));
      wait_quiet();
      if (short_reset_took && last_result.record[0][23:16] != 8'(committed_seq))
        fail($sformatf("first tile after the pixel reset carries sequence %0d, expected %0d",
                       last_result.record[0][23:16], committed_seq));
    end
    check_counters();

    // fabric reset 30 ns after a write, and after a commit, with tiles flowing
    cfg = random_config();
    write_config(cfg);
    commit_now();
    wait_snapshot();
    for (int i = 0; i < 6; i++)
      send_tile(CELL, 130, 1700, 32'hC00 + i, 16'h5000 + 16'(i));
    pix_cycles(700);
    reg_write(K, 32'h1111_1111);
    #(30 - fab_drive);
    fabric_reset();
    check_status_held();
    for (int address = 4; address <= 12'h038; address += 4)
      if (address != COMMIT && address != STATUS)
        reg_read(12'(address), value);
    pix_cycles(900);
    write_config(cfg);
    reg_write(COMMIT, 32'h1);
    #(30 - fab_drive + 7);
    fabric_reset();
    check_status_held();
    pix_cycles(1200);
    write_config(cfg);
    reg_write(COMMIT, 32'h1);
    #(50 - fab_drive + 3);
    fabric_reset(13);
    check_status_held();
    wait_quiet();
    wait_snapshot();
    send_tile(CELL, 130, 1700, 32'hC10, 16'h5010);
    send_tile(CELL, 130, 1700, 32'hC11, 16'h5011);
    wait_quiet();
    check_counters();

    // A pixel reset inside a fabric reset of 5 us leaves the pixel side's request unanswered for
    // more than 256 cycles, so it must abandon and repeat it.
    write_config(cfg);
    commit_now();
    wait_snapshot();
    fab_rst_n = 0;
    last_fab_reset = $realtime;
    mirror_reset();
    pix_cycles(20);
    pixel_reset(6, 0.3);
    send_tile(CELL, 130, 1700, 32'hC12, 16'h5012);
    #5000;
    @(posedge fab_clk);
    #1;
    fab_rst_n = 1;
    wait_quiet();
    wait_snapshot();
    check_counters();

    // The fabric reset now ends while the first request after the pixel reset is up. The fabric side
    // serves no request until it has seen req low, and req rises at edge 20 at the earliest and stays
    // up for 256 cycles, so of_ready stays low at the first 276 edges after the pixel release.
    fab_rst_n = 0;
    last_fab_reset = $realtime;
    mirror_reset();
    pix_cycles(20);
    ready_quiet_edges = 276;
    pixel_reset(6, 0.45);
    send_tile(CELL, 130, 1700, 32'hC13, 16'h5013);
    pix_cycles(150);
    @(posedge fab_clk);
    #1;
    fab_rst_n = 1;
    wait_quiet();
    ready_quiet_edges = READY_QUIET_EDGES;
    wait_snapshot();
    check_counters();
  endtask

  // fabric reset across the acknowledge

  realtime  cut_phase = -1.0;

  // A pixel reset of five cycles, released after an edge that keeps the same distance to the last
  // fabric edge in every trial, so that the handshake after it repeats exactly. A fabric reset of
  // three fabric cycles asserts at the given time after that edge, unless the time is negative. Gives
  // the edge after the release at which of_ready is first high, or 0.
  task automatic cut_trial(realtime offset, output int rise);
    realtime phase;
    realtime release_edge;
    int guard;
    guard = 0;
    forever begin
      @(posedge pix_clk);
      phase = pix_rise_time - fab_rise_time;
      if (cut_phase < 0)
        cut_phase = phase;
      if (phase - cut_phase < 0.001 && cut_phase - phase < 0.001)
        break;
      guard += 1;
      if (guard == 16) begin
        fail("the clocks never return to the phase of the first trial");
        break;
      end
    end
    #(pix_quarter);
    pix_rst_n = 0;
    pix_cycles(5);
    release_edge = pix_rise_time;
    #(pix_quarter);
    pix_rst_n = 1;

    rise = 0;
    fork
      begin
        if (offset >= 0) begin
          #(release_edge + offset - $realtime);
          fab_rst_n = 0;
          last_fab_reset = $realtime;
          mirror_reset();
          fab_cycles(3);
          #1;
          fab_rst_n = 1;
        end
      end
      begin
        for (int n = 1; n <= 400 && rise == 0; n++) begin
          @(posedge pix_clk);
          if (s_of_ready === 1'b1)
            rise = n;
        end
      end
    join
    pix_cycles(120);
  endtask

  // The acknowledge falls as a fabric reset asserts, so the pixel side takes the held word only when a
  // pixel edge sampled the acknowledge before the reset. Otherwise it waits out its request, and
  // of_ready rises about 256 cycles later. Whether the word is taken can therefore change only at a
  // pixel edge. Resets just after one edge and just before the next must agree, for every cycle in
  // which the acknowledge can rise.
  task automatic test_cut_acknowledge();
    int reference;
    int rise [2];
    int outcome [2];
    int late;
    int taken;
    realtime margin;
    margin = 0.02;
    if (fab_ps != 20000 || pix_period != 12.5) begin
      fail("the cut acknowledge needs clocks of 12.5 ns and 20 ns, so that trials repeat every 100 ns");
      return;
    end
    cut_trial(-1.0, reference);
    if (reference == 0) begin
      fail("of_ready never rose after the pixel reset");
      return;
    end
    late = 0;
    taken = 0;
    for (int k = reference - 8; k < reference && taken < 2; k++) begin
      for (int side = 0; side < 2; side++) begin
        cut_trial(side == 0 ? k * pix_period + margin : (k + 1) * pix_period - margin, rise[side]);
        outcome[side] = rise[side] == reference ? 1 : (rise[side] > reference + 200 ? 0 : -1);
        if (outcome[side] < 0)
          fail($sformatf("fabric reset in cycle %0d after the pixel release: of_ready at edge %0d, expected %0d %s %0d",
                         k, rise[side], reference, "or after", reference + 200));
      end
      if (outcome[0] != outcome[1])
        fail($sformatf("%s %0.2f ns after edge %0d and %0.2f ns before edge %0d, only one lets the acknowledge through",
                       "of two fabric resets", margin, k, margin, k + 1));
      else if (outcome[0] == 1)
        taken += 1;
      else if (outcome[0] == 0 && taken > 0)
        fail($sformatf("a fabric reset in cycle %0d cuts an acknowledge that an earlier reset let through", k));
      else if (outcome[0] == 0)
        late += 1;
    end
    if (late == 0 || taken == 0)
      fail("the fabric resets did not reach both outcomes, so the edge that takes the acknowledge was not found");
    $display("acknowledge cut by a fabric reset: taken from edge %0d, resets before it waited out", reference - 8 + late);
    mirror_reset();
    wait_snapshot();
  endtask

  task automatic send_partial(Tile tile, int count, int last_at, bit with_first = 1);
    beat_t beat;
    for (int n = 0; n < count; n++) begin
      beat.data = model.tile_beat(tile, n % BEATS);
      beat.first = n == 0 && with_first;
      beat.last = n == last_at;
      beat.tag = tile.tag;
      beat.gap = 0;
      of_queue.push_back(beat);
    end
  endtask

  task automatic test_malformed();
    config_t cfg;
    cfg = random_config();
    write_config(cfg);
    commit_now();
    wait_snapshot();
    send_tile(CELL, 150, 1600, 32'hD00, 16'h6000);
    send_partial(make_tile(CELL, 150, 3000, 32'hD01, 16'h6001), 300, 299);
    send_tile(CELL, 150, 1600, 32'hD02, 16'h6002);
    send_partial(make_tile(NOISE, 0, 0, 32'hD03, 16'h6003), 600, 599);
    send_partial(make_tile(NOISE, 0, 0, 32'hD04, 16'h6004), 10, -1, 0);
    send_tile(CELL, 150, 1600, 32'hD05, 16'h6005);
    send_partial(make_tile(NOISE, 0, 0, 32'hD06, 16'h6006), 200, -1);
    send_tile(CELL, 150, 1600, 32'hD07, 16'h6007);
    send_partial(make_tile(NOISE, 0, 0, 32'hD08, 16'h6008), 1, 0);
    send_partial(make_tile(NOISE, 0, 0, 32'hD09, 16'h6009), 5, -1, 0);
    send_partial(make_tile(NOISE, 0, 0, 32'hD0A, 16'h600A), 511, 510);
    send_tile(CELL, 150, 1600, 32'hD0B, 16'h600B);
    wait_quiet();
    if (tiles_dropped != 5)
      fail($sformatf("%0d tiles dropped by the bench's framing, expected 5", tiles_dropped));
    if (tiles_accepted != 5)
      fail($sformatf("%0d tiles accepted by the bench's framing, expected 5", tiles_accepted));
    check_counters();
  endtask

  task automatic test_ahb();
    bit [31:0] value;
    xfer_t x;

    // reset values while the pixel side is still in reset
    pix_rst_n = 0;
    fab_rst_n = 0;
    last_fab_reset = $realtime;
    mirror_reset();
    fab_cycles(3);
    #1;
    fab_rst_n = 1;
    reg_read(STATUS, value);
    if (value != 32'h0001_0000)
      fail($sformatf("STATUS %h after reset, expected 00010000", value));
    for (int address = 0; address <= 12'h038; address += 4)
      if (address != COMMIT && address != STATUS)
        reg_read(12'(address), value);
    reg_read(TILES, value);
    if (value != 0)
      fail($sformatf("TILES %h after reset", value));
    reg_read(DROPS, value);
    if (value != 0)
      fail($sformatf("DROPS %h after reset", value));
    pix_cycles(3);
    #(pix_period * 0.4);
    pix_rst_n = 1;
    wait_snapshot();

    // every field, then lanes of bytes and halfwords
    for (int address = 4; address <= 12'h038; address += 4)
      if (address != COMMIT && address != STATUS) begin
        reg_write(12'(address), 32'hFFFF_FFFF);
        reg_read(12'(address), value);
        reg_write(12'(address), 32'h0);
        reg_read(12'(address), value);
      end
    for (int address = 4; address <= 12'h038; address += 4)
      if (address != COMMIT && address != STATUS) begin
        reg_write(12'(address), 32'hFFFF_FFFF);
        for (int lane = 0; lane < 4; lane++) begin
          ahb_in.push_back(xfer(1, 12'(address + lane), 32'h0, 0));
          ahb_in.push_back(xfer(0, 12'(address)));
        end
        for (int half = 0; half < 2; half++) begin
          ahb_in.push_back(xfer(1, 12'(address + 2 * half), 32'hFFFF_FFFF, 1));
          ahb_in.push_back(xfer(0, 12'(address)));
          ahb_in.push_back(xfer(0, 12'(address + 2 * half), 0, 1));
        end
        ahb_run();
      end
    ahb_in.push_back(xfer(0, COMMIT));
    ahb_in.push_back(xfer(0, COMMIT + 2, 0, 1));
    ahb_in.push_back(xfer(0, COMMIT + 1, 0, 0));
    ahb_run();
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(K + 12'(lane), 32'hA5 << (8 * lane), 0);
      reg_read(K, value);
      ahb_in.push_back(xfer(0, K + 12'(lane), 0, 0));
      ahb_run();
    end
    reg_write(BG0 + 2, 32'h0ABC_0000, 1);
    reg_write(BG0, 32'h0000_0DEF, 1);
    ahb_in.push_back(xfer(0, BG0 + 2, 0, 1));
    ahb_in.push_back(xfer(0, BG0, 0, 1));
    ahb_run();

    // read-only registers and commits without bit 0
    reg_write(ID, 32'h0);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(TILES, 32'hFFFF_FFFF);
    reg_write(DROPS, 32'hFFFF_FFFF);
    reg_read(ID, value);
    reg_write(COMMIT, 32'h2);
    reg_write(COMMIT, 32'h100, 1);
    reg_write(COMMIT + 1, 32'h0000_0100, 0);
    reg_read(STATUS, value);
    if (value[7:0] != 0 || value[16])
      fail($sformatf("commit without bit 0 changed STATUS to %h", value));
    commit_now();
    reg_read(STATUS, value);
    if (value[7:0] != 1)
      fail($sformatf("STATUS sequence %0d after one commit", value[7:0]));
    wait_snapshot();

    // unmapped addresses and sizes above a word
    ahb_in.push_back(xfer(1, 12'h03C, 32'hFFFF_FFFF));
    ahb_in.push_back(xfer(0, 12'h03C));
    ahb_in.push_back(xfer(0, K));
    ahb_in.push_back(xfer(1, 12'h048, 32'h1));
    ahb_in.push_back(xfer(0, 12'hFFC));
    ahb_in.push_back(xfer(1, K, 32'h9999_9999, 3));
    ahb_in.push_back(xfer(0, K, 0, 3));
    ahb_in.push_back(xfer(0, K));
    ahb_in.push_back(xfer(1, 12'h800, 32'h1));
    ahb_in.push_back(xfer(1, COMMIT, 32'h1, 4));
    ahb_in.push_back(xfer(0, STATUS));
    ahb_run();
    if (ahb_out[10].rdata[7:0] != 1)
      fail("an errored commit changed the sequence number");

    // IDLE and BUSY, and transfers to another slave
    x = xfer(1, SPOT23, 32'h5555_5555);
    x.trans = 2'b00;
    ahb_in.push_back(x);
    ahb_in.push_back(xfer(1, CTRL, 32'h5));
    x = xfer(1, 12'h018, 32'h4444_4444);
    x.trans = 2'b01;
    ahb_in.push_back(x);
    x = xfer(1, K, 32'h0303_0303);
    x.trans = 2'b11;
    ahb_in.push_back(x);
    x = xfer(1, BG0, 32'h3333_3333);
    x.sel = 0;
    ahb_in.push_back(x);
    x = xfer(1, COMMIT, 32'h1);
    x.trans = 2'b01;
    ahb_in.push_back(x);
    x = xfer(1, COMMIT, 32'h1);
    x.trans = 2'b00;
    ahb_in.push_back(x);
    ahb_in.push_back(xfer(0, SPOT23));
    ahb_in.push_back(xfer(0, 12'h018));
    ahb_in.push_back(xfer(0, K));
    ahb_in.push_back(xfer(0, BG0));
    ahb_in.push_back(xfer(0, STATUS));
    ahb_run();
    if (ahb_out[11].rdata[7:0] != 8'(committed_seq))
      fail("an IDLE or BUSY write to COMMIT changed the sequence number");

    // Another slave's write data of 1 is on the bus while a write of 0 to COMMIT waits for
    // ahb_hready. A slave that took the address phase early would commit with that data.
    for (int waits = 1; waits <= 2; waits++) begin
      x = xfer(1, 12'h100, 32'h0000_0003);
      x.sel = 0;
      x.other_wait = waits;
      ahb_in.push_back(x);
      ahb_in.push_back(xfer(1, COMMIT, 32'h0));
      x = xfer(1, 12'h104, 32'hFFFF_FFFF);
      x.sel = 0;
      x.other_wait = waits;
      ahb_in.push_back(x);
      ahb_in.push_back(xfer(1, CTRL, 32'h2));
      ahb_in.push_back(xfer(0, STATUS));
      ahb_in.push_back(xfer(0, CTRL));
      ahb_run();
      if (ahb_out[4].rdata[7:0] != 8'(committed_seq))
        fail("a write to COMMIT waiting for ahb_hready took another slave's write data");
    end

    // wait states from another slave on the bus
    for (int waits = 1; waits <= 3; waits++) begin
      x = xfer(1, SPOT01, 32'hEEEE_EEEE);
      x.sel = 0;
      x.other_wait = waits;
      ahb_in.push_back(x);
      ahb_in.push_back(xfer(1, SPOT01, 32'h0123_0456 + 32'(waits)));
      x = xfer(0, SPOT23);
      x.sel = 0;
      x.other_wait = waits;
      ahb_in.push_back(x);
      ahb_in.push_back(xfer(0, SPOT01));
      x = xfer(1, SPOT23, 32'hDDDD_DDDD);
      x.sel = 0;
      x.other_wait = waits + 1;
      ahb_in.push_back(x);
      ahb_in.push_back(xfer(0, SPOT01));
      ahb_in.push_back(xfer(1, SPOT23, 32'h0777_0888));
      ahb_run();
    end

    // consecutive transfers on one register
    ahb_in.push_back(xfer(1, QUANT0, 32'h0005_0123));
    ahb_in.push_back(xfer(0, QUANT0));
    ahb_in.push_back(xfer(1, QUANT0, 32'h0006_0111));
    ahb_in.push_back(xfer(1, QUANT0, 32'h0007_0222));
    ahb_in.push_back(xfer(0, QUANT0));
    ahb_in.push_back(xfer(1, QUANT0 + 1, 32'h0000_0900, 0));
    ahb_in.push_back(xfer(0, QUANT0));
    ahb_run();

    // a commit of the odd fields reaches tiles
    commit_now();
    wait_snapshot();
    send_tile(CELL, 150, 1600, 32'hE00, 16'h7000);
    wait_quiet();
    check_counters();

    // a transfer in flight when the reset asserts is lost, and none is taken during it
    ahb_in.push_back(xfer(1, K, 32'h7777_7777));
    reset_cuts_ahb = 1;
    fork
      ahb_run();
      begin
        @(posedge fab_clk);
        @(posedge fab_clk);
        #2;
        fab_rst_n = 0;
        last_fab_reset = $realtime;
      end
    join
    reset_cuts_ahb = 0;
    mirror_reset();
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_haddr = K;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'h6666_6666;
    fab_cycles(3);
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    fab_rst_n = 1;
    reg_read(K, value);
    for (int address = 4; address <= 12'h038; address += 4)
      if (address != COMMIT && address != STATUS)
        reg_read(12'(address), value);

    // first three edges after the release
    fab_rst_n = 0;
    last_fab_reset = $realtime;
    mirror_reset();
    fab_cycles(3);
    #1;
    fab_rst_n = 1;
    ahb_in.push_back(xfer(1, K, 32'h1234_5678));
    ahb_in.push_back(xfer(0, K));
    ahb_in.push_back(xfer(1, BG0, 32'h0055_0444));
    ahb_run(1);
    reg_read(BG0, value);
    fab_rst_n = 0;
    last_fab_reset = $realtime;
    mirror_reset();
    fab_cycles(3);
    #1;
    fab_rst_n = 1;
    ahb_in.push_back(xfer(0, ID));
    ahb_in.push_back(xfer(1, K, 32'h0F1E_2D3C));
    ahb_in.push_back(xfer(0, K));
    ahb_run(1);
    fab_rst_n = 0;
    last_fab_reset = $realtime;
    mirror_reset();
    fab_cycles(3);
    #1;
    fab_rst_n = 1;
    ahb_in.push_back(xfer(1, COMMIT, 32'h1));
    ahb_in.push_back(xfer(0, STATUS));
    ahb_run(1);
    if (ahb_out[1].rdata[7:0] != 8'd1)
      fail($sformatf("commit at the first edge after the fabric reset gave STATUS %h", ahb_out[1].rdata));
    wait_snapshot();
    send_tile(CELL, 130, 1700, 32'hC10, 16'h5010);
    send_tile(CELL, 130, 1700, 32'hC11, 16'h5011);
    wait_quiet();
    check_counters();
  endtask

  function automatic void typed(bit [15:0] tag, longint area, longint intensity, longint spots, longint peak,
                                longint squares, longint pairs, longint contrast, longint energy, longint homogeneity);
    bit [63:0] beats [RECORD_BEATS];
    beats[0] = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      beats[1 + 3*c] = 64'(area) | (64'(intensity) << 11) | (64'(spots) << 33) | (64'(peak) << 43);
      beats[2 + 3*c] = 64'(squares) | (64'(pairs) << 34);
      beats[3 + 3*c] = 64'(contrast) | (64'(energy) << 18) | (64'(homogeneity) << 41);
    end
    typed_tag.push_back(tag);
    for (int i = 0; i < RECORD_BEATS; i++)
      typed_beats.push_back(beats[i]);
  endfunction

  task automatic test_texture();
    config_t cfg;
    longint value;
    cfg = '0;
    cfg.bg_shift = 3;
    for (int c = 0; c < CHANNELS; c++) begin
      cfg.k[c] = 8'h10;
      cfg.mean[c] = 12'd100;
      cfg.dev[c] = 12'd10;
      cfg.spot[c] = 12'h800;
      cfg.offset[c] = 12'd0;
      cfg.shift[c] = 4'd9;
    end
    write_config(cfg);

    // uniform tile: all pairs on the diagonal, energy 1.0
    commit_now(1);
    wait_snapshot();
    typed(16'h8001, 1024, 1_024_000, 0, 1000, 1_024_000_000, 1984, 0, 7_872_512, 507_904);
    send_tile(UNIFORM, 1000, 0, 0, 16'h8001);
    wait_quiet();

    // 3/4 checkerboard: all pairs in bin (3, 4), energy 0.5
    commit_now(1);
    wait_snapshot();
    typed(16'h8002, 1024, 1_937_408, 0, 2148, 64'd3_732_684_800, 1984, 1984, 3_936_256, 253_952);
    send_tile(CHECKER, 1636, 2148, 0, 16'h8002);
    wait_quiet();

    // uniform tile in each level that shift 9 reaches, so every diagonal bin counts to 1,984
    for (int level = 0; level < LEVELS && level < 8; level++) begin
      value = 512 * level + 300;
      commit_now(1);
      wait_snapshot();
      typed(16'h8010 + 16'(level), 1024, 1024 * value, 0, value, 1024 * value * value, 1984, 0, 7_872_512, 507_904);
      send_tile(UNIFORM, int'(value), 0, 0, 16'h8010 + 16'(level));
      wait_quiet();
    end

    check_counters();
  endtask

  task automatic test_threshold();
    config_t cfg;
    cfg = random_config();
    write_config(cfg);
    commit_now();
    wait_snapshot();

    // k changes after the background update and before the next of_first
    cfg = random_config();
    cfg.k = {8'h30, 8'h30, 8'h30, 8'h30};
    write_config(cfg);
    commit_now(1);
    wait_snapshot();
    send_tile(CELL, 300, 1500, 32'h700, 16'h3300);
    while (of_queue.size() > 0)
      @(posedge pix_clk);
    pix_cycles(40);
    reg_write(K, 32'h6060_6060);
    commit_now();
    wait_snapshot();
    send_tile(CELL, 300, 1500, 32'h701, 16'h3301);
    wait_quiet();
    begin
      Tile tile;
      Background old_k;
      Background new_k;
      Result with_old;
      Result with_new;
      config_t cfg_old;
      tile = make_tile(CELL, 300, 1500, 32'h701, 16'h3301);
      old_k = new;
      new_k = new;
      for (int c = 0; c < CHANNELS; c++) begin
        old_k.mean[c] = 300;
        old_k.dev[c] = 60;
        new_k.mean[c] = 300;
        new_k.dev[c] = 60;
      end
      old_k.loaded = 1;
      new_k.loaded = 1;
      cfg_old = committed;
      cfg_old.k = {8'h30, 8'h30, 8'h30, 8'h30};
      with_old = model.process_tile(tile, cfg_old, old_k, 0, LEVELS, 0);
      with_new = model.process_tile(tile, committed, new_k, 0, LEVELS, 0);
      if (with_old.area[0] == with_new.area[0])
        fail("the k change test tile does not tell k = 3 from k = 6");
    end

    // restart command reloads the background at the next tile
    cfg = random_config();
    write_config(cfg);
    commit_now(1);
    wait_snapshot();
    send_tile(CELL, 160, 2500, 32'h800, 16'h3400);
    send_tile(CELL, 160, 2500, 32'h801, 16'h3401);
    wait_quiet();

    // saturated thresholds (3,900 + 2.5 x 120, 4,095 + 15.9 x 4,095), k = 0, and a zero threshold
    cfg.mean = {12'd0, 12'd2000, 12'd4095, 12'd3900};
    cfg.dev = {12'd0, 12'd4095, 12'd4095, 12'd120};
    cfg.k = {8'h30, 8'h00, 8'hFF, 8'h28};
    write_config(cfg);
    commit_now(1);
    wait_snapshot();
    send_tile(NOISE, 0, 0, 32'hF00, 16'h8003);
    wait_quiet();
    if (last_result.threshold[0] != 4095 || last_result.threshold[1] != 4095 || last_result.area[0] != 0 ||
        last_result.area[1] != 0 || last_result.threshold[2] != 2000 || last_result.threshold[3] != 0)
      fail("threshold extremes: bench model thresholds are not the saturated values");

    // initial values after a pixel reset
    cfg.mean = {12'd2500, 12'd3000, 12'd1500, 12'd2000};
    cfg.dev = {12'd100, 12'd50, 12'd200, 12'd0};
    cfg.k = {8'h10, 8'h10, 8'h10, 8'h10};
    write_config(cfg);
    commit_now();
    wait_snapshot();
    pixel_reset(6, 0.45);
    send_tile(NOISE, 0, 0, 32'hF01, 16'h8004);
    wait_quiet();
    if (last_result.threshold[0] != 2000 || last_result.threshold[1] != 1700 || last_result.threshold[2] != 3050)
      fail("first tile after the pixel reset: bench model thresholds do not follow BG");
    send_tile(NOISE, 0, 0, 32'hF02, 16'h8005);
    wait_quiet();
    check_counters();
  endtask

  // Random tiles, gaps, commits and event-processor stalls. Malformed tiles stay out of this run
  // because a dropped tile's configuration copy is not visible in any record.
  task automatic test_random();
    config_t cfg;
    int kind;
    int a;
    int b;
    cfg = random_config();
    write_config(cfg);
    commit_now();
    wait_snapshot();
    for (int n = 0; n < 14; n++) begin
      ev_mode = random_below(3) == 0 ? 0 : 1;
      ev_permille = 200 + random_below(800);
      case (random_below(10))
        0: kind = UNIFORM;
        1: kind = CHECKER;
        2, 3: kind = NOISE;
        default: kind = CELL;
      endcase
      a = random_below(kind == CELL ? 400 : 4096);
      b = random_below(kind == CELL ? 3000 : 4096);
      send_tile(kind, a, b, random(), 16'hA000 + 16'(n), random_below(3));
      while (of_queue.size() > 256)
        @(posedge pix_clk);
      if (random_below(3) == 0) begin
        pix_cycles(random_below(1200));
        cfg = random_config();
        cfg.shift[random_below(4)] = 4'(random_below(16));
        cfg.offset[random_below(4)] = 12'(random_below(4096));
        write_config(cfg);
        commit_now(random_below(4) == 0);
      end
    end
    wait_quiet(40000);
    ev_mode = 0;
    check_counters();
  endtask

  // clipped pixels

  // A cell tile of low amplitude stays below 3,200 in every channel, so only the pixels that a test
  // sets reach full scale.
  function automatic Tile quiet_tile(bit [15:0] tag);
    return make_tile(CELL, 150, 600, random(), tag);
  endfunction

  function automatic void expect_clip(bit [15:0] tag, bit [3:0] flags, int channel = 0, int row = 0, int column = 0,
                                      int masked = -1);
    clip_t entry;
    entry.tag = tag;
    entry.flags = flags;
    entry.channel = channel;
    entry.row = row;
    entry.column = column;
    entry.masked = masked;
    clip_expect.push_back(entry);
  endfunction

  // Sets one random pixel of each channel in flags to full scale.
  task automatic send_clipped(bit [15:0] tag, bit [3:0] flags);
    Tile tile;
    tile = quiet_tile(tag);
    for (int c = 0; c < CHANNELS; c++)
      if (flags[c])
        tile.pixel[c][random_below(SIDE)][random_below(SIDE)] = FULL_SCALE;
    expect_clip(tag, flags);
    queue_tile(tile, 0, -1);
  endtask

  task automatic clip_config(int mean, int dev, bit [7:0] k);
    config_t cfg;
    cfg = random_config();
    cfg.bg_shift = 3'd7;
    for (int c = 0; c < CHANNELS; c++) begin
      cfg.mean[c] = 12'(mean);
      cfg.dev[c] = 12'(dev);
      cfg.k[c] = k;
    end
    write_config(cfg);
    commit_now(1);
    wait_snapshot();
  endtask

  task automatic check_clips_done();
    if (clip_expect.size() != 0)
      fail($sformatf("%0d tiles with expected clipped flags gave no record", clip_expect.size()));
    clip_expect.delete();
  endtask

  task automatic test_clipped();
    Tile tile;
    bit [15:0] tag;
    int row;
    int column;
    bit [3:0] pattern [8] = '{4'h3, 4'hC, 4'h6, 4'h9, 4'h0, 4'hF, 4'h5, 4'hA};
    tag = 16'hC000;

    // Thresholds saturated at 4,095 leave every pixel unmasked, then a threshold near 360 masks every
    // clipped pixel. Each channel alone, then the first and the last pixel of the tile.
    for (int masked = 0; masked < 2; masked++) begin
      if (masked)
        clip_config(300, 20, 8'h30);
      else
        clip_config(4095, 4095, 8'hFF);
      for (int c = 0; c < CHANNELS; c++) begin
        tile = quiet_tile(tag);
        row = random_below(SIDE);
        column = random_below(SIDE);
        tile.pixel[c][row][column] = FULL_SCALE;
        expect_clip(tag, 4'(1 << c), c, row, column, masked);
        queue_tile(tile, 0, -1);
        tag += 1;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        tile = quiet_tile(tag);
        row = c % 2 ? SIDE - 1 : 0;
        tile.pixel[c][row][row] = FULL_SCALE;
        expect_clip(tag, 4'(1 << c), c, row, row, masked);
        queue_tile(tile, 0, -1);
        tag += 1;
      end
      tile = quiet_tile(tag);
      for (int c = 0; c < CHANNELS; c++) begin
        tile.pixel[c][0][0] = FULL_SCALE;
        tile.pixel[c][SIDE - 1][SIDE - 1] = FULL_SCALE;
      end
      expect_clip(tag, 4'hF, 2, SIDE - 1, SIDE - 1, masked);
      queue_tile(tile, 0, -1);
      tag += 1;

      // 4,094 at the first and last pixel and at random places sets no flag
      tile = quiet_tile(tag);
      for (int c = 0; c < CHANNELS; c++) begin
        tile.pixel[c][0][0] = FULL_SCALE - 1;
        tile.pixel[c][SIDE - 1][SIDE - 1] = FULL_SCALE - 1;
        for (int i = 0; i < 40; i++)
          tile.pixel[c][random_below(SIDE)][random_below(SIDE)] = FULL_SCALE - 1;
      end
      expect_clip(tag, 4'h0, 1, 0, 0, masked);
      queue_tile(tile, 0, -1);
      tag += 1;
      wait_quiet();
    end

    // clipped and clean tiles back to back, then whole tiles at 4,095 and 4,094
    for (int i = 0; i < 6; i++) begin
      send_clipped(tag, i % 2 ? 4'h0 : 4'(random_below(15) + 1));
      tag += 1;
    end
    send_tile(UNIFORM, FULL_SCALE, 0, 0, tag);
    expect_clip(tag, 4'hF);
    send_tile(UNIFORM, FULL_SCALE - 1, 0, 0, tag + 1);
    expect_clip(tag + 1, 4'h0);
    tag += 2;
    wait_quiet();

    // Two records queued behind a stalled event processor while the next pass runs: stalls at the last
    // beat of a record and at a header, each long enough for the next pass to end, so that one record
    // waits in the record buffer and the next in its units.
    clip_config(300, 20, 8'h30);
    for (int i = 0; i < 8; i++)
      send_clipped(tag + 16'(i), pattern[i]);
    tag += 8;
    ev_block_at = ev_beats + RECORD_BEATS - 1;
    wait_header_offered();
    pix_cycles(2500);
    if (is_starts != records_done + 2)
      fail($sformatf("%0d passes started behind the stalled last beat, expected 2", is_starts - records_done));
    ev_block_at = ev_beats + 1;
    wait_header_offered();
    pix_cycles(2500);
    if (is_starts != records_done + 2)
      fail($sformatf("%0d passes started behind the stalled header, expected 2", is_starts - records_done));
    ev_block_at = -1;
    ev_mode = 1;
    ev_permille = 300;
    wait_quiet(40000);
    ev_mode = 0;
    check_clips_done();
    $display("%0d records checked against their clipped pixels", clip_checked);
    check_counters();
  endtask

  task automatic test_clipped_resets();
    Tile tile;
    bit [31:0] value;
    bit [15:0] tag;
    int held_none;
    tag = 16'hC100;
    clip_config(300, 20, 8'h30);

    // pixel reset in mid-pass after the clipped pixels of every channel, then a clean tile
    tile = quiet_tile(tag);
    for (int c = 0; c < CHANNELS; c++)
      tile.pixel[c][random_below(4)][random_below(SIDE)] = FULL_SCALE;
    queue_tile(tile, 0, -1);
    while (streams.size() == 0)
      @(posedge pix_clk);
    pix_cycles(300);
    pixel_reset(5, 0.3);
    send_clipped(tag + 1, 4'h0);
    send_clipped(tag + 2, 4'h2);
    send_clipped(tag + 3, 4'h0);
    tag += 4;
    wait_quiet();

    // pixel reset while a clipped tile lands
    tile = quiet_tile(tag);
    for (int c = 0; c < CHANNELS; c++)
      tile.pixel[c][0][0] = FULL_SCALE;
    queue_tile(tile, 0, -1);
    while (of_queue.size() > 200)
      @(posedge pix_clk);
    pixel_reset(4, 0.6);
    send_clipped(tag + 1, 4'h0);
    tag += 2;
    wait_quiet();

    // Pixel reset in mid-record, with the header waiting and then after it was taken. The first record
    // after each reset carries the flags of its own tile.
    tile = quiet_tile(tag);
    for (int c = 0; c < CHANNELS; c++)
      tile.pixel[c][SIDE - 1][SIDE - 1] = FULL_SCALE;
    ev_block_at = ev_beats;
    queue_tile(tile, 0, -1);
    wait_header_offered();
    pix_cycles(3);
    pixel_reset(6, 0.2);
    ev_block_at = -1;
    send_clipped(tag + 1, 4'h0);
    tag += 2;
    wait_quiet();
    ev_block_at = ev_beats + 6;
    send_clipped(tag, 4'h5);
    wait_header_offered();
    pixel_reset(4, 0.5);
    ev_block_at = -1;
    send_clipped(tag + 1, 4'hA);
    send_clipped(tag + 2, 4'h0);
    tag += 3;
    wait_quiet();

    // The last beat of a record is taken at the third edge after the reset asserts. The record is cut
    // all the same, and the first record after the reset has index 0.
    ev_block_at = ev_beats + RECORD_BEATS - 1;
    send_clipped(tag, 4'h3);
    wait_header_offered();
    @(posedge pix_clk);
    #(pix_period * 0.1);
    pix_rst_n = 0;
    pix_cycles(2);
    ev_block_at = -1;
    pix_cycles(4);
    #(pix_period * 0.8);
    pix_rst_n = 1;
    send_clipped(tag + 1, 4'h8);
    tag += 2;
    wait_quiet();
    check_counters();

    // A pixel reset inside a fabric reset that ends while the first request is up leaves the pixel side
    // without a snapshot for about 3 us after status flows again.
    fab_rst_n = 0;
    last_fab_reset = $realtime;
    mirror_reset();
    pix_cycles(20);
    pixel_reset(5, 0.4);
    pix_cycles(60);
    @(posedge fab_clk);
    #1;
    fab_rst_n = 1;
    fab_cycles(24);
    held_none = 0;
    for (int i = 0; i < 25; i++) begin
      reg_read(STATUS, value);
      if (!value[17])
        held_none += 1;
      fab_cycles(4);
    end
    if (held_none == 0)
      fail("no STATUS read fell in the interval without a snapshot");
    wait_snapshot();
    send_clipped(tag, 4'h4);
    tag += 1;
    wait_quiet();
    check_counters();

    // ID at the first edge after a fabric reset, with a clipped tile in its pass
    send_clipped(tag, 4'h9);
    tag += 1;
    while (streams.size() == 0)
      @(posedge pix_clk);
    fab_rst_n = 0;
    last_fab_reset = $realtime;
    mirror_reset();
    fab_cycles(3);
    #1;
    fab_rst_n = 1;
    ahb_in.push_back(xfer(0, ID));
    ahb_in.push_back(xfer(0, ID, 0, 0));
    ahb_in.push_back(xfer(0, ID, 0, 1));
    ahb_run(1);
    if (ahb_out[0].rdata != {16'hCFE1, 8'h00, 4'(LEVELS), 4'(REVISION)})
      fail($sformatf("ID %h at the first edge after the fabric reset, expected revision %0d", ahb_out[0].rdata,
                     REVISION));
    if (ahb_out[1].rdata[7:0] != {4'(LEVELS), 4'(REVISION)})
      fail($sformatf("byte read of ID gave %h", ahb_out[1].rdata));
    reg_read(ID, value);
    if (value[3:0] != 4'(REVISION))
      fail($sformatf("ID revision %0d, expected %0d", value[3:0], REVISION));
    wait_quiet();
    wait_snapshot();
    send_clipped(tag, 4'h6);
    send_clipped(tag + 1, 4'h0);
    wait_quiet();
    check_clips_done();
    $display("%0d records checked against their clipped pixels", clip_checked);
    check_counters();
  endtask

  // edge flags

  // A flat tile of 100 to 249 stays below the threshold of about 360 that clip_config(300, 20, 0x30)
  // gives, so only the pixels that a test sets to 1,500 or more have their raw mask set.
  function automatic Tile flat_tile(bit [15:0] tag);
    Tile tile;
    tile = new;
    tile.tag = tag;
    for (int c = 0; c < model.channels; c++)
      for (int r = 0; r < model.side; r++)
        for (int x = 0; x < model.side; x++)
          tile.pixel[c][r][x] = 100 + random_below(150);
    return tile;
  endfunction

  function automatic void mask_pixel(Tile tile, bit [3:0] channels, int row, int column);
    for (int c = 0; c < model.channels; c++)
      if (channels[c])
        tile.pixel[c][row][column] = 1500 + random_below(2000);
  endfunction

  function automatic void set_border(Tile tile, int value);
    for (int c = 0; c < model.channels; c++)
      for (int n = 0; n < model.side; n++) begin
        tile.pixel[c][0][n] = value;
        tile.pixel[c][SIDE - 1][n] = value;
        tile.pixel[c][n][0] = value;
        tile.pixel[c][n][SIDE - 1] = value;
      end
  endfunction

  function automatic void expect_edge(bit [15:0] tag, bit [3:0] flags);
    edge_t entry;
    entry.tag = tag;
    entry.flags = flags;
    edge_expect.push_back(entry);
  endfunction

  // Masks one border pixel at a random place in each channel of flags, and one pixel inside rows and
  // columns 2 to 29 in each of the others.
  task automatic send_edge(bit [15:0] tag, bit [3:0] flags);
    Tile tile;
    int place;
    tile = flat_tile(tag);
    for (int c = 0; c < model.channels; c++) begin
      place = random_below(SIDE);
      if (!flags[c])
        mask_pixel(tile, 4'(1 << c), 2 + random_below(SIDE - 4), 2 + random_below(SIDE - 4));
      else
        case (random_below(4))
          0: mask_pixel(tile, 4'(1 << c), 0, place);
          1: mask_pixel(tile, 4'(1 << c), SIDE - 1, place);
          2: mask_pixel(tile, 4'(1 << c), place, 0);
          default: mask_pixel(tile, 4'(1 << c), place, SIDE - 1);
        endcase
    end
    expect_edge(tag, flags);
    queue_tile(tile, 0, -1);
  endtask

  task automatic check_edges_done();
    if (edge_expect.size() != 0)
      fail($sformatf("%0d tiles with expected edge flags gave no record", edge_expect.size()));
    edge_expect.delete();
  endtask

  task automatic test_edge();
    Tile tile;
    bit [15:0] tag;
    int place;
    bit [18:0] homogeneity;
    bit [3:0] pattern [8] = '{4'h1, 4'h6, 4'h0, 4'h8, 4'hF, 4'h0, 4'h9, 4'h2};
    tag = 16'hE000;
    clip_config(300, 20, 8'h30);

    // each channel alone on each side
    for (int c = 0; c < model.channels; c++) begin
      for (int side = 0; side < 4; side++) begin
        tile = flat_tile(tag);
        place = random_below(SIDE);
        case (side)
          0: mask_pixel(tile, 4'(1 << c), 0, place);
          1: mask_pixel(tile, 4'(1 << c), SIDE - 1, place);
          2: mask_pixel(tile, 4'(1 << c), place, 0);
          default: mask_pixel(tile, 4'(1 << c), place, SIDE - 1);
        endcase
        expect_edge(tag, 4'(1 << c));
        queue_tile(tile, 0, -1);
        tag += 1;
      end
    end
    wait_quiet();

    // border reached through the dilation alone, then raw masks one pixel further in
    for (int side = 0; side < 4; side++) begin
      tile = flat_tile(tag);
      place = 1 + random_below(SIDE - 2);
      case (side)
        0: mask_pixel(tile, 4'hF, 1, place);
        1: mask_pixel(tile, 4'hF, SIDE - 2, place);
        2: mask_pixel(tile, 4'hF, place, 1);
        default: mask_pixel(tile, 4'hF, place, SIDE - 2);
      endcase
      expect_edge(tag, 4'hF);
      queue_tile(tile, 0, -1);
      tag += 1;
    end
    tile = flat_tile(tag);
    mask_pixel(tile, 4'hF, 2, 2 + random_below(SIDE - 4));
    mask_pixel(tile, 4'hF, SIDE - 3, 2 + random_below(SIDE - 4));
    mask_pixel(tile, 4'hF, 2 + random_below(SIDE - 4), 2);
    mask_pixel(tile, 4'hF, 2 + random_below(SIDE - 4), SIDE - 3);
    expect_edge(tag, 4'h0);
    queue_tile(tile, 0, -1);
    tag += 1;

    // A border decode three pixels ahead of P4 misses rows 10 to 12 of column 31 and flags (29, 29).
    tile = flat_tile(tag);
    for (int r = 10; r <= 12; r++)
      mask_pixel(tile, 4'hF, r, SIDE - 1);
    expect_edge(tag, 4'hF);
    queue_tile(tile, 0, -1);
    tile = flat_tile(tag + 1);
    mask_pixel(tile, 4'hF, 29, 29);
    expect_edge(tag + 1, 4'h0);
    queue_tile(tile, 0, -1);
    tag += 2;

    // a corner alone in each channel, then the last pixel alone in every channel
    for (int c = 0; c < model.channels; c++) begin
      tile = flat_tile(tag);
      mask_pixel(tile, 4'(1 << c), c / 2 ? SIDE - 1 : 0, c % 2 ? SIDE - 1 : 0);
      expect_edge(tag, 4'(1 << c));
      queue_tile(tile, 0, -1);
      tag += 1;
    end
    tile = flat_tile(tag);
    mask_pixel(tile, 4'hF, SIDE - 1, SIDE - 1);
    expect_edge(tag, 4'hF);
    queue_tile(tile, 0, -1);
    tag += 1;

    // raw mask over rows and columns 2 to 29, so that the dilated mask fills rows and columns 1 to 30
    tile = flat_tile(tag);
    for (int r = 2; r < model.side - 2; r++)
      for (int x = 2; x < model.side - 2; x++)
        mask_pixel(tile, 4'hF, r, x);
    expect_edge(tag, 4'h0);
    queue_tile(tile, 0, -1);
    tag += 1;
    wait_quiet();
    for (int c = 0; c < model.channels; c++)
      if (last_result.area[c] != 900)
        fail($sformatf("channel %0d of the inner mask tile has area %0d, not 900", c, last_result.area[c]));

    // border pixels at the threshold itself, then clipped border pixels under a saturated threshold
    clip_config(300, 20, 8'h30);
    tile = flat_tile(tag);
    set_border(tile, 360);
    expect_edge(tag, 4'h0);
    expect_clip(tag, 4'h0);
    queue_tile(tile, 0, -1);
    tag += 1;
    wait_quiet();
    for (int c = 0; c < model.channels; c++)
      if (last_result.threshold[c] != 360 || last_result.area[c] != 0)
        fail($sformatf("channel %0d: threshold %0d and area %0d, the test needs 360 and 0", c,
                       last_result.threshold[c], last_result.area[c]));
    clip_config(4095, 4095, 8'hFF);
    tile = flat_tile(tag);
    set_border(tile, FULL_SCALE);
    expect_edge(tag, 4'h0);
    expect_clip(tag, 4'hF);
    queue_tile(tile, 0, -1);
    tag += 1;
    wait_quiet();

    // clipped and edge flags in one record and apart
    clip_config(300, 20, 8'h30);
    tile = flat_tile(tag);
    mask_pixel(tile, 4'h3, 0, 7);
    tile.pixel[0][15][15] = FULL_SCALE;
    tile.pixel[2][20][9] = FULL_SCALE;
    expect_edge(tag, 4'h3);
    expect_clip(tag, 4'h5);
    queue_tile(tile, 0, -1);
    tile = flat_tile(tag + 1);
    tile.pixel[1][16][16] = FULL_SCALE;
    expect_edge(tag + 1, 4'h0);
    expect_clip(tag + 1, 4'h2);
    queue_tile(tile, 0, -1);
    tile = flat_tile(tag + 2);
    mask_pixel(tile, 4'h8, SIDE - 1, 12);
    expect_edge(tag + 2, 4'h8);
    expect_clip(tag + 2, 4'h0);
    queue_tile(tile, 0, -1);
    tile = flat_tile(tag + 3);
    tile.pixel[2][0][0] = FULL_SCALE;
    expect_edge(tag + 3, 4'h4);
    expect_clip(tag + 3, 4'h4);
    queue_tile(tile, 0, -1);
    tag += 4;

    // Masked blocks of 16 x 16 pixels at 2,000 give S_hom above 65,536 in channels 0 to 2. The blocks of
    // channels 0 and 2 reach the border and that of channel 1 does not. Channel 3 has no mask, so its
    // texture beat carries zero in bits 59:56 under header flags of 0101.
    tile = flat_tile(tag);
    for (int r = 0; r < model.side / 2; r++)
      for (int x = 0; x < model.side / 2; x++) begin
        tile.pixel[0][r][x] = 2000;
        tile.pixel[2][r][x] = 2000;
        tile.pixel[1][r + 8][x + 8] = 2000;
      end
    expect_edge(tag, 4'h5);
    queue_tile(tile, 0, -1);
    wait_quiet();
    if (received_tag != tag)
      fail($sformatf("last record taken has tag %h, expected %h", received_tag, tag));
    for (int c = 0; c < model.channels; c++) begin
      homogeneity = 19'(last_result.homogeneity[c]);
      if (c < 3 && last_result.homogeneity[c] < 65536)
        fail($sformatf("channel %0d: S_hom %0d, the test needs 65,536 or more", c, last_result.homogeneity[c]));
      if (received[3 + 3 * c][59:41] !== homogeneity)
        fail($sformatf("channel %0d: texture beat %h for S_hom %0d with header flags %b", c, received[3 + 3 * c],
                       last_result.homogeneity[c], received[0][59:56]));
    end
    tag += 1;

    // flagged and clear tiles back to back
    for (int i = 0; i < 6; i++) begin
      send_edge(tag, i % 2 ? 4'h0 : 4'(random_below(15) + 1));
      tag += 1;
    end
    wait_quiet();

    // Two records queued behind a stalled event processor while the next pass runs, as for the
    // clipped flags.
    for (int i = 0; i < 8; i++)
      send_edge(tag + 16'(i), pattern[i]);
    tag += 8;
    ev_block_at = ev_beats + RECORD_BEATS - 1;
    wait_header_offered();
    pix_cycles(2500);
    if (is_starts != records_done + 2)
      fail($sformatf("%0d passes started behind the stalled last beat, expected 2", is_starts - records_done));
    ev_block_at = ev_beats + 1;
    wait_header_offered();
    pix_cycles(2500);
    if (is_starts != records_done + 2)
      fail($sformatf("%0d passes started behind the stalled header, expected 2", is_starts - records_done));
    ev_block_at = -1;
    ev_mode = 1;
    ev_permille = 300;
    wait_quiet(40000);
    ev_mode = 0;
    check_edges_done();
    check_clips_done();
    $display("%0d records checked against their edge flags", edge_checked);
    check_counters();
  endtask

  task automatic test_edge_resets();
    Tile tile;
    bit [63:0] held;
    bit [15:0] tag;
    tag = 16'hE100;
    clip_config(300, 20, 8'h30);

    // pixel reset in mid-pass after row 0 has set every flag, then clear and flagged tiles
    tile = flat_tile(tag);
    for (int c = 0; c < model.channels; c++)
      mask_pixel(tile, 4'(1 << c), 0, random_below(SIDE));
    queue_tile(tile, 0, -1);
    while (streams.size() == 0)
      @(posedge pix_clk);
    pix_cycles(300);
    pixel_reset(5, 0.3);
    send_edge(tag + 1, 4'h0);
    send_edge(tag + 2, 4'h4);
    send_edge(tag + 3, 4'h0);
    tag += 4;
    wait_quiet();

    // pixel reset while a flagged tile lands
    tile = flat_tile(tag);
    mask_pixel(tile, 4'hF, 0, 0);
    queue_tile(tile, 0, -1);
    while (of_queue.size() > 200)
      @(posedge pix_clk);
    pixel_reset(4, 0.6);
    send_edge(tag + 1, 4'h0);
    tag += 2;
    wait_quiet();

    // Pixel reset with a flagged header waiting. The header stays on ev_data through the reset and
    // through the pass of the clear tile after it, until that tile's own header is loaded.
    tile = flat_tile(tag);
    mask_pixel(tile, 4'hF, SIDE - 1, random_below(SIDE));
    ev_block_at = ev_beats;
    queue_tile(tile, 0, -1);
    wait_header_offered();
    pix_cycles(3);
    held = s_ev_data;
    if (held[59:56] !== 4'hF || held[15:0] !== tag)
      fail($sformatf("waiting header %h, expected tag %h with edge flags 1111", held, tag));
    pixel_reset(6, 0.2);
    ev_block_at = -1;
    pix_cycles(40);
    if (s_ev_data !== held)
      fail($sformatf("ev_data %h after the pixel reset, the waiting header was %h", s_ev_data, held));
    send_edge(tag + 1, 4'h0);
    tag += 2;
    wait_quiet();

    // pixel reset after beat 5 of a flagged record
    ev_block_at = ev_beats + 6;
    send_edge(tag, 4'h5);
    wait_header_offered();
    pixel_reset(4, 0.5);
    ev_block_at = -1;
    send_edge(tag + 1, 4'hA);
    send_edge(tag + 2, 4'h0);
    tag += 3;
    wait_quiet();

    // Pixel reset in the pass of a flagged tile, once row 0 has set its flags, with ev_valid low since
    // the last beat of the record before. ev_data keeps that beat through the reset, 2,000 idle cycles
    // and the pass of a clear tile.
    send_edge(tag, 4'h0);
    wait_quiet();
    held = s_ev_data;
    tile = flat_tile(tag + 1);
    mask_pixel(tile, 4'hF, 0, random_below(SIDE));
    queue_tile(tile, 0, -1);
    while (streams.size() == 0)
      @(posedge pix_clk);
    pix_cycles(200);
    pixel_reset(5, 0.4);
    pix_cycles(2000);
    if (s_ev_valid !== 1'b0 || s_ev_data !== held)
      fail($sformatf("ev_valid %b and ev_data %h after the reset, the last beat offered was %h", s_ev_valid,
                     s_ev_data, held));
    send_edge(tag + 2, 4'h0);
    send_edge(tag + 3, 4'h3);
    tag += 4;
    wait_quiet();
    check_counters();

    // fabric reset with a flagged tile in its pass, and ID in the first cycle after the release
    send_edge(tag, 4'h9);
    tag += 1;
    while (streams.size() == 0)
      @(posedge pix_clk);
    fab_rst_n = 0;
    last_fab_reset = $realtime;
    mirror_reset();
    fab_cycles(3);
    #1;
    fab_rst_n = 1;
    ahb_in.push_back(xfer(0, ID));
    ahb_run(1);
    if (ahb_out[0].rdata != {16'hCFE1, 8'h00, 4'(LEVELS), 4'(REVISION)} || REVISION != 4)
      fail($sformatf("ID %h at the first edge after the fabric reset, expected revision 4", ahb_out[0].rdata));
    wait_quiet();
    wait_snapshot();
    clip_config(300, 20, 8'h30);
    send_edge(tag, 4'h6);
    send_edge(tag + 1, 4'h0);
    wait_quiet();
    check_edges_done();
    $display("%0d records checked against their edge flags", edge_checked);
    check_counters();
  endtask

  // port registers through a pixel reset

  // Asserts pix_rst_n a third of a cycle after the given edge and holds it for six cycles.
  task automatic reset_after_edge(longint number);
    if (pix_edges > number || (pix_edges == number && $realtime > pix_rise_time + 0.01))
      fail($sformatf("a pixel reset due after edge %0d is late, the bench is at edge %0d", number, pix_edges));
    while (pix_edges < number)
      @(posedge pix_clk);
    #(pix_period / 3.0);
    pix_rst_n = 0;
    pix_cycles(6);
    #(pix_period * 0.8);
    pix_rst_n = 1;
  endtask

  // A beat taken at the second rising edge after pix_rst_n asserts, at each beat position of a flagged
  // record but the last. At the third edge run is low, but the record buffer and its fetch count are
  // reset only after it, so the port register must not load the next beat there.
  task automatic reset_after_take();
    bit [15:0] tag;
    tag = 16'hE200;
    clip_config(300, 20, 8'h30);
    for (int beat = 0; beat < RECORD_BEATS - 1; beat++) begin
      ev_block_at = ev_beats + beat;
      send_edge(tag, 4'hF);
      wait_header_offered();
      @(posedge pix_clk);
      #(pix_period * 0.1);
      pix_rst_n = 0;
      pix_cycles(1);
      ev_block_at = -1;
      pix_cycles(5);
      #(pix_period * 0.8);
      pix_rst_n = 1;
      send_edge(tag + 1, 4'h0);
      tag += 2;
      wait_quiet();
    end
    check_edges_done();
  endtask

  // With ev_ready high the header is loaded into the empty port register a fixed number of edges after
  // the last image-store beat of its tile, and each later beat one edge after the beat before is taken.
  // The third edge of a pixel reset is placed from one edge before the header load to one edge after the
  // last take, so that it meets a load or a take at every beat position. The header is offered when the
  // load is the second edge, and must not be when it is the third.
  task automatic reset_at_loads();
    longint distance;
    int done;
    int headers;
    int waited;
    bit [15:0] tag;
    tag = 16'hE300;
    ev_mode = 0;
    ev_block_at = -1;
    send_tile(CELL, 150, 1800, 32'hE300, tag);
    wait_quiet();
    distance = header_edge - image_end_edge;
    $display("header offered %0d edges after the last image-store beat was seen", distance);
    for (int shift = -1; shift <= 2 * RECORD_BEATS; shift++) begin
      tag += 1;
      done = images_done;
      send_tile(shift % 2 ? NOISE : CELL, 150, 1800, 32'hE301 + shift, tag);
      waited = 0;
      while (images_done == done && waited < 4000) begin
        @(posedge pix_clk);
        waited += 1;
      end
      if (images_done == done) begin
        fail($sformatf("tag %h: no image-store beats within 4,000 cycles", tag));
        break;
      end
      headers = headers_seen;
      reset_after_edge(image_end_edge + distance - 4 + shift);
      if (shift == 1 && headers_seen == headers)
        fail("no header offered with its load at the second edge of the pixel reset, so the load is not where the bench places it");
      if (shift <= 0 && headers_seen != headers)
        fail("the header was offered with its load at the third edge of the pixel reset or later");
      wait_quiet();
    end
  endtask

  // Tile 0x611C passes and its record is taken, then tile 0x601C lands, and its is_start is loaded a
  // fixed number of edges after its last beat is taken. The third edge of a pixel reset is placed one
  // edge before that load, at it and one edge after it. Only with the load at the second edge is
  // is_start seen, and otherwise is_tag keeps 0x611C.
  task automatic reset_at_start();
    longint distance;
    int done;
    int starts;
    int waited;
    send_tile(CELL, 150, 1800, 32'hE400, 16'h611C);
    wait_quiet();
    starts = starts_seen;
    send_tile(CELL, 150, 1800, 32'hE401, 16'h601C);
    wait_quiet();
    if (starts_seen != starts + 1 || start_edges.size() == 0) begin
      fail("no is_start seen for the tile that sets the distance from landing to is_start");
      return;
    end
    distance = start_edges[start_edges.size() - 1] - landed_edge;
    $display("is_start seen %0d edges after the last beat was taken", distance);
    for (int shift = -1; shift <= 1; shift++) begin
      send_tile(CELL, 150, 1800, 32'hE402 + 2 * shift, 16'h611C);
      wait_quiet();
      done = landed_total;
      starts = starts_seen;
      send_tile(NOISE, 0, 0, 32'hE403 + 2 * shift, 16'h601C);
      waited = 0;
      while (landed_total == done && waited < 4000) begin
        @(posedge pix_clk);
        waited += 1;
      end
      if (landed_total == done) begin
        fail("tag 601c did not land within 4,000 cycles");
        break;
      end
      reset_after_edge(landed_edge + distance - 4 + shift);
      if (shift == 1 && starts_seen == starts)
        fail("no is_start with its load at the second edge of the pixel reset, so the load is not where the bench places it");
      if (shift <= 0 && starts_seen != starts)
        fail("is_start seen with its load at the third edge of the pixel reset or later");
      if (shift <= 0 && s_is_tag !== 16'h611C)
        fail($sformatf("is_tag %h after the pixel reset, the tag of the last is_start was 611c", s_is_tag));
      wait_quiet();
    end
    send_tile(CELL, 150, 1800, 32'hE404, 16'h611D);
    wait_quiet();
  endtask

  task automatic test_reset_take();
    reset_after_take();
    reset_at_loads();
    reset_at_start();
    check_counters();
  endtask

  // background restart

  // Border pixels at one value and rows and columns 1 to 30 a ramp from 0 to 4,095 in raster order, in
  // every channel.
  function automatic Tile ramp_tile(bit [15:0] tag, int border);
    Tile tile;
    tile = new;
    tile.tag = tag;
    for (int c = 0; c < model.channels; c++)
      for (int r = 0; r < model.side; r++)
        for (int x = 0; x < model.side; x++)
          if (r == 0 || r == SIDE - 1 || x == 0 || x == SIDE - 1)
            tile.pixel[c][r][x] = border;
          else
            tile.pixel[c][r][x] = ((r - 1) * 30 + x - 1) * FULL_SCALE / 899;
    return tile;
  endfunction

  task automatic send_ramp(bit [15:0] tag, int border, int threshold, int area);
    reload_t entry;
    entry.tag = tag;
    entry.threshold = threshold;
    entry.area = area;
    reload_expect.push_back(entry);
    queue_tile(ramp_tile(tag, border), 0, -1);
  endtask

  task automatic restart_config();
    reg_write(CTRL, 32'h0);
    reg_write(K, 32'h0);
    for (int c = 0; c < CHANNELS; c++)
      reg_write(BG0 + 12'(4 * c), 32'h0000_0064);
  endtask

  // Tile A under mean 100, deviation 0, k = 0 and bg_shift 0 from a restart commit. Its border of
  // 2,000 leaves a running mean of 1,998 and a deviation of 1,898.
  task automatic restart_tile_a(bit [15:0] tag);
    restart_config();
    commit_now(1);
    wait_snapshot();
    send_ramp(tag, 2000, 100, 1024);
    wait_quiet();
    for (int c = 0; c < CHANNELS; c++)
      if (background.mean[c] != 1998 || background.dev[c] != 1898)
        fail($sformatf("channel %0d: mean %0d and deviation %0d after tile A, the test needs 1,998 and 1,898", c,
                       background.mean[c], background.dev[c]));
  endtask

  // Tile B has a border of 0 and the same ramp. Reloaded it has threshold 100 and area 1,001, and with
  // the running mean 1,998 and area 557. A tile C like B that follows it with no restart commit has
  // threshold 0 and area 1,023.
  task automatic test_restart();
    bit [15:0] tag;
    tag = 16'h9000;

    // one to four restart commits between tiles A and B, each waited for or in consecutive transfers
    for (int count = 1; count <= 4; count++) begin
      for (int waited = 1; waited >= 0; waited--) begin
        restart_tile_a(tag);
        if (waited) begin
          for (int i = 0; i < count; i++) begin
            commit_now(1);
            wait_snapshot();
          end
        end else begin
          for (int i = 0; i < count; i++)
            ahb_in.push_back(xfer(1, COMMIT, 32'h3));
          ahb_run();
          wait_snapshot();
        end
        send_ramp(tag + 1, 0, 100, 1001);
        send_ramp(tag + 2, 0, 0, 1023);
        wait_quiet();
        tag += 16;
      end
    end

    // a restart request in a snapshot that no tile took stays through a later commit without restart
    restart_tile_a(tag);
    commit_now(1);
    wait_snapshot();
    commit_now();
    wait_snapshot();
    send_ramp(tag + 1, 0, 100, 1001);
    wait_quiet();
    tag += 16;

    // A fabric reset asserted before the next fabric edge after a restart commit discards its request
    // with the committed set. A request that has reached the pixel side is kept. Tile B then follows a
    // commit without restart.
    restart_tile_a(tag);
    commit_now(1);
    fabric_reset();
    restart_config();
    commit_now();
    wait_snapshot();
    send_ramp(tag + 1, 0, 1998, 557);
    wait_quiet();
    tag += 16;
    restart_tile_a(tag);
    commit_now(1);
    wait_snapshot();
    fabric_reset();
    restart_config();
    commit_now();
    wait_snapshot();
    send_ramp(tag + 1, 0, 100, 1001);
    wait_quiet();

    if (reload_expect.size() != 0)
      fail($sformatf("%0d tiles with a typed threshold and area gave no record", reload_expect.size()));
    reload_expect.delete();
    $display("%0d records checked against their typed threshold and area", reload_checked);
    check_counters();
  endtask

  // object finder cadence

  // The object finder presents beats on even cycles, on odd cycles, and on one cycle in four at each
  // phase. Beats 16 to 511 are then taken at that cadence, so two tiles land well within twice 512
  // cadence cycles and a margin. Tiles that do not are reported and cleared by a pixel reset.
  task automatic test_cadence();
    config_t cfg;
    int periods [6] = '{2, 2, 4, 4, 4, 4};
    int phases [6] = '{0, 1, 0, 1, 2, 3};
    int target;
    int limit;
    int waited;
    cfg = random_config();
    write_config(cfg);
    commit_now();
    wait_snapshot();
    for (int i = 0; i < 6; i++) begin
      cadence = periods[i];
      cadence_phase = phases[i];
      target = landed_total + 2;
      send_tile(CELL, 150 + 30 * i, 1500, 32'h1100 + 32'(2 * i), 16'hB000 + 16'(2 * i));
      send_tile(NOISE, 0, 0, 32'h1101 + 32'(2 * i), 16'hB001 + 16'(2 * i));
      limit = 2 * (BEATS * cadence + 200);
      waited = 0;
      while (landed_total < target && waited < limit) begin
        @(posedge pix_clk);
        waited += 1;
      end
      if (landed_total < target) begin
        fail($sformatf("cadence %0d phase %0d: %0d of 2 tiles landed in %0d cycles, %0d beats of the open tile taken",
                       cadence, cadence_phase, 2 - (target - landed_total), limit, tile_open ? open_beats : 0));
        of_queue.delete();
        pixel_reset(6, 0.4);
      end else begin
        $display("cadence %0d phase %0d: two tiles landed in %0d cycles", cadence, cadence_phase, waited);
      end
      wait_quiet();
    end
    cadence = 0;
    check_counters();
  endtask

  // watchdog

  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 3000;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  // main

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "stalls": test_stalls();
      "config": test_config();
      "resets": test_resets();
      "malformed": test_malformed();
      "ahb": test_ahb();
      "texture": test_texture();
      "threshold": test_threshold();
      "random": test_random();
      "flags": begin
        test_clipped();
        test_edge();
      end
      "reset_take": test_reset_take();
      "flag_resets": begin
        test_clipped_resets();
        test_edge_resets();
      end
      "restart": test_restart();
      "cadence": test_cadence();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  initial begin
    #0.01;
    $timeformat(-9, 3, "", 0);
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    void'($value$plusargs("errors_shown=%d", errors_shown));
    $display("test %s, seed %0d, pix_clk %0.3f ns, fab_clk %0d ps, COOC_LEVELS %0d", test_name, seed, pix_period,
             fab_ps, LEVELS);
    start_up();

    // +test=NAME, or several names separated by commas, run one after the other
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          run_test(test_name.substr(from, i - 1));
          from = i + 1;
        end
    end
    pix_cycles(20);
    if (accepted.size() != 0 || record_waits() || images.size() != 0)
      fail("tiles, records or image-store beats left over at the end");
    if (checked_records > 1 && order_checked == 0)
      fail("no pass followed a record, so the order of header and next pass went unchecked");
    $display("%0d passes started after the header of the record before, by %0d cycles at least", order_checked,
             order_margin);
    $display("%0d cycles with ev_valid low checked for ev_data held", held_cycles);
    $display("%0d records checked, %0d errors", checked_records, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
