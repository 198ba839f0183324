`timescale 1ns/1ps

module cfe_scan_tb;

  localparam int CHAINS = 8;
  localparam int FAB_CHAIN = 7;
  localparam int MIN_OVERLAP = 128;
  localparam int DOMAIN_PULSES = 64;

  logic         pix_clk = 0;
  logic         fab_clk = 0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          of_ready;
  wire          is_start;
  wire  [15:0]  is_tag;
  wire          is_valid;
  wire  [51:0]  is_data;
  wire          ev_valid;
  wire          ev_first;
  wire          ev_last;
  wire  [63:0]  ev_data;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  // shift mode, resets held inactive
  cfe dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .of_valid      (1'b0),
    .of_ready      (of_ready),
    .of_first      (1'b0),
    .of_last       (1'b0),
    .of_tag        (16'd0),
    .of_data       (96'd0),
    .is_start      (is_start),
    .is_tag        (is_tag),
    .is_valid      (is_valid),
    .is_data       (is_data),
    .ev_valid      (ev_valid),
    .ev_ready      (1'b1),
    .ev_first      (ev_first),
    .ev_last       (ev_last),
    .ev_data       (ev_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // a pattern a chain, each from its own seed
  bit [31:0] state [CHAINS];
  bit        pattern [CHAINS][$];
  logic      observed [CHAINS][$];

  function automatic bit next_bit(int chain);
    state[chain] = state[chain] ^ (state[chain] << 13);
    state[chain] = state[chain] ^ (state[chain] >> 17);
    state[chain] = state[chain] ^ (state[chain] << 5);
    return state[chain][0];
  endfunction

  // One shift cycle of 40 ns. Each chain records its output and takes a new
  // input bit only in the cycles where its own clock pulses, so a chain on the
  // wrong clock falls out of step with its pattern.
  task automatic shift_cycle(bit pix_pulse, bit fab_pulse);
    #10;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain == FAB_CHAIN ? fab_pulse : pix_pulse) begin
        observed[chain].push_back(scan_out[chain]);
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][$];
      end
    end
    #10;
    pix_clk = pix_pulse;
    fab_clk = fab_pulse;
    #20;
    pix_clk = 0;
    fab_clk = 0;
  endtask

  // Bits before a chain's length are its unknown start state. The shortest
  // lag at which every later bit matches, directly or inverted, is the length.
  function automatic int measure(int chain, output bit inverted);
    int count;
    bit direct_ok;
    bit inverse_ok;
    count = observed[chain].size();
    inverted = 0;
    for (int lag = 1; lag <= count - MIN_OVERLAP; lag++) begin
      direct_ok = 1;
      inverse_ok = 1;
      for (int t = lag; t < count && (direct_ok || inverse_ok); t++) begin
        if (observed[chain][t] !== pattern[chain][t - lag])
          direct_ok = 0;
        if (observed[chain][t] !== !pattern[chain][t - lag])
          inverse_ok = 0;
      end
      if (direct_ok || inverse_ok) begin
        inverted = !direct_ok;
        return lag;
      end
    end
    return -1;
  endfunction

  int expected [CHAINS];
  int longest;
  int misses = 0;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("SCAN MISS no expected length for chain %0d", chain);
        expected[chain] = 0;
        misses += 1;
      end
      if (expected[chain] > longest)
        longest = expected[chain];
    end

    // fill every chain and run its pattern through with both clocks
    repeat (longest + 2 * MIN_OVERLAP)
      shift_cycle(1, 1);

    // each clock alone, then both again
    repeat (DOMAIN_PULSES)
      shift_cycle(1, 0);
    repeat (DOMAIN_PULSES)
      shift_cycle(0, 1);
    repeat (DOMAIN_PULSES)
      shift_cycle(1, 1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      length = measure(chain, inverted);
      if (length == expected[chain]) begin
        $display("SCAN chain %0d clock %s length %0d expected %0d%s ok", chain,
                 chain == FAB_CHAIN ? "fab_clk" : "pix_clk", length, expected[chain],
                 inverted ? " inverted" : "");
      end else begin
        misses += 1;
        if (length < 0)
          $display("SCAN MISS chain %0d clock %s: its pattern did not come out of scan_out[%0d] within %0d cycles (expected length %0d)",
                   chain, chain == FAB_CHAIN ? "fab_clk" : "pix_clk", chain,
                   observed[chain].size() - MIN_OVERLAP, expected[chain]);
        else
          $display("SCAN MISS chain %0d clock %s length %0d expected %0d", chain,
                   chain == FAB_CHAIN ? "fab_clk" : "pix_clk", length, expected[chain]);
      end
    end

    if (misses != 0)
      $error("SCAN FAIL: %0d chain misses", misses);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
