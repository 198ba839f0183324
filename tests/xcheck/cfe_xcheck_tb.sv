`timescale 1ns/1ps

module cfe_xcheck_tb;

  localparam int TILE_BEATS = 512;
  localparam int IMAGE_BEATS = 1024;
  localparam int RECORD_BEATS = 13;
  localparam logic [11:0] COMMIT = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [15:0] TAG = 16'hC0DE;

  logic         pix_clk = 0;
  logic         pix_rst_n;
  logic         fab_clk = 0;
  logic         fab_rst_n;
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
  logic         ev_ready = 1;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1;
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

  // clocks, the fabric clock offset so that no edges meet
  always #6.25 pix_clk = ~pix_clk;

  initial begin
    #3.7;
    forever #10 fab_clk = ~fab_clk;
  end

  // unknown values on the outputs
  bit pix_checked = 0;
  bit fab_checked = 0;
  bit scan_out_checked = 1;
  int misses = 0;
  int samples = 0;
  int misses_of [string];

  function automatic void miss(string name, string value);
    misses += 1;
    if (!misses_of.exists(name)) begin
      misses_of[name] = 0;
      $display("%t XCHECK MISS %s = %s (first)", $realtime, name, value);
    end
    misses_of[name] += 1;
  endfunction

  function automatic void expect_known(string name, logic [63:0] value, int width);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
    samples += 1;
    if ($isunknown(value & mask))
      miss(name, $sformatf("%b", value).substr(64 - width, 63));
  endfunction

  task automatic check_pix_outputs();
    expect_known("of_ready", of_ready, 1);
    expect_known("is_start", is_start, 1);
    expect_known("is_valid", is_valid, 1);
    expect_known("ev_valid", ev_valid, 1);
    expect_known("ev_first", ev_first, 1);
    expect_known("ev_last", ev_last, 1);
    expect_known("is_data", is_data, 52);
    if (is_start)
      expect_known("is_tag", is_tag, 16);
    if (ev_valid)
      expect_known("ev_data", ev_data, 64);
    if (scan_out_checked)
      expect_known("scan_out", scan_out, 8);
    if (pix_rst_n === 1'b0 && {of_ready, is_start, is_valid, ev_valid} !== 4'b0000)
      miss("{of_ready, is_start, is_valid, ev_valid} not low in reset", $sformatf("%b", {of_ready, is_start, is_valid, ev_valid}));
  endtask

  task automatic check_fab_outputs();
    expect_known("ahb_hreadyout", ahb_hreadyout, 1);
    expect_known("ahb_hresp", ahb_hresp, 1);
    expect_known("ahb_hrdata", ahb_hrdata, 32);
  endtask

  // sampled where the neighbours sample, and again in mid-cycle
  always @(posedge pix_clk or negedge pix_clk) begin
    if (pix_checked)
      check_pix_outputs();
  end

  always @(posedge fab_clk or negedge fab_clk) begin
    if (fab_checked)
      check_fab_outputs();
  end

  // resets
  // Both resets go from unknown to low after the first instant, so that their
  // falling edge reaches every flop with an asynchronous reset.
  initial begin
    $timeformat(-9, 2, " ns", 12);
    if ($test$plusargs("scan_out_free"))
      scan_out_checked = 0;
    #1;
    pix_rst_n = 0;
    fab_rst_n = 0;
  end

  // the outputs must be low from the third pixel-clock edge of the reset on
  initial begin
    repeat (4) @(posedge pix_clk);
    pix_checked = 1;
  end

  initial begin
    repeat (2) @(posedge fab_clk);
    fab_checked = 1;
  end

  // fabric reset released just after a rising edge, as the bus does it
  initial begin
    repeat (8) @(posedge fab_clk);
    #1;
    fab_rst_n = 1;
  end

  initial begin
    #163.7;
    pix_rst_n = 1;
  end

  // ahb-lite transfers, each one address and one data phase
  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = data;
    @(negedge fab_clk);
    while (ahb_hreadyout !== 1'b1)
      @(negedge fab_clk);
    @(posedge fab_clk);
    #1;
    ahb_hwdata = '0;
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    @(negedge fab_clk);
    while (ahb_hreadyout !== 1'b1)
      @(negedge fab_clk);
    data = ahb_hrdata;
    @(posedge fab_clk);
  endtask

  // traffic counts
  // Port values are read in mid-cycle, where they hold what the next rising
  // edge takes, because a cell model's output can change in the same instant
  // as that edge.
  int image_beats = 0;
  int starts = 0;
  int record_beats = 0;
  int record_firsts = 0;
  int record_lasts = 0;

  always @(negedge pix_clk) begin
    if (pix_checked) begin
      starts += (is_start === 1'b1);
      image_beats += (is_valid === 1'b1);
      if (ev_valid === 1'b1 && ev_ready) begin
        record_beats += 1;
        record_firsts += (ev_first === 1'b1);
        record_lasts += (ev_last === 1'b1);
      end
    end
  end

  bit [31:0] random_state = 32'h2545_F491;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // one commit, one tile, one record
  logic [31:0] status_word;
  bit          snapshot_seen = 0;

  initial begin
    wait (fab_rst_n === 1'b1 && pix_rst_n === 1'b1);
    repeat (4) @(posedge fab_clk);
    ahb_write(COMMIT, 32'd1);

    // committed sequence 1 taken by the pixel side
    for (int poll = 0; poll < 200 && !snapshot_seen; poll++) begin
      ahb_read(STATUS, status_word);
      snapshot_seen = status_word[17] && status_word[15:8] == 8'd1 && !status_word[16];
    end
    if (!snapshot_seen)
      $display("XCHECK MISS snapshot of sequence 1 not taken, STATUS = %h", status_word);

    @(posedge pix_clk);
    for (int beat = 0; beat < TILE_BEATS; ) begin
      #1;
      of_valid = 1;
      of_first = beat == 0;
      of_last = beat == TILE_BEATS - 1;
      of_tag = beat == 0 ? TAG : '0;
      for (int word = 0; word < 3; word++)
        of_data[32*word +: 32] = random_word();
      @(negedge pix_clk);
      if (of_ready === 1'b1)
        beat += 1;
      @(posedge pix_clk);
    end
    #1;
    of_valid = 0;
    of_first = 0;
    of_last = 0;
    of_data = '0;
  end

  // end of run
  bit complete;

  initial begin
    fork
      wait (record_lasts == 1 && image_beats == IMAGE_BEATS);
      #80us;
    join_any
    repeat (40) @(posedge pix_clk);
    $display("XCHECK traffic: snapshot %0d, is_start %0d, image beats %0d, record beats %0d (first %0d, last %0d)",
             snapshot_seen, starts, image_beats, record_beats, record_firsts, record_lasts);
    foreach (misses_of[name])
      $display("XCHECK MISS %s: %0d samples", name, misses_of[name]);
    $display("XCHECK samples %0d, misses %0d%s", samples, misses,
             scan_out_checked ? "" : ", scan_out not checked");
    complete = snapshot_seen && starts == 1 && image_beats == IMAGE_BEATS && record_beats == RECORD_BEATS
               && record_firsts == 1 && record_lasts == 1;
    if (!complete || misses != 0)
      $error("XCHECK FAIL: %0d missed samples%s", misses, complete ? "" : ", traffic not as expected");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
