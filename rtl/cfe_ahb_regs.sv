module cfe_ahb_regs
  import cfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output cfg_t        committed,
  output logic        commit,
  output logic        commit_restart,
  input  logic        pending,
  input  status_t     status
);

  localparam logic [4:0] INDEX_ID = 5'd0;
  localparam logic [4:0] INDEX_CTRL = 5'd1;
  localparam logic [4:0] INDEX_COMMIT = 5'd2;
  localparam logic [4:0] INDEX_STATUS = 5'd3;
  localparam logic [4:0] INDEX_K = 5'd4;
  localparam logic [4:0] INDEX_BG = 5'd5;
  localparam logic [4:0] INDEX_SPOT = 5'd9;
  localparam logic [4:0] INDEX_QUANT = 5'd11;
  localparam logic [4:0] INDEX_TILES = 5'd16;
  localparam logic [4:0] INDEX_DROPS = 5'd17;

  localparam logic [2:0]  RESET_BG_SHIFT = 3'd3;
  localparam logic [7:0]  RESET_K = 8'h30;
  localparam logic [11:0] RESET_MEAN = 12'h100;
  localparam logic [11:0] RESET_DEV = 12'h020;
  localparam logic [11:0] RESET_SPOT = 12'h800;
  localparam logic [11:0] RESET_OFFSET = 12'h000;
  localparam logic [3:0]  RESET_SHIFT = 4'h9;

  logic [9:0]  word_index;
  logic        mapped;
  logic        size_error;
  logic        selected;
  logic        request_error;
  logic [3:0]  lanes;

  logic        transfer_q;
  logic        write_q;
  logic [4:0]  index_q;
  logic [3:0]  lanes_q;
  logic        error_first_q;
  logic        error_last_q;

  logic [31:0] lane_mask;
  logic        write_strobe;
  logic        commit_strobe;

  logic [2:0]             bg_shift_q;
  logic [3:0][7:0]        k_q;
  logic [3:0][11:0]       init_mean_q;
  logic [3:0][11:0]       init_dev_q;
  logic [3:0][11:0]       spot_thr_q;
  logic [3:0][11:0]       quant_offset_q;
  logic [3:0][3:0]        quant_shift_q;
  cfg_t                   committed_q;

  logic [31:0]            ctrl_word;
  logic [31:0]            k_word;
  logic [3:0][31:0]       bg_word;
  logic [1:0][31:0]       spot_word;
  logic [3:0][31:0]       quant_word;
  logic [31:0]            ctrl_merged;
  logic [31:0]            k_merged;
  logic [3:0][31:0]       bg_merged;
  logic [1:0][31:0]       spot_merged;
  logic [3:0][31:0]       quant_merged;
  logic [31:0]            read_word;

  // address phase decode
  assign word_index = ahb_haddr[11:2];
  assign mapped = (word_index <= 10'd14) | (word_index == 10'd16) | (word_index == 10'd17);
  assign size_error = ahb_hsize > 3'd2;
  assign selected = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign request_error = ~mapped | size_error;

  always_comb begin
    case (ahb_hsize[1:0])
      2'd0: lanes = 4'b0001 << ahb_haddr[1:0];
      2'd1: lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_q <= 1'b0;
      error_first_q <= 1'b0;
      error_last_q <= 1'b0;
    end else begin
      transfer_q <= selected & ~request_error;
      error_first_q <= selected & request_error;
      error_last_q <= error_first_q;
    end
  end

  always_ff @(posedge clk) begin
    if (selected) begin
      write_q <= ahb_hwrite;
      index_q <= word_index[4:0];
      lanes_q <= lanes;
    end
  end

  // data phase
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_mask[8*b +: 8] = {8{lanes_q[b]}};
    end
  end

  assign write_strobe = transfer_q & write_q;
  assign commit_strobe = write_strobe & (index_q == INDEX_COMMIT) & lanes_q[0] & ahb_hwdata[0];

  // register images
  assign ctrl_word = {29'd0, bg_shift_q};
  assign k_word = k_q;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      bg_word[c] = {4'd0, init_dev_q[c], 4'd0, init_mean_q[c]};
      quant_word[c] = {12'd0, quant_shift_q[c], 4'd0, quant_offset_q[c]};
    end
    for (int p = 0; p < 2; p++) begin
      spot_word[p] = {4'd0, spot_thr_q[2*p+1], 4'd0, spot_thr_q[2*p]};
    end
  end

  // byte lane merge
  assign ctrl_merged = (ctrl_word & ~lane_mask) | (ahb_hwdata & lane_mask);
  assign k_merged = (k_word & ~lane_mask) | (ahb_hwdata & lane_mask);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      bg_merged[c] = (bg_word[c] & ~lane_mask) | (ahb_hwdata & lane_mask);
      quant_merged[c] = (quant_word[c] & ~lane_mask) | (ahb_hwdata & lane_mask);
    end
    for (int p = 0; p < 2; p++) begin
      spot_merged[p] = (spot_word[p] & ~lane_mask) | (ahb_hwdata & lane_mask);
    end
  end

  // staged registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_shift_q <= RESET_BG_SHIFT;
      for (int c = 0; c < 4; c++) begin
        k_q[c] <= RESET_K;
        init_mean_q[c] <= RESET_MEAN;
        init_dev_q[c] <= RESET_DEV;
        spot_thr_q[c] <= RESET_SPOT;
        quant_offset_q[c] <= RESET_OFFSET;
        quant_shift_q[c] <= RESET_SHIFT;
      end
    end else if (write_strobe) begin
      if (index_q == INDEX_CTRL) begin
        bg_shift_q <= ctrl_merged[2:0];
      end
      if (index_q == INDEX_K) begin
        k_q <= k_merged;
      end
      for (int c = 0; c < 4; c++) begin
        if (index_q == INDEX_BG + 5'(c)) begin
          init_mean_q[c] <= bg_merged[c][11:0];
          init_dev_q[c] <= bg_merged[c][27:16];
        end
        if (index_q == INDEX_QUANT + 5'(c)) begin
          quant_offset_q[c] <= quant_merged[c][11:0];
          quant_shift_q[c] <= quant_merged[c][19:16];
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (index_q == INDEX_SPOT + 5'(p)) begin
          spot_thr_q[2*p] <= spot_merged[p][11:0];
          spot_thr_q[2*p+1] <= spot_merged[p][27:16];
        end
      end
    end
  end

  // committed set
  // a restart commit is kept by the configuration crossing until the hold
  // register takes it, so the set's own restart field stays 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_q.seq <= 8'd0;
      committed_q.restart <= 1'b0;
      committed_q.bg_shift <= RESET_BG_SHIFT;
      for (int c = 0; c < 4; c++) begin
        committed_q.k[c] <= RESET_K;
        committed_q.init_mean[c] <= RESET_MEAN;
        committed_q.init_dev[c] <= RESET_DEV;
        committed_q.spot_thr[c] <= RESET_SPOT;
        committed_q.quant_offset[c] <= RESET_OFFSET;
        committed_q.quant_shift[c] <= RESET_SHIFT;
      end
    end else if (commit_strobe) begin
      committed_q.seq <= committed_q.seq + 8'd1;
      committed_q.bg_shift <= bg_shift_q;
      committed_q.k <= k_q;
      committed_q.init_mean <= init_mean_q;
      committed_q.init_dev <= init_dev_q;
      committed_q.spot_thr <= spot_thr_q;
      committed_q.quant_offset <= quant_offset_q;
      committed_q.quant_shift <= quant_shift_q;
    end
  end

  // read data
  always_comb begin
    read_word = '0;
    case (index_q)
      INDEX_ID: read_word = {16'hCFE1, 8'h00, 4'(COOC_LEVELS), 4'h4};
      INDEX_CTRL: read_word = ctrl_word;
      INDEX_STATUS: read_word = {14'd0, status.snap_valid, pending, status.snap_seq, committed_q.seq};
      INDEX_K: read_word = k_word;
      INDEX_TILES: read_word = {status.records, status.tiles};
      INDEX_DROPS: read_word = {16'd0, status.drops};
      default: read_word = '0;
    endcase
    for (int c = 0; c < 4; c++) begin
      if (index_q == INDEX_BG + 5'(c)) begin
        read_word = bg_word[c];
      end
      if (index_q == INDEX_QUANT + 5'(c)) begin
        read_word = quant_word[c];
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (index_q == INDEX_SPOT + 5'(p)) begin
        read_word = spot_word[p];
      end
    end
  end

  // bus outputs
  assign ahb_hrdata = (transfer_q & ~write_q) ? read_word : 32'd0;
  assign ahb_hreadyout = ~error_first_q;
  assign ahb_hresp = error_first_q | error_last_q;
  assign committed = committed_q;
  assign commit = commit_strobe;
  assign commit_restart = commit_strobe & ahb_hwdata[1];

endmodule
